Clock leaves and channel mouths
===============================

Run 35 failed sign-off on one setup endpoint and on 23 register clock pins. Both causes were read from its
databases with ``scripts/probe_layout.py`` (crossings, leaves and detours) and OpenROAD sessions on run 35's
``cts.odb`` and ``final.odb``.

Findings on run 35
------------------

**The failing read net runs round bank 7.** Net ``_030269_``, from ``_244512_`` (sg13g2_nand2_2, inside the east
lower channel at 2226.24, 695.52 um) to ``wire12785`` (sg13g2_buf_8 at 2073.12, 680.40 um, west of the channel's
mouth), has 1,922 um of routed wire for a 153 um span. Its route leaves the channel at its east end (x = 2910.7
um), runs down the core edge beside bank 7 and back west along y = 488 um under the macro, and up to the buffer.

**The mouth is full.** Horizontal wires of the routed layout that cross a vertical line in the west mouth of the
east lower channel (y 682.62 to 772.62 um, 214 tracks on each of Metal3 and Metal5):

==========  ======  ======
x (um)      Metal3  Metal5
==========  ======  ======
2090.0      147     182
2094.0      160     186
2099.0      173     181
2108.0      167     172
2120.0      154     168
2150.0      125     172
==========  ======  ======

A TopMetal1 strap pair stands in that mouth (VSS at x 2101.07 to 2105.07 um, VDD at 2111.08 to 2115.06 um), and
at each rail it crossed it had a via stack from Metal1 up, 4 um by 0.44 um on Metal2 to Metal5, which takes two
of every nine horizontal tracks there. Between the two straps the routes used 167 and 172 tracks, the most that
the stacks leave. Of the 346 crossings at x = 2094 um, 113 are nets between two long-wire buffers, 67 carry bank
7's read data from its pin buffers, 48 drive its input pin buffers and 33 run from long-wire buffers to logic;
15 are clock nets. No other mouth has a strap in it.

**The tree builder left leaf buffers outside the channels.** Of 2,240 clock nets whose loads are registers (and
dummy loads), 49 had their driver over 60 um from the centre of their registers, 23 over 150 um. The farthest
stood at y = 478 um, below the lower macros, for registers in the lower channels at y = 716 to 735 um (15 leaf
nets, 247 to 266 um), or at a channel's mouth or end (x = 841, 2091, 2098, 56 or 2875 um) for registers up to
224 um along the channel. Because Metal2 and Metal4 are blocked over the macros and Metal5 runs across them, a
leaf net from below a macro to its channel runs round the macro: ``clknet_leaf_260_clk_core_regs`` (buffer at
2338.56, 476.28 um, three registers at y = 722 to 737 um) had 1,458 um of wire, ``clknet_leaf_262_clk_core_regs``
(buffer in the mouth at 2091.84 um, registers 140 to 170 um east of it) 1,995 um. The leaves were already there
in the tree stage's database, so the tree builder's own placement of the leaf buffers is the cause, not later
legalization: the lower channels' rows were 31 to 36% used at placement.

Fixes
-----

1. The tree stage moves each leaf buffer farther than the cluster diameter (40 um) from the centre of its
   registers to the nearest row site beside that centre, with its dummy load. The level above then drives it over
   the longer wire, as one load of a strong buffer, so the detours that remain are on branch nets. Run 39's tree
   stage moved 268 of 1,835 leaf nets (the farthest 299.9 um away) before legalization; after the stage no leaf
   buffer stands over 40 um from its registers' centre (9 over 30 um).
2. Global routing takes the tenth of the nets with the worst slack first (``-critical_nets_percentage 10``), so
   that timing-critical nets keep the direct tracks through a full mouth.
3. Tried in run 40, not taken: the power grid leaves out the rail via stacks within 40 um of each channel's mouth, which frees the
   two tracks in nine that they took at the strap pair in the east lower channel's mouth. The floorplan stage
   removed 288 rail vias, each level of a stack counted once (``channel mouths: 4 mouths, 288 rail vias
   removed``). The channel's rails
   are fed by the straps every 99 um along it and in the spine.

Run 39
------

Fixes 1 and 2 on run 35's placement (the same file), from commit 9c0dba6, at 8 threads.

===========================================  ==============  ==============
Figure                                       run 35          run 39
===========================================  ==============  ==============
tree stage: setup WNS / TNS (ns)             -0.237 / -0.4   -0.231 / -0.5
tree stage: clk_core register spread (ns)    0.440           0.420
global route: setup WNS / TNS (ns)           -1.037 / -3.3   -0.034 / -0.2
global route: failing setup endpoints        34              15
global route: hold WNS (ns)                  -0.354          +0.014
global route: clock nets over twice box      20              5
global route: clk_core register spread (ns)  1.058           0.639
global route: overflow                       0               0
cell area after global route (um2)           1,546,818       1,542,953
===========================================  ==============  ==============

Route stage: 0 markers after detailed routing and its antenna round (3,339 s). The extraction of the routed
database as sign-off extracts it gave setup +0.149 ns (run 35: -1.177 ns on 1 endpoint) and hold -0.011 ns on 2
endpoints at the fast corner (run 35: -0.011 ns on 10), before the ECO stage. Read with the layout probe from
run 39's ``route.odb``: 65 nets are routed over twice their box and 100 um, 5 of them clock nets (run 35's final
database: 90), and 164 Metal3 and 175 Metal5 wires cross the east lower channel's west mouth at x = 2094 um
(run 35: 160 and 186).

