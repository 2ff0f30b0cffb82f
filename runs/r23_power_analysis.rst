Workload power of release 1.2, and the low-power layout
=======================================================

Release 1.2 draws 59.3 mW on the workload, and the power target of the low-power layout is 52.0 mW at the same
outline, pins and logic. This record reads where release 1.2's power goes, states the plan that followed, and
keeps the runs that decided it.

The figures below come from run 42's sign-off (release 1.2, ``signoff/rescaler_eco.toml``): the power check's
figures in its ``report.json``, its per-instance table ``power/instances.tsv`` and the activity that it
annotated, ``activity/activity.tcl``. The power check runs the bench's ``+test=workload`` run as
``design.json`` lists it, over the whole run (945,437.816 ns, no window), in the ``func`` mode at the typical
corner. The clock network tables were made by ``scripts/clock_power_report.py`` from release 1.2's final DEF
and those two files.

Breakdown
---------

=====================  =========  =====================  =========
Component              mW         Group                  mW
=====================  =========  =====================  =========
internal               47.153     clock network          35.536
switching              12.154     sequential             18.328
leakage                0.028      combinational          2.743
                                  macros                 2.728
total                  59.335     total                  59.335
=====================  =========  =====================  =========

By cell, 3,233 sg13g2_buf_16 draw 33.945 mW (23.647 internal, 10.293 switching), 7,625 sg13g2_sdfrbpq_1
16.984 mW and 426 sg13g2_sdfrbpq_2 1.344 mW. Everything else together is under 6 mW, the eight SRAMs 2.728 mW
of it.

Clock network
-------------

The tree is made of sg13g2_buf_16 almost throughout. The tree builder reported "Sink buffer is sg13g2_buf_16"
and "Characterization buffer is sg13g2_buf_16" from the list sg13g2_buf_4, sg13g2_buf_8 and sg13g2_buf_16.
Tree cells by clock and class (a leaf drives register or macro clock pins, a branch drives tree cells, the root
delay cells are the ``clk_axi`` balance cells):

=========  ==========  =====  ===========  ============  =========  =====================================
Clock      Class       Cells  Internal mW  Switching mW  Total mW   Sizes
=========  ==========  =====  ===========  ============  =========  =====================================
clk_core   branch      695    5.994        4.145         10.140     buf_16 694, buf_1 1
clk_core   leaf        1452   11.450       3.739         15.191     buf_16 1376, buf_4 68, buf_8 8
clk_core   gate        2      0.004        0.000         0.004      slgcp_1 2
clk_axi    branch      365    0.370        0.155         0.526      buf_16 365
clk_axi    leaf        542    0.268        0.087         0.356      buf_16 273, buf_4 269
clk_axi    gate        8      0.007        0.000         0.007      slgcp_1 8
clk_axi    root delay  6      0.013        0.008         0.021      buf_4 5, dlygate4sd3_1 1
clk_wr     branch      92     1.353        1.093         2.446      buf_16 92
clk_wr     leaf        263    3.802        1.061         4.864      buf_16 263
all                    3425   23.261       10.289        33.555
=========  ==========  =====  ===========  ============  =========  =====================================

The sign-off group "clock network" (35.536 mW) also counts the clock pins' own nets and the macro clock
buffers' loads, so it is 2 mW above this sum of tree cells.

An sg13g2_buf_16 that switches at 115 MHz draws 16.6 uW internal, against 8.3 uW for sg13g2_buf_8 (the
macro clock buffers) and 4.1 uW for sg13g2_buf_4 (the distant-sink buffers), read from the same table. Its input
is 17.0 fF, against 8.6 fF and 3.7 fF, and a register clock pin is 2.9 fF, so each leaf buffer loaded its branch
like six registers.

Depth, leaves and wire:

- Tree cells on the path from the port, by level: ``clk_core`` 27 levels (1,599 cells at levels 21 to 27),
  ``clk_axi`` 20, ``clk_wr`` 7. The tree builder reported 17 to 18 buffers on every path of the
  ``clk_core`` register tree, from H-tree segments of up to 34 units of 18 um with a buffer every 100 um.
- Sinks per leaf: ``clk_core`` 1,452 leaves for 5,615 sinks (3.87 a leaf, 152 leaves with one sink),
  ``clk_axi`` 542 for 1,206 (2.23, 287 with one), ``clk_wr`` 263 for 1,238 (4.71). The limit is 8. The
  clusters were bounded by their 40 um diameter, not by the fanout.
