Run 35 sign-off
===============

Run 35 is ``make signoff`` from a clean clone beside the locked limits, built from an empty build folder at
commit d9df3a9 through the clock tree, and continued at each fix of the global-route stage (``runs/
r17_global_route_stall.rst``) to commit 8e87ea1, where every stage from global routing on ran (8 threads). Its
tree is the same file as run 31's. Sign-off ran with ``--record`` at 7 jobs, since sign-off refuses
``--release`` and ``--record`` in one run ("CI and releases compare figures with the record; write it in a run
of your own"); ``runs/signoff.csv`` is that run's record. The release-bar run followed at commit 84e4639, whose
flow is the same as 8e87ea1's (the commits between change only documents, records and the pending list), on the
same build folder at 7 jobs::

    SIGNOFF FAIL rescaler (not signed off): 28 passed; failed: slack, clocks; not applicable: frozen, rebuilt,
    levels, faults

Its record check passed (17 of 17 figures within 2% of ``runs/signoff.csv``), electrical passed with the stale
row removed, and slack and clocks failed on the same items as below. This is release 1.0, not signed off.

Verdict::

    SIGNOFF FAIL rescaler (not signed off): 26 passed; failed: electrical; open: slack, clocks; not applicable:
    frozen, rebuilt, levels, faults, record

Electrical failed only on its pending row: all its items passed, so the row is removed::

    PASS slew/func/slow_1p08V_125C: 0 pins over; worst wire12785/A 2.272 ns (at most 2.507)
    PASS port_buffers: 0 ports meet logic with no buffer or pad between
    fail pending/*: nothing fails under the pending row rescaler:electrical: remove the row

The A_CLK slew of banks 6 and 7 and the 57 unbuffered ports of run 23 are gone: each macro clock pin has its own
buffer and every switching port a buffer at its pin.

Slack, open: one endpoint of 16,721 at the slow corner in func mode::

    fail setup/func/slow_1p08V_125C: -1.1666 ns (at least 0), u_database.bank[7].u_sram_bank.u_macro/A_DOUT[16]
    to read_data[464]$_DFFE_PP_/D; 1 of 16721 endpoints miss, by 1.167 ns in all

    1  455.4290  2.2228  1.5747  11.1616 v _244512_/Y (sg13g2_nand2_2)
    1   72.5196  0.1377  0.8431  12.0047 v wire12785/X (sg13g2_buf_8)

An sg13g2_nand2_2 drives a 455 fF wire. The extraction of the routed database gave -1.177 ns on the same single
endpoint before the ECO; the ECO's repair, on placement estimates for the nets it changes, reported +0.114 ns
after it, and the extraction of its result gave -1.167 ns again. Hold passes in both modes at every corner
(+0.150, +0.088 and +0.023 ns at slow, typical and fast).

Clocks, open: clock-pin slew at the typical corner::

    fail slew/func/typ_1p20V_25C: 281.22 ps (at most 150), u_step_generator.origin_recip_q[15]$_DFFE_PP_/CLK;
    23 of 8051 pins over

Port skew passes for every clock at every corner. The global-route stage reported 20 clock nets routed over
twice their box and 100 um, the longest ``clknet_leaf_262_clk_core_regs`` at 2017 um for a 183 um box; its
estimate spread clk_core's register arrivals over 1.058 ns, against 0.440 ns after the tree.

Passed, among others: lock, bench, coverage (99.7% of lines, 99.3% of branches), mutants (26 of 30, with mutant
3 proved equivalent; 17 of 20), gatesim, equiv, rtl, crossings, placement, routing, antenna, DRC (main rules),
LVS, IR (1.87 mV on VDD, 1.43 mV on VSS), power (59.8 mW), parasitics, corners, sdc, constrained, exceptions and
the goals (13 cycles to the first pair, 2 pixels per cycle, die 4,331,782 um2).

The project's own checks after sign-off: feed points, reset X (and its bad case), TopMetal2 (and its bad case),
scan shift (and its bad case) passed; the clock report failed::

    clock      registers      min      max     mean    macros      min      max     mean     skew
    clk_core        5607    2.889    3.541    3.171         8    1.953    2.677    2.403    0.652
    clk_axi         1206    3.176    3.415    3.275         0        -        -        -    0.239
    clk_wr          1238    0.815    0.949    0.934         0        -        -        -    0.134

    utilization 0.649: standard cells 1548534 um2, macros 1200819 um2, core 4235971 um2
    fail: clk_core skew 0.652 ns is over the limit of 0.60 ns

The clock report's bad case (lowered limits) was rejected, as it must be.

The failing net, read from run 35's final database: ``_244512_`` (sg13g2_nand2_2) stands at (2226.24, 695.52)
um, inside the east lower channel, and drives net ``_030269_`` to ``wire12785`` (sg13g2_buf_8) at (2073.12,
680.40) um, west of that channel's mouth, 153 um away; the extracted load is 455 fF. The same net was the only
source of the overflowed gcell at (2095.2, 676.8) to (2102.4, 684.0) um in run 31's global route ("capacity:0
usage:1"), the gcell row that the top edge of bank 7's macro (682.62 um) cuts at the mouth. The route's length
was not measured. Placement estimates, which the ECO uses for the nets it changes, see the 153 um and not the
route, which is why its repair reported the path met.
