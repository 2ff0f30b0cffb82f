Rebuffer chains removed after repair
====================================

Run 11 of the run table: the placement script of commit 121132a on the netlist and floorplan of run 9 (commit
03b613f), 7 threads. Run 9's worst endpoint, ``fifo_data[2]``, sat behind a chain of twenty ``rebuffer*``
cells that setup repair had strung on a side path, and repair then reported it could not fix it. The placement
script now removes every ``rebuffer*`` cell after the first setup repair and repairs setup once more from the
shorter wiring::

    [INFO RSZ-0094] Found 252 endpoints with setup violations.
        final |       0 |      24 |      108 |      0 |    63 |    +0.1% |   -0.121 |      -86.5 |       -0.2 |      3 | u_step_generator.horizontal_q\[254\]$_SDFFE_PP0P_/D

    setup  slow   clk_core       worst   -0.120  total     -0.299  failing 12
    setup  slow   clk_axi        worst    2.400  total      0.000  failing 0
    setup  slow   clk_wr         worst    0.438  total      0.000  failing 0
    setup  slow   path delay     worst    0.671  total      0.000  failing 0
    hold   fast   clk_core       worst    0.029  total      0.000  failing 0
    cells 85761 (buffers 12927, flops 8051), cell area 1252985 um2

=====================  ===========  ===========
Figure (clk_core)      run 9        run 11
=====================  ===========  ===========
placed WNS (ns)        -2.296       -0.120
placed TNS (ns)        -2.8         -0.3
failing endpoints      11           12
buffers                13,037       12,927
=====================  ===========  ===========

The placed design is now within the trial target of about 5% of the period (-0.43 ns). The worst endpoint is
the top bit of a horizontal walker (``u_step_generator.horizontal_q[254]``), whose 32-bit add follows the pair
walk's advance enable. The clock tree was not rebuilt on this placement; run 10's tree, with its 2.77 ns of
unbalanced skew, is still the next limit.