The five clock detours left at global route are branch and macro-clock nets, none of them a leaf:
``delaynet_4_clk_core`` (1,593 um for a 654 um box), ``delaynet_5_clk_core``, ``clknet_7_71_0_render_clk``,
``clknet_7_87_0_clk_core_regs`` and ``clknet_7_14_0_clk_core_regs``.

Global routing with critical nets first took 2 min 8 s before the repair and 2 min 46 s after it (3 min 52 s for
the first in run 35); the whole stage took 1,864 s (1,930 s in run 35).

Run 40
------

Fixes 1 to 3, from the floorplan on (commit 6bc6d58 on a branch), at 5 threads. Its placement and tree stages
gave the same timing and clock reports as run 39's, so the two differ only in the grid at the mouths.

===========================================  ==============  ==============
Figure at global route                       run 39          run 40
===========================================  ==============  ==============
setup WNS / TNS (ns)                         -0.034 / -0.2   -0.216 / -1.8
failing setup endpoints                      15              23
hold WNS (ns)                                +0.014          +0.050
clock nets over twice box                    5               3
clk_core register spread (ns)                0.639           0.637
Metal3 resources after derating              777,551         777,627
===========================================  ==============  ==============

Removing the stacks added 234 Metal2, 76 Metal3 and 522 Metal4 global-route resources in all, and the estimates moved within
their usual noise. Since run 39 met setup on the extracted routes without it, fix 3 is not in the flow, and run
40 was not routed.

Run 39 sign-off
---------------

After the route stage, the ECO stage added 164 cells (hold and repair buffers) and resized one, routed them with
0 markers, and its extraction gave setup +0.071 ns and hold +0.029 ns. ``make signoff`` then ran three times on
the same layout in run 39's clone, each with its own verdict:

1. At 9c0dba6, 8 jobs, while the views were built beside it::

       SIGNOFF FAIL rescaler (not signed off): 26 passed; failed: mutants, slack, clocks; not applicable: frozen,
       rebuilt, levels, faults, record

   Slack and clocks failed only on their pending rows, which no longer had anything to cover
   ("nothing fails under the pending row ...: remove the row"); the rows are removed. The mutants check caught 25
   of 30 in the all draw: mutant 3's equivalence proof did not end within the tool's CPU-time limit.
2. At ad28a28, with ``--record``, 4 jobs, while the kit's extra rules ran on two GDS files beside it::

       SIGNOFF FAIL rescaler (not signed off): 28 passed; failed: mutants; not applicable: frozen, rebuilt,
       levels, faults, record

   Every check but mutants passed, slack (30 of 30 items) and clocks (22 of 22) among them. Mutant 3's proof ran
   out of time again, at four jobs, which had not happened in the three earlier runs at four jobs
   (``runs/r12_mutant_survivors.rst``). ``runs/signoff.csv`` is this run's record. Its own checks were stopped
   when the release-bar run began, since that run empties the folder whose parasitics they read.
3. At e64821f (the commit of the record), with ``--release``, 4 jobs, with nothing else running but the
   extra rules on run 35's GDS::

       SIGNOFF FAIL rescaler (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt,
       levels, faults

   The record check passed (17 of 17 figures), and mutant 3's proof ran out of time a third time (25 of 30).
   Worst slack by mode and corner (slow, typical, fast): func setup +0.071, +1.799, +2.692 ns and hold +0.155,
   +0.091, +0.029 ns; shift setup +5.576, +6.508, +7.044 ns and hold +0.155, +0.091, +0.029 ns. IR drop 1.74 mV
   (0.145%) on VDD and 1.68 mV (0.140%) on VSS. Its own checks had not ended when this record was written.

Own checks of the first run (all with their bad inputs): feed points, reset X, TopMetal2 and scan shift pass;
the clock report fails by 5 ps::

    clock      registers      min      max     mean    macros      min      max     mean     skew
    clk_core        5607    2.877    3.482    3.166         8    2.011    2.766    2.440    0.605
    clk_axi         1206    3.180    3.428    3.255         0        -        -        -    0.248
    clk_wr          1238    0.815    0.948    0.934         0        -        -        -    0.133

    utilization 0.648: standard cells 1546110 um2, macros 1200819 um2, core 4235971 um2
    fail: clk_core skew 0.605 ns is over the limit of 0.60 ns

Read from the slow corner's extracted SPEF of that run: the 25 earliest ``clk_core`` registers are render-branch
registers behind the render clock gate (2.877 to 2.916 ns); the 26 latest are on leaves in the lower channels that
the tree stage moved beside their registers (``clknet_leaf_124``, ``126`` and ``255`` to ``260``, 3.449 to 3.482
ns), whose input nets now run round the macros. The latest arrival came down by 59 ps from run 35 and the earliest
by 12 ps. A fix would lead the channel leaves or delay the render branch at its root; neither was tried, and the
skew stays open after its third attempt (runs 23, 35 and 39).

The kit's extra rules were started on run 39's GDS (``--only drc`` with its own output folder) beside the first
two runs, and stopped after 1 h 58 min: at the 5 h 18 min that they took on run 23's GDS, they could not have
ended within the session. They have not run on run 39's GDS.