- Clock wire: 366 mm in all, Metal2 57 mm, Metal3 95 mm, Metal4 109 mm and Metal5 105 mm. The leaf nets carry
  166 mm of it, almost all on Metal2 and Metal3.
- Insertion delay at sign-off's slow corner: mean ``clk_core`` register arrival 3.21 ns (3.006 to 3.482 ns),
  ``clk_axi`` 3.26 ns, ``clk_wr`` 0.93 ns, skew 0.476 ns (release 1.2's own clock report).

Clock gates
-----------

Open fraction is the mean clock-pin toggle rate of the registers behind a gate over the clock's rate.

=============================================  =========  =========  ========
Gate                                           Clock      Registers  Open
=============================================  =========  =========  ========
u_render_clock_gate.u_cell                     clk_core   1,910      19.07%
u_descriptor_commit.u_active_gate.u_cell       clk_core   1,424      0.05%
u_axi_regfile.g_window[0..7].u_gate.u_cell     clk_axi    133 each   0.06%
=============================================  =========  =========  ========

So 2,273 ``clk_core`` registers, the eight macros, 142 ``clk_axi`` registers and all 1,238 ``clk_wr``
registers are clocked on every edge.

Registers clocked without new data
----------------------------------

The rate of each register group's outputs against its clock, from the annotated activity (clock and Q in
MHz of full cycles):

===============================================  =====  =======  ======  ========  ========
Registers                                        Bits   Clock    Q       Q/clock   mW
===============================================  =====  =======  ======  ========  ========
u_write_port.storage_q                           1216   100.00   0.061   0.0006    5.215
read_data                                        512    115.00   0.973   0.0085    2.216
u_step_generator.horizontal_q                    256    115.00   0.654   0.0057    1.256
u_step_generator.vertical_q                      256    115.00   0.000   0.0000    1.254
u_descriptor_commit.next_recip_q                 168    115.00   0.000   0.0000    0.824
slot                                             155    115.00   0.449   0.0039    0.749
u_window_aligner.carried_q                       408    21.93    0.369   0.0168    0.398
===============================================  =====  =======  ======  ========  ========

A register that is clocked at 115 MHz draws about 4.3 uW whatever its data does, so the write FIFO's storage
alone, which changes during vertical blanking only, draws 5.2 mW and keeps 152 leaves of ``clk_wr`` switching.

The 20 instances with the most power
------------------------------------

The eight SRAMs (0.341 mW each, almost all internal), then twelve ``clk_core`` tree buffers, all sg13g2_buf_16
and each 0.046 to 0.077 mW, of which 0.017 to 0.018 mW is internal and the rest the switching of its net:
``delaybuf_5_clk_core``, ``delaybuf_32_clk_core``, ``delaybuf_4_clk_core``, ``clkbuf_7_87_0_clk_core_regs``,
``clkbuf_7_14_0_clk_core_regs``, ``clkbuf_7_58_0_clk_core_regs``, ``clkbuf_7_11_0_clk_core_regs``,
``clkbuf_7_15_0_clk_core_regs``, ``delaybuf_30_clk_core``, ``delaybuf_2_clk_core``,
``clkbuf_7_126_0_clk_core_regs`` and ``clkbuf_1_1_3_clk_core``. No single instance stands out: the power is
spread over the thousands of tree cells and registers.

Plan
----

Estimated savings, from the per-cell figures above:

=====================================================  ============  =============================================
Lever                                                  Estimate      Taken
=====================================================  ============  =============================================
leaf buffers sg13g2_buf_4 in place of sg13g2_buf_16    11.5 mW       yes: 690 full-rate ``clk_core`` and 264
                                                                     ``clk_wr`` leaf equivalents at 12.5 and
                                                                     10.9 uW less each
smaller leaf inputs on the branch nets                 2.0 mW        yes: 13.3 fF less a leaf
branch buffers sg13g2_buf_8                            3.7 mW        yes: half of the 7.3 mW of branch internal
fuller leaves and fewer levels                         1 to 2 mW     yes: 60 um clusters, a buffer every 200 um
register clock gating in the RTL                       up to 10 mW   no: the write FIFO's storage (5.2 mW and its
                                                                     leaves) and the step tables would need an
                                                                     RTL change and a new bench
downsizing off the critical paths                      under 1 mW    no: combinational logic draws 2.7 mW in all
=====================================================  ============  =============================================

The tree levers need no change to the RTL, the bench or the placement, so the low-power layout starts from
release 1.1's placement and keeps its logic (``[frozen]`` keep ``logic``). Together they come to about 17 mW,
which would leave about 42 mW. The clock gating lever is held back for a second attempt, should the tree alone
fall short.

