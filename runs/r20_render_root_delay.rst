Render branch root delay
========================

Run 39 met every sign-off limit but missed the own clock report's ``clk_core`` skew by 5 ps (0.605 ns against
0.60 ns, slow corner, sign-off's extraction). This record reads where that spread came from and gives run 41,
which closes it in the ECO stage.

Findings on run 39
------------------

Register clock arrivals of ``clk_core`` in run 39's final database, with sign-off's slow-corner SPEF, midway
between early and late as in the own clock report, grouped by the clock net that reaches each register:

=====================================  =========  ===============  ==========
Branch                                 Registers  Arrivals (ns)    Bulk (ns)
=====================================  =========  ===============  ==========
render branch (behind its clock gate)  1,890      2.877 to 3.244   2.99 to 3.07
descriptor branch (its clock gate)     1,415      3.03 to 3.20     3.15 to 3.19
ungated registers                      2,234      3.12 to 3.482    3.24 to 3.31
=====================================  =========  ===============  ==========

The whole render branch arrives about 0.2 ns ahead of the ungated registers, and its earliest registers (34 of
them from 2.877 to 2.95 ns) set the minimum. The latest registers are on leaves in the lower channels (3.41 to
3.48 ns, 64 registers). Either tail alone would close the target; the render branch is one net at its root, so it
was taken there.

Trial on run 39's routed database
---------------------------------

An OpenROAD session on run 39's ``route.odb`` with the route stage's extracted SPEF for one corner at a time
(the ECO stage's inputs), before and after ``insert_buffer`` on ``render_clk`` beside the clock gate:

=================================  ===============  ===============  ===============
Figure                             none             sg13g2_buf_1     3 x sg13g2_buf_4
=================================  ===============  ===============  ===============
render branch, slow (ns)           2.877 to 3.244   2.964 to 3.332   3.165 to 3.533
other registers, slow (ns)         3.023 to 3.484   3.031 to 3.484   3.031 to 3.484
clk_core skew, slow (ns)           0.607            0.519            0.502
clk_core skew, fast (ns)           0.315            0.281            0.248
worst setup slack, slow (ns)       0.149            0.149            0.149
worst hold into the branch, fast   +0.05            +0.05            -0.03
=================================  ===============  ===============  ===============

Three sg13g2_buf_4 overshoot: the branch then ends last, and hold from the read registers into the aligner
fails at the fast corner. One sg13g2_buf_1 moves the branch by 0.087 ns at the slow corner and 0.034 ns at the
fast one, with no setup or hold path into or out of the branch below its slack before.

Fix
---

The ECO stage (``flow/eco.tcl``) puts the cells listed in ``eco_root_delays`` (``flow/rescaler/eco.tcl``:
``render_clk sg13g2_buf_1``) at the root of each listed gated branch, beside its clock gate, before the repair
sees the clocks, and writes the register arrivals before and after to ``eco_before_clocks.rpt`` and
``eco_delayed_clocks.rpt``. The buffer is a new cell of the stage, so its two nets are routed with the repair's.

Run 41
------

``make signoff`` in a clean clone of commit 802c8b0 beside the locked limits, at 8 threads, whose build folder
began with run 39's files: every stage up to the route stage kept its inputs, so make rebuilt the route stage's
extraction, the ECO stage and what follows.

ECO stage: ``sg13g2_buf_1 at the root of render_clk, beside u_render_clock_gate.u_cell``; 155 cells added, 1
resized, 314 nets routed again, 0 router markers (1,838 s). The stage's clock report (late arrivals with
derate, slow) gave a ``clk_core`` spread of 0.637 ns before the delay and 0.525 ns after it. Its extraction gave
setup +0.104 ns and hold +0.029 ns.

==========================================  ========================  ========================
Figure (sign-off, extracted)                run 39                    run 41
==========================================  ========================  ========================
clk_core skew, own clock report (ns)        0.605                     0.476
clk_core registers, earliest / latest (ns)  2.877 / 3.482             3.006 / 3.482
func setup WNS slow / typical / fast (ns)   +0.071 / +1.799 / +2.692  +0.104 / +1.771 / +2.675
func hold WNS slow / typical / fast (ns)    +0.155 / +0.091 / +0.029  +0.155 / +0.091 / +0.029
shift setup WNS slow / typical / fast (ns)  +5.576 / +6.508 / +7.044  +5.576 / +6.508 / +7.044
shift hold WNS slow / typical / fast (ns)   +0.155 / +0.091 / +0.029  +0.155 / +0.091 / +0.029
sign-off's clock skew figure (ns)           0.605                     0.476
power (mW)                                  59.334                    59.335
IR drop VDD / VSS (mV)                      1.74 / 1.68               1.74 / 1.68
utilization (own clock report)              0.648                     0.648
==========================================  ========================  ========================

TNS is 0 at every corner and mode read. Sign-off of run 41 (802c8b0, 8 jobs)::

    SIGNOFF PASS rescaler: 30 passed; not applicable: frozen, rebuilt, levels, faults

with lock and the die-area goal judged, and every own check passing, each with its bad input: scan shift,
clock report, reset X, TopMetal2 and feed points. The mutants check passed 2 of 2 items: in this run the tool's
proof of mutant 3 ended and found it equivalent (26 of 30 in the all draw), and the tool noted that nothing
failed under the pending row ``rescaler:mutants``. That row stays, since the same proof ran out of time at 05:34
the same day in a mutants-only run of the same sources (``runs/r12_mutant_survivors.rst``).

Record and release runs
-----------------------

Both ran on run 41's layout in clean clones of commit b09f45f (only ``signoff/pending`` changed since 802c8b0),
side by side:

1. ``make signoff SIGNOFF_FLAGS=--record`` in run 41's clone, 8 jobs::

       SIGNOFF OPEN rescaler (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels,
       faults, record

   The tool's proof of mutant 3 ran out of time (25 of 30, open under the pending row); every other check passed,
   and so did every own check. ``runs/signoff.csv`` is this run's record (15 figures).
2. ``make views`` and then ``make signoff SIGNOFF_FLAGS=--release`` in a second clone with a copy of run 41's build
   folder, 4 jobs (the clone streamed the GDS again from the same final database; only the header's date
   differs)::

       SIGNOFF PASS rescaler: 30 passed; not applicable: frozen, rebuilt, levels, faults

   The record check passed 17 of 17, mutants 2 of 2, and every own check passed. Its figures equal run 41's at
   every mode and corner. This is release 1.1.

A second record run in run 41's clone at 9f9785a (release 1.1's commit, no flow change), 8 jobs, gave the same
verdict, "SIGNOFF OPEN rescaler (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels,
faults, record", mutant 3's proof running out again, and wrote the same 15 figures to ``runs/signoff.csv``; every
own check passed.
