Related clock trees and the macro lead
======================================

Runs 12 and 13 of the run table, on the placement of run 11 (7 threads). Run 12 built the trees with the script
of commit 121132a and repeated run 10's result::

    setup  slow   clk_core       worst   -1.555  total    -45.526  failing 109
    hold   fast   clk_core       worst   -0.070  total     -0.070  failing 1

The 2.77 ns of "setup skew" that ``report_clock_skew`` gave in run 10 was not skew inside a clock. It paired a
register's late arrival at the slow corner with a clock gate's early arrival at the fast one. Read at the slow
corner alone, the 5,615 ``clk_core`` registers arrive between 3.38 and 3.99 ns (1% to 99%: 3.46 to 3.83 ns), and
the tree builder had already balanced the gated branches against the free ones with 62 delay buffers.

The failing paths ran from ``pend_desc`` (``clk_axi``) to ``act_x_end`` and ``act_y_end`` (``clk_core``). Each
carried five to nine ``sg13g2_dlygate4sd3_1`` cells, some 5 ns at the slow corner, which hold repair had added.
The reason was that the ``clk_axi`` registers arrive at 1.79 ns against 3.61 ns for ``clk_core``. The two
clocks are timed as related, so the capture clock came 0.87 ns late at the fast corner, on top of the 0.35 ns
hold uncertainty between the ports.

The clock stage now adds cells at the ``clk_axi`` root until the mean arrivals meet at the fast corner. Two
delay cells and five ``sg13g2_buf_4`` were added::

    clock balance: clk_axi trails clk_core by 1.821 ns slow, 0.870 ns fast, after 0 root cells
    clock balance: clk_axi trails clk_core by -0.291 ns slow, 0.063 ns fast, after 6 root cells

The next limit was the SRAM read into ``read_data``. The macros' A_CLK arrived 0.55 ns after the read
registers' clock (3.78 against 3.23 ns), and the read took 6.9 ns. Each A_CLK now moves up its branch of the
delay chain that the tree builder strung for the macros, until it leads the mean register arrival by 0.5 ns::

    macro clock: u_database.bank\[2\].u_sram_bank.u_macro arrives at 3.097 ns, registers at 3.607 ns on average

Run 13 gives these figures (slow corner for setup, fast corner for hold, placement parasitics):

=====================  ===========  ===========
Figure                 run 12       run 13
=====================  ===========  ===========
clk_core WNS (ns)      -1.555       -0.290
clk_core TNS (ns)      -45.5        -0.6
failing endpoints      109          8
clk_axi WNS (ns)       +0.355       +1.649
path delay WNS (ns)    -1.096       +0.567
hold WNS (ns)          -0.070       +0.028
=====================  ===========  ===========

The path delay group was the bound on ``rst_axi_n``. Its input delay of 40% of the ``clk_axi`` period (6.96 ns)
plus the mean tree arrival left nothing of the 8.0 ns bound. That input delay now counts from ``clk_core``, like
``rst_core_n``. In shift mode, where the synchronizers are bypassed, the resets are timed as ordinary inputs.
