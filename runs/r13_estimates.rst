Estimates that follow sign-off
==============================

Runs 21 and 22 of the run table. Run 19 met timing on the flow's own estimates and missed it at sign-off by
-0.457 ns setup, -0.135 ns hold, SRAM pin slew and load, and clock-pin slew. This record reads run 19's layout
against sign-off's extracted parasitics to find where the estimates went wrong, and gives the flow changes that
followed (commits a35d265 and 40a990f).

Diagnosis on run 19
-------------------

All figures below were read from run 19's routed database and sign-off's extracted parasitics of that run, in
OpenROAD sessions of their own, at the slow corner unless stated.

Wire capacitance. Sign-off's parasitics report says::

    IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88

and counted 1004.7 pF of wire at slow, 897.0 pF at typical and 789.4 pF at fast. The flow had estimated every
corner with the platform's nominal figures, so setup repair at the slow corner saw 12% less wire load than
sign-off, and hold repair at the fast corner 12% more.

Clock branches. The mean clock arrival at the registers of each branch of the tree, by the flow's estimate after
the tree and by sign-off's extraction of the routed layout:

=====================================  ==================  =============  =====================
Branch                                 Flow, platform RC   Extracted      Flow, Metal4 clock RC
=====================================  ==================  =============  =====================
``clk_core`` registers, ungated        3.484               3.439          3.429
render clock (window aligner and on)   3.552               3.174          3.200
descriptor commit clock                3.500               3.226          3.248
``clk_axi`` registers                  3.889               3.856          3.931
``clk_axi`` window gates               3.863               3.797          3.864
=====================================  ==================  =============  =====================

The platform's clock wire figure (2.49 ohm/um) is far above the layers that the clock routes on (Metal3 to
Metal5, 0.63 to 1.54 ohm/um), so the long branch wires of the render and descriptor trees were estimated 0.27
to 0.38 ns late. The tree builder balanced the branches on that estimate; routed, the render branch came 0.27 ns
ahead of the ungated registers. With Metal4's figures for clock wires every branch's mean came within 0.08 ns
of the extraction.

Registers on branch nets. The tree builder left 1,277 registers straight on branch nets (not on leaf buffers),
605 of them over 100 um from the branch driver. One such net, ``clknet_6_38_0_render_clk``, carries 0.352 pF of
wire from a ``sg13g2_buf_16`` at (2079, 554) to a register at (2453, 728); its far end had the 277.78 ps of
clock-pin slew at typical that failed 'clocks'. Such registers are also early: the worst hold path of run 19
launched from one, at 2.748 ns, and was captured by a leaf register at 3.424 ns::

    u_descriptor_commit.next_recip_q[50]$_DFFE_PP_/SCD  from u_window_aligner.carried_q[132]$_DFF_P_/Q
    -0.1353   slack (VIOLATED)

Of the hold misses at the slow corner, 161 are scan-data pins and 2 SRAM data pins, all between branches.

SRAM pins. The SRAM pins face a channel, and a wire that reaches them from elsewhere runs round the macros,
which the placement estimate does not see. Estimated against extracted capacitance of the nets with the worst
misses:

==========================================================  =========  ==========
Net                                                         Estimate   Extracted
==========================================================  =========  ==========
``u_database.bank[4].u_sram_bank.macro_data[41]`` (A_DOUT)  64.1 fF    111.3 fF
``net15545`` (A_DIN[29] of banks 6, 3 and 2)                160.3 fF   477.5 fF
``net9343`` (A_DIN[35] of banks 5, 4, 1 and 0)              144.6 fF   353.5 fF
==========================================================  =========  ==========

The write-data register of the banks is one flop per bit after synthesis (the banks' equal registers were
merged), so each data-in net reaches several macros.

Setup. The worst setup path of run 19 (-0.457 ns) runs from the aligner's ``phase_index`` through eight levels of
``sg13g2_buf_1`` and ``sg13g2_buf_2`` fanout buffers, which repair had left because the nominal estimate showed
the path met.

Flow changes
------------

