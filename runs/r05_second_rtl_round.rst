Second round of RTL timing fixes
================================

Run 9 of the run table: commit 03b613f, ``make cts`` from synthesis (8 threads; place 684 s, cts 623 s). The
RTL changes answer the paths of the run 7 record: the window ends ``x + w`` and ``y + h`` are added when a set
is applied; the line compares are registered at the strobe edge; the write FIFO has a one-word output register
in front of the bank registers; the active descriptors run on a clock gated by the application, so the strobe
port reaches one gate rather than 1,100 load enables; the vertical and horizontal products are registered as
two halves and summed in the next stage. The latency and every result are unchanged, and the bench passes.

After placement::

    setup  slow   clk_core       worst   -2.296  total     -2.816  failing 11
    setup  slow   clk_axi        worst    2.400  total      0.000  failing 0
    setup  slow   clk_wr         worst    0.438  total      0.000  failing 0
    hold   fast   clk_core       worst    0.029  total      0.000  failing 0
    cells 85871 (buffers 13037, flops 8051), cell area 1253689 um2

The worst endpoint, ``fifo_data[2]``, is not logic depth: its path runs from ``u_write_port.fetch_pointer_q[3]``
through a chain of twenty ``rebuffer*`` cells of ``sg13g2_buf_1`` that timing repair strung on a side path.
The next worst endpoints are at -0.25 ns (``u_step_generator.horizontal_q``) and -0.01 ns (normalizer product,
FIFO output register). Removing the rebuffer chains before the final repair is the next flow change.

=====================  ===========  ===========
Figure (clk_core)      run 7        run 9
=====================  ===========  ===========
placed WNS (ns)        -3.039       -2.296
placed TNS (ns)        -2131.9      -2.8
failing endpoints      1,840        11
flops                  7,604        8,051
=====================  ===========  ===========

After the clock tree::

    setup  slow   clk_core       worst   -1.555  total    -47.148  failing 103
    setup  slow   path delay     worst   -1.096  total     -1.856  failing 2
    hold   fast   clk_core       worst   -0.070  total     -0.070  failing 1

The tree is the limit now. ``report_clock_skew`` gives 2.77 ns of setup skew on ``clk_core``: 3.77 ns of
latency at the normalizer against 1.14 ns at the render clock gate, because the builder balances the gated
branches (render clock, active descriptors) coarsely against the free one. Balancing them is the first task of
the full pass; one hold endpoint at -0.070 ns is left after repair.
