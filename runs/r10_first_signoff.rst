First routed layout and first sign-off run
==========================================

Run 19 of the run table. Detailed routing of run 18 (12 threads, 28 minutes) converged from 22,248 markers to
none in ten passes, and two rounds of antenna repair left no violation::

    [INFO DRT-0199]   Number of violations = 22248.
    [INFO DRT-0199]   Number of violations = 4702.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

``make signoff SIGNOFF_FLAGS=--record`` then ran the whole sign-off on that layout (12 jobs). Lock, design,
size, bench, placement, antenna, coverage, equivalence, grid, macros, parasitics, corners, exceptions,
constrained, sdc, power, routing, gate simulation (24 of 24 runs), mutants, LVS (10 of 10 items), IR drop and
the RTL proof passed. The main DRC decks (front end, back end and wells) reported no marker. These failed::

    FAIL  structure    4 of 6 items passed
            fail constant_output: 2 constant outputs not listed under [[allow]]: s_axi_bresp[0], s_axi_rresp[0]
    FAIL  crossings    7 of 8 items passed
            fail other/rst_core_n: rst_wr_n: matches no crossing that an earlier entry has not taken
    FAIL  electrical   6 of 19 items passed
            fail slew/func/slow_1p08V_125C: 39 pins over; worst u_database.bank[6].u_sram_bank.u_macro/A_DIN[29] 0.9032 ns (at most 0.5952)
            fail capacitance/func/slow_1p08V_125C: 96 pins over; worst u_database.bank[4].u_sram_bank.u_macro/A_DOUT[41] 111.3 fF (at most 64)
    FAIL  slack        20 of 30 items passed
            fail setup/func/slow_1p08V_125C: -0.457 ns, u_window_aligner.pixel[0].row[0].phase_index[0]$_DFF_P_/Q to aligned_cells[44]$_SDFF_PN0_/D; 74 of 16721 endpoints miss, by 8.462 ns in all
            fail hold/func/fast_1p32V_m40C: -0.11043 ns, u_window_aligner.carried_q[132]$_DFF_P_/Q to u_descriptor_commit.next_recip_q[50]$_DFFE_PP_/SCD; 434 of 16702 endpoints miss
            fail setup/shift/slow_1p08V_125C: -13.655 ns, rst_core_n to u_write_port.u_core_reset_sync.sync_q1$_DFF_P_/D
            fail hold/shift/slow_1p08V_125C: -0.98742 ns, rst_axi_n to u_reset_sync_axi.sync_q1$_DFF_P_/D
    FAIL  clocks       20 of 22 items passed
            fail slew/func/typ_1p20V_25C: 277.78 ps (at most 150), u_window_aligner.carried_q[151]$_DFF_P_/CLK; 26 of 8051 pins over

Diagnosis and fixes, in the order they were made:

- The two constant response bits and nine unread inputs (address bits 1:0, write data bits 31:27) follow
  from the interface, and are now listed under ``[[allow]]`` with that reason.
- The shift-mode crossing entry named resets that the tool does not search in shift mode. It is gone. In shift
  mode the tester holds the resets released, which the SDC now states by case analysis, so the reset paths that
  run 19 timed there (the synchronizers are bypassed in that mode) are no longer timed. The functional and the
  flow's views are unchanged.
- The flow had repaired slew, capacitance, setup and hold on global-route estimates only. The SRAM data pins see
  the routed wires of a 784 um channel, and the hold misses at every corner follow the routed clock wires. An
  ECO stage now extracts the routed database with the kit's rules and cut resistances, repairs slew and load,
  setup (0.30 ns margin, since the nominal extraction read -0.193 ns where sign-off read -0.457 ns) and hold,
  and routes only the nets whose pins moved, changed or were split, and every net of a macro pin or a port.
- The clock-pin slew misses only at the typical corner. All 26 pins read exactly 277.78 ps there, while the same
  pins pass at the slow and fast corners. This was not explained in this run.

The same layout was judged again with the configuration of commit d1f35f9 (5 and 6 jobs, about 45 minutes
each). Structure and crossings now pass, shift-mode setup passes, and the main DRC decks report no marker::

    PASS  drc          3 of 3 items passed
    PASS  lvs          10 of 10 items passed
    PASS  ir           2 of 2 items passed
    FAIL  slack        23 of 30 items passed
    FAIL  clocks       20 of 22 items passed
    SIGNOFF OPEN rescaler (not signed off): 26 passed; open: slack, clocks, electrical

=====================================  ============================  ============================
Figure                                 slow / typical / fast, func   slow / typical / fast, shift
=====================================  ============================  ============================
setup slack (ns)                       -0.457 / +1.660 / +2.605      +5.462 / +6.478 / +7.040
hold slack (ns)                        -0.135 / -0.100 / -0.110      -0.135 / -0.100 / -0.110
=====================================  ============================  ============================

Other figures: power 53.1 mW on the workload (clock 29.7 mW), static drop 1.22 mV (0.10%) on VDD and 1.19 mV on
VSS with the feed points of a 100 um TopMetal2 grid, clock skew 0.570 ns, port skew 0.174 ns, 5.40 m of signal
wire and 597,490 vias, 92,156 placed cells, 62.1% utilization with the macros. The own checks of
``make signoff`` passed, each with its bad input rejected: scan shift through all eight chains (8,051 flops),
the clock report on the extracted slow-corner parasitics (``clk_core`` skew 0.570 ns, insertion up to 3.44 ns),
the reset X simulation, the TopMetal2 check and the feed points.

The worst setup path (``runs/r10_excerpts.txt``) starts at the window aligner's ``phase_index`` register and
crosses eight levels of ``sg13g2_buf_1`` and ``sg13g2_buf_2`` fanout buffers, with slews of 0.4 to 0.5 ns, on
its way to the 256 row-rotate multiplexers. Stronger drivers, or copies of the register near each group of
multiplexers, are the next fix; neither was made in this run.