The risks of a smaller tree are the clock slew at the slow corner (an sg13g2_buf_4 leaf of 8 registers and
60 um of wire is about 45 fF), the skew against its 0.60 ns limit, hold at the fast corner and the macros'
clock lead on the SRAM read path, which the tree stage sets as before. A shallower tree also takes less of the
5% derate: at 3.2 ns of insertion the two clock paths of a register pair that share only the root differ by up
to 0.32 ns, and at 2.5 ns by 0.25 ns.

Runs
----

Each run starts from release 1.1's placement (``build/rescaler/place.odb``). Power is the estimate of
``scripts/power_estimate.tcl`` at the tree stage (placement parasitics and run 42's activity), which read
59.15 mW on release 1.1's own tree stage and 59.19 mW on release 1.2's final database, where sign-off reports
59.33 mW. Insertion is the mean ``clk_core`` register arrival and spread its range, both at the slow corner on
the tree stage's estimates.

======================================  ===========  ===========  ===========
Figure at the tree stage                release 1.1  run 43       run 44
======================================  ===========  ===========  ===========
leaf / branch buffer                    buf_16       buf_4/buf_8  buf_4/buf_8
cluster diameter / buffer distance      40 / 100     40 / 100     60 / 200
leaf nets                               1,835        1,835        1,434
buffers on a ``clk_core`` path          16 to 17     16 to 17     11 to 12
total power (mW)                        59.15        41.94        39.22
clock network (mW)                      33.59        17.04        14.69
sequential (mW)                         18.35        18.22        18.15
``clk_core`` insertion (ns)             3.446        3.850        2.972
``clk_core`` spread (ns)                0.420        0.611        0.513
setup WNS / TNS, slow (ns)              -0.231/-0.5  -0.531/-1.8  -0.139/-0.3
hold WNS, fast (ns)                     +0.050       +0.050       +0.050
======================================  ===========  ===========  ===========

Run 43 changed the sizes alone: the power fell by 17.2 mW, but sg13g2_buf_8 is slower than sg13g2_buf_16 on
the same 100 um segments, so the insertion grew by 0.4 ns and the spread passed the skew limit. Run 44 also took
fuller clusters and a buffer every 200 um, which cut a third of the levels: the insertion fell 0.47 ns below
release 1.1's and the setup miss at this stage shrank. Run 44's settings were taken.

Review of the plan
------------------

The plan was read against the requirements and the specification for failures of the new clock structure.
The findings, each with its failing case, fix and covering check, are rows 27 to 37 of the Rescaler design
review. Two of them changed what is measured here. The offsets of the gated branches were read at the tree
stage (slow corner, the mean of each branch's registers):

========================================  ===========  ===========
Branch of ``clk_core``                    release 1.1  run 44
========================================  ===========  ===========
render gate, 1,910 registers              3.366        2.888
descriptor gate, 1,424 registers          3.428        2.959
ungated, 2,273 registers                  3.524        3.050
========================================  ===========  ===========

The render branch leads the ungated registers by 0.162 ns (release 1.1: 0.158 ns), so the ECO stage's
sg13g2_buf_1 at its root applies to the new tree as it did to release 1.1's. The plan's derate figure was
optimistic: the tree reached 2.97 ns, not 2.5 ns, so the read path's clock derate stays at about 0.3 ns.

Run 45
------

Run 45 is the committed flow (commit 2367a75) in the working folder. Its tree stage is the same file as run
44's, although run 44 ran at 4 threads and run 45 at 8. Global routing, at the flow's pinned 7 threads, left no
overflow. Figures at the global-route stage, after its repair, against release 1.1's (run 39):

======================================  ===========  ===========
Figure at global route                  release 1.1  run 45
======================================  ===========  ===========
total power, estimate (mW)              59.19        39.26
clock network, estimate (mW)            33.59        14.69
sequential, estimate (mW)               18.35        18.15
setup WNS / TNS, slow (ns)              -0.034/-0.2  -0.239/-1.5
failing setup endpoints                 15           22
hold WNS, fast (ns)                     +0.014       +0.049
``clk_core`` mean / spread, slow (ns)   3.385/0.639  2.828/0.617
``clk_axi`` mean / spread, slow (ns)    3.529/0.254  2.897/0.265
``clk_wr`` mean / spread, slow (ns)     1.008/0.138  0.915/0.042
cell area (um2)                         1,542,953    1,435,709
======================================  ===========  ===========

The setup miss before routing is 0.2 ns larger than release 1.1's, which its ECO stage closed on extracted
routes (+0.104 ns at sign-off). Detailed routing was started on these figures.

Detailed routing and the ECO stage, run 45 continued
----------------------------------------------------

Detailed routing of run 45 took 3,920 s at 7 threads and ended with no DRC marker and no antenna violation.
On the route stage's own extraction setup was +0.280 ns and hold -0.008 ns at one endpoint.

The ECO stage delays the render branch at its root, as in release 1.1. With one sg13g2_buf_1 there, the
``clk_core`` arrivals still spread over 0.652 ns on the extracted routes, above the 0.60 ns skew target: the
render branch reached its registers 0.31 ns before the ungated ones. The stage now puts two sg13g2_buf_1 in
series at that root (commit 36e3f14). With them it added 30 cells, resized 6 and left no routing marker. On
its own extraction:

======================================  ===========  ===========
Figure after routing                    route stage  ECO stage
======================================  ===========  ===========
setup WNS, slow (ns)                    +0.280       +0.154
hold WNS, fast (ns)                     -0.008       +0.023
======================================  ===========  ===========

``make check-clocks`` on the ECO stage's database (slow corner, extracted): ``clk_core`` arrivals 2.442 to
2.925 ns (mean 2.706, skew 0.483), ``clk_axi`` 2.564 to 2.847 ns (mean 2.652, skew 0.284), ``clk_wr`` 0.779 to
0.818 ns (mean 0.801, skew 0.040), the SRAM clock pins 1.553 to 2.138 ns, and a utilization of 0.623, which
passes every own clock target.

Rebuild of releases 1.1 and 1.2, run 46
---------------------------------------

Run 46 is ``make eco-metal THREADS=8`` in a clean clone of commit 2367a75 with an empty build folder, beside
run 45, from 07:19 to 10:57. It rebuilt both released layouts from the committed files:

==============================  ======================  ======================
Result                          SHA-256, run 46         released
==============================  ======================  ======================
release 1.1 final database      ac094507653be669...     ac094507...
release 1.2 GDS                 a11633aff9d1ce1f...     a11633af...
==============================  ======================  ======================

Stage times: synthesis 85 s, floorplan 21 s, placement 1,470 s, tree 972 s, global route 2,065 s, detailed
route 3,983 s, ECO 1,846 s, and the antenna probe of release 1.1's GDS 2,134 s. The probe read "10 markers in
10 report items", all on the gate of ``fanout15011`` at a cumulative ratio of 200.44, where run 42's record
quotes an ECO line with 2 markers on the same gate, while run 42's excerpts read 10 as here. The ECO stage
found the same single net and its GDS has release 1.2's SHA-256.

Release run on a replaced machine, run 47
-----------------------------------------

Run 47 is ``make signoff SIGNOFF_FLAGS=--release THREADS=8`` in a clean clone whose build folder began empty,
started at commit 73c5330. The clone was moved on to commit 36e3f14 while its route stage ran, which changed
only the ECO stage's script (the second sg13g2_buf_1); the ECO stage ran after that. Its placement, tree and
route databases were the same files as run 45's, and its final database (SHA-256 8411b067cffb5572...) and GDS
(dc14707813f27931...) the same as the working folder's.

It gave "SIGNOFF FAIL rescaler_low_power (not signed off): 30 passed; failed: record; not applicable: rebuilt,
levels, faults". Every check but ``record`` passed, among them frozen (5 of 5 items), slack (30 of 30) and
power (5 of 5): 39.085 mW on the workload, setup slack +0.154 ns, hold slack +0.023 ns, cell area
1.4366e6 um2 and wire length 5.4348e6 um. The own checks (scan shift, clock report, reset X, TopMetal2 and
feed points) passed, each with its bad input failing. Of the power, 30.318 mW is internal, 8.743 mW switching
and 0.024 mW leakage; the workload is 945,437.816 ns, as in release 1.2.

``record`` failed because the project's figures file had no rows for the new configuration: a record run
writes them. The machine of run 47 was replaced before that record run, and its build folder was lost with
it, so the sign-off was run again from an empty build folder (run 48).

Clean sign-off and release 1.3, run 48
--------------------------------------

Run 48 is the low-power configuration's sign-off on a replacement machine, in a clean clone of commit e69b258
whose build folder began empty. ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` built every stage from
synthesis, from 14:25 to 17:16: synthesis 44 s, floorplan 12 s, placement 965 s, tree 623 s, global route
1,503 s, detailed route 3,006 s, its extraction 148 s, ECO 1,273 s, the ECO's extraction 126 s, final 16 s and
the GDS 21 s. The tree, global-route and ECO stages printed run 45's figures, and the final database
(SHA-256 8411b067cffb5572...) and GDS (dc14707813f27931...) are run 47's files. That run's sign-off gave
"SIGNOFF PASS rescaler_low_power: 30 passed; not applicable: rebuilt, levels, faults, record" and wrote the
configuration's 15 rows of ``runs/signoff.csv``, which the clone committed as cff0117. The commit changes only
the run records, so at cff0117 make rebuilt nothing, and ``make signoff SIGNOFF_FLAGS=--release THREADS=6`` in
the same clone judged the same build folder with the release bars.

Release 1.2 (run 42) against release 1.3 (run 48), sign-off figures on extracted parasitics; power on the
workload at the typical corner, and the clock figures from the own clock report at the slow corner:

==========================================  ======================  ======================
Figure                                      release 1.2, run 42     release 1.3, run 48
==========================================  ======================  ======================
total power (mW)                            59.335                  39.085
internal / switching / leakage (mW)         47.153/12.154/0.028     30.318/8.743/0.024
clock network (mW)                          35.536                  15.508
sequential (mW)                             18.328                  18.141
combinational / macros (mW)                 2.743/2.728             2.708/2.728
workload (ns)                               945,437.816             945,437.816
``clk_core`` registers, earliest/latest     3.006/3.482             2.442/2.925
``clk_core`` skew (ns)                      0.476                   0.483
``clk_axi`` / ``clk_wr`` skew (ns)          0.248/0.133             0.284/0.040
func setup WNS, slow/typical/fast (ns)      +0.104/+1.771/+2.675    +0.154/+1.875/+2.791
func hold WNS, slow/typical/fast (ns)       +0.155/+0.091/+0.029    +0.104/+0.044/+0.023
shift setup WNS, slow/typical/fast (ns)     +5.576/+6.508/+7.044    +5.527/+6.479/+7.029
shift hold WNS, slow/typical/fast (ns)      +0.155/+0.091/+0.029    +0.104/+0.044/+0.023
clock-pin slew, worst at typical (ps)       67.4                    70.5
static drop, VDD/VSS (mV)                   1.74/1.68               1.09/0.98
cell area (um2)                             1.546e6                 1.4366e6
wire length (um)                            5.4897e6                5.4348e6
utilization with the macros                 64.8%                   62.3%
==========================================  ======================  ======================

The clock network draws 20.0 mW less, a little more than the plan's 17 mW estimate for the tree levers,
and everything else is within 0.2 mW of release 1.2. The mean ``clk_core`` register arrival at the slow corner
is 2.706 ns (sign-off's figure; 1.693 ns at typical and 1.130 ns at fast), and so the paths between
distant registers take less of the clock derate: setup at the slow corner gained 0.05 ns. Hold at the fast
corner lost 6 ps and remains positive. The goal of at most 52.0 mW is met with 12.9 mW to spare.

The release-bar run gave "SIGNOFF PASS rescaler_low_power: 31 passed; not applicable: rebuilt, levels,
faults", with ``record`` passing 17 of 17 items and the goals 4 of 4 (``power_mw`` 39.085 against at most 52),
and every own check passed on the layout and failed on its bad input: feed points, reset X, TopMetal2, scan
shift and the clock report. Its output is excerpted in ``runs/r23_excerpts.txt``.

``make probe-antenna`` on run 48's GDS, in the working folder on a copy of run 48's build folder, read "0
markers in 0 report items" in 26 minutes on one core. ``make views`` there wrote the hand-off views of release
1.3 and passed its own checks (254 signal pins; 470 port slacks within 0.02 ns at each corner) and their bad
inputs. The kit's extra DRC rules were started on the same GDS at 16:38 on one core
(``signoff/rescaler_low_power_extra_rules.toml``, about 6 h); their result is given in the Releases record.

Run 49 is ``make eco-metal THREADS=8`` and then ``make views RELEASE_VARIANT=eco THREADS=4`` in the working
folder at cff0117, from a copy of run 48's synthesis, floorplan and placement files (the same stage inputs as
release 1.1's). It rebuilt release 1.1's final database with SHA-256 ac094507..., release 1.2's GDS with
a11633af..., and release 1.2's LEF with the SHA-256 of its manifest (4a820966...). The probe of release 1.1's
GDS again read "10 markers in 10 report items" on ``fanout15011``. Release 1.3's LEF (``make views`` above)
equals release 1.2's once the lines with antenna figures are taken out of both (``grep -v ANTENNA`` and
``diff``): no pin, shape, layer or obstruction differs. 243 lines of antenna figures differ.