- Each corner's wire capacitance is the platform's figure times sign-off's scale (1.12 slow, 0.88 fast), and
  clock wires take Metal4's figures (commit a35d265, ``set_wire_parasitics``).
- Each SRAM signal pin gets a buffer of its own beside the pin, placed outside the halo, and the stages call this
  again after their repairs, so that a buffer that repair removed comes back (1,099 in run 21).
- After the tree, every register farther than 100 um from its branch driver gets a ``sg13g2_buf_4`` beside it
  (593 in run 21).
- Repair works with 20% margins on slew and load, 0.05 ns on setup and 0.05 ns on hold.
- After the tree, setup repair removes its rebuffer cells after the first pass and repairs once more, as the
  placement stage does. In run 21 the first pass had left a chain of dozens of ``rebuffer`` cells of
  ``sg13g2_buf_1`` on a step-generator path, which read -1.433 ns; after the second pass the worst was -0.008 ns.
- The global-route stage deletes its congestion report before routing. The router writes that report only where
  overflow remains, and the stage had counted 66 overflows from the report of run 17 after a route whose own
  final congestion table showed none.

Figures
-------

Slack on the flow's own estimates at the new scales, from the stage logs (``report_slack``):

===  ===========  ==================================================  ================
Run  Stage        Setup, slow (ns)                                    Hold, fast (ns)
===  ===========  ==================================================  ================
21   placement    -0.393, 5 endpoints (run 14: -0.006 on nominal)      +0.050
21   tree         -0.008, 1 endpoint (-1.433 before the chains went)   +0.050
22   global rt    -0.413, 42 endpoints, TNS -4.58                       +0.046
===  ===========  ==================================================  ================

Global route of run 22 left no overflow (Metal3 at 0.30). The stage took 50 minutes at 8 threads, most of it in
repair: before repair the global-route estimate read -5.35 ns setup (424 endpoints) and -0.99 ns hold (390),
and repair found 218 slew and 2 load misses (203 buffers), then inserted 683 setup buffers, removed 903 rebuffer
cells, inserted 741 more in the second setup pass, and 649 hold buffers.

The worst endpoints after global route are the output stage's ``px_data`` registers (up to -0.44 ns on a
placement estimate of the global-route database). Their path starts at the core reset synchroniser's second
stage, runs through the synchronous-reset fanout tree of the render pipeline (nine levels of buffers, one of
them a ``sg13g2_dlygate4sd3_1`` of 0.66 ns that hold repair inserted on a shared segment), and is launched
0.56 ns later than it is captured: the register branch of ``clk_core`` against the render branch, which the tree
builder still leaves about 0.23 ns ahead on the mean.

Sign-off of run 22
------------------

``make signoff THREADS=6`` in the working build folder, on the layout of flow commit 40a990f (detailed routing
converged to 0 markers at 8 threads in 41 minutes)::

    SIGNOFF FAIL rescaler (not signed off): 26 passed; failed: record; open: slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults

'record' failed because ``runs/signoff.csv`` still held run 19's figures (setup -0.457 ns, cell area and wire
length more than 2% away); the run from a clean checkout below was made with ``--record``. The open items::

    fail setup/func/slow_1p08V_125C: -0.27506 ns (at least 0), u_database.bank[7].u_sram_bank.u_macro/A_DOUT[46] to read_data[494]$_DFFE_PP_/D; 9 of 16721 endpoints miss, by 0.928 ns in all
    fail hold/func/fast_1p32V_m40C: -0.041468 ns (at least 0), pend_desc[899]$_SDFFE_PN0P_/Q to u_step_generator.covers_q[6]$_SDFFE_PN0P_/D; 8 of 16702 endpoints miss, by 0.1134 ns in all
    fail slew/func/slow_1p08V_125C: 2 pins over; worst u_database.bank[7].u_sram_bank.u_macro/A_CLK 0.6145 ns (at most 0.5952), u_database.bank[6].u_sram_bank.u_macro/A_CLK 0.6141 ns (at most 0.5952)
    fail port_buffers: 57 ports meet logic with no buffer or pad between: ls_line[1], px_data[0], px_data[10], px_data[11], px_data[12] and 52 more
    fail slew/func/typ_1p20V_25C: 264.44 ps (at most 150), u_window_aligner.carried_q[13]$_DFF_P_/CLK; 16 of 8051 pins over

