First clock tree
================

Run 8 of the run table: ``flow/cts.tcl`` (commit 0db07c1) on the placed database of run 7. The tree builder
found 14 clock nets: ``clk_core`` with the eight macros and the render clock gate on a macro tree and 3,418
registers on the register tree, the gated render clock with 1,742 registers, ``clk_axi`` with its eight
window gates (133 registers each), and ``clk_wr`` with 1,238 registers. The SDC was read again with the tree
built, then setup and hold were repaired. The report after the tree, with propagated clocks::

    setup  slow   clk_core       worst   -1.389  total   -454.959  failing 1509
    setup  slow   clk_axi        worst    0.611  total      0.000  failing 0
    setup  slow   clk_wr         worst   -0.103  total     -0.454  failing 5
    setup  slow   path delay     worst   -1.100  total     -1.859  failing 2
    hold   fast   clk_core       worst    0.027  total      0.000  failing 0
    hold   fast   clk_axi        worst    0.048  total      0.000  failing 0
    hold   fast   clk_wr         worst    0.042  total      0.000  failing 0
    cells 94099 (buffers 19952, flops 7604), cell area 1429118 um2

=====================  ===========  ===========
Figure                 placed       after tree
=====================  ===========  ===========
clk_core WNS (ns)      -3.039       -1.389
clk_core TNS (ns)      -2131.9      -455.0
hold, fast (ns)        +0.029       +0.027
cells                  86,722       94,099
=====================  ===========  ===========

Setup reads better after the tree because the tree's skew happens to help the worst paths, not because they
got shorter: ``report_clock_skew`` gives 2.55 ns of setup skew on ``clk_core``, with 3.45 ns of latency at
``line_start`` against 1.16 ns at the render clock gate. The tree does not yet balance the gated branches
against the free ones, nor the macros against their read registers, and 4,120 hold buffers went in. The
crossings bounded by ``set_max_delay`` lost 1.1 ns to the latency spread (``path delay``). These figures rest
on placement parasitics; nothing is routed.