and the own clock report::

    clk_core        5607    2.827    3.797    3.212         8    2.620    2.883    2.732    0.969
    fail: clk_core skew 0.969 ns is over the limit of 0.60 ns

Against run 19:

=======================================  ===========================  ===============================
Figure                                   Run 19                       Run 22
=======================================  ===========================  ===============================
Setup, func, slow / typical / fast (ns)  -0.457 / +1.660 / +2.605     -0.275 / +1.691 / +2.622
Setup endpoints missing, TNS (ns)        74, -8.46                    9, -0.93
Hold, slow / typical / fast (ns)         -0.135 / -0.100 / -0.110     +0.102 / +0.045 / -0.041
Hold endpoints missing                   up to 434                    8 (fast only)
SRAM data pins, slew and load            39 and 96 pins over          pass
SRAM clock pins, slew                    pass                         2 pins over (banks 6 and 7)
Output ports without a buffer            not listed                   57
Clock-pin slew at typical                277.78 ps, 26 pins           264.44 ps, 16 pins
``clk_core`` skew (own clock report)     0.570 ns                     0.969 ns
DRC (main rules), LVS                    0 markers, 10 of 10          0 markers, 10 of 10
IR drop, VDD / VSS                       1.22 / 1.19 mV               1.41 / 1.83 mV (0.12% / 0.15%)
Power                                    53.1 mW                      53.4 mW
Utilization with the macros              62.1%                        64.4%
=======================================  ===========================  ===============================

What the new misses come from, as far as read in this session:

- The setup misses are SRAM read paths (bank 7's A_DOUT through the new pin buffer and the channel to the read
  registers) and the output stage's reset fanout. The macros' clock lead is set to 0.5 ns as before, so, by
  reasoning and not measured here, the pin buffer's delay comes out of the read path's margin.
- The A_CLK pins of the four east macros (banks 7, 6, 3 and 2, from y 491 to 1275 um) share one net,
  ``delaynet_12_clk_core``, from one ``sg13g2_buf_16`` at (2075, 968) um, which the tree stage chose for the
  macros' lead; banks 6 and 7 are the farthest loads. The clock pins have no pin buffer, since they are left to
  the tree. The west column shares ``delaynet_35_clk_core`` in the same way and passes.
- The 57 output ports are driven straight by registers (also so in run 19's layout, where the report did not
  list this item); the flow has no port buffers.
- The clock-pin slew now comes from leaf nets whose routed wire is long: ``clknet_leaf_264_render_clk`` carries
  0.263 pF for three loads within 94 um of its driver, in the crowded west mouth of the east SRAM channel.
- The skew rose with the 593 buffers given to registers on branch nets and with the render branch still about
  0.23 ns ahead of the ungated registers; that imbalance is not corrected by the flow.

Run 23: make signoff from a clean checkout
------------------------------------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone of commit 40a990f, with an empty home folder,
built every stage from synthesis to GDS (place, tree, global and detailed route in 23, 10, 46 and 34 minutes
with a second run sharing the machine) and ran the sign-off and the own checks::

    SIGNOFF OPEN rescaler (not signed off): 25 passed; open: slack, clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

Its stage logs (times aside), DEF and netlist equal run 22's, and every figure of its report equals run 22's but
the RTL simulation's run time. Its own checks gave the same result as run 22's: all pass, each bad input is
rejected, and the clock report fails on ``clk_core`` skew (0.969 ns). ``runs/signoff.csv`` is its record, and
``runs/r13_excerpts.txt`` holds its lines.

None of these was changed in this session: a flow change then needed a new run from the tree stage or from
placement (about 2.5 hours to sign-off), which did not fit.
