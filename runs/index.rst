Runs
====

One row per run that decided something. Slack is at the slow corner (1.08 V, 125 C, 5% derate) for ``clk_core``,
hold at the fast corner, on placement parasitics up to the clock tree, on global routes at the global route, and
on extracted parasitics at sign-off; area is the standard-cell area without the macros. Global-route overflow
and DRC counts are given once the stage is reached. Run 19 is the layout of the route stage (flow of commit
a4894b9) judged with the sign-off configuration of commit d1f35f9.

===  ===========  =========  ===========  ========  ============  ============  ========  ====  ============  =================================
Run  Commit       Stage      WNS (ns)     TNS (ns)  Hold (ns)     Overflow      DRC       SPAN  Cells (mm2)   Record
===  ===========  =========  ===========  ========  ============  ============  ========  ====  ============  =================================
1    46a78f7      synthesis  --           --        --            --            --        3     1.074         First synthesis and SPAN
2    d9abc63      synthesis  --           --        --            --            --        2     1.026         First synthesis and SPAN
3    46a78f7      placement  -5.552       -9559.2   +0.030        --            --        3     --            First placements
4    d9abc63      placement  -5.552       -3694.3   +0.030        7,224 (a)     --        2     --            First placements
5    395bc49      placement  -4.317       -3352.2   +0.029        --            --        2     1.201         First placements
6    f93ec8c      placement  -3.622       -2887.1   +0.029        --            --        2     1.203         Full setup repair
7    2c0a238      placement  -3.039       -2131.9   +0.029        --            --        2     1.237         Full setup repair
8    0db07c1      cts        -1.389       -455.0    +0.027        --            --        2     1.429         First clock tree
9    03b613f      placement  -2.296       -2.8      +0.029        --            --        2     1.254         Second RTL round
10   03b613f      cts        -1.555       -47.1     -0.070        --            --        2     --            Second RTL round
11   121132a      placement  -0.120       -0.3      +0.029        1,366 (b)     --        2     1.253         Rebuffer chains
12   121132a      cts        -1.555       -45.5     -0.070        --            --        2     --            Related clock trees
13   1fa3616      cts        -0.290       -0.6      +0.028        --            --        2     --            Related clock trees
14   1fa3616      placement  -0.006       -0.02     +0.030        --            --        2     1.252         Channel density
15   1fa3616      cts        -0.163       -0.4      +0.027        --            --        2     --            Channel density
16   1fa3616      global rt  --           --        --            120           --        2     --            Global route
17   1fa3616      global rt  --           --        --            66            --        2     --            Global route
18   a4894b9      global rt  -0.061       -0.6      -0.001        0             --        2     1.428         Global route
19   d1f35f9      sign-off   -0.457       -8.5      -0.110        0             0         2     1.428         First sign-off run
20   d1f35f9      eco        --           --        --            --            --        2     --            ECO attempts
21   a35d265      placement  -0.393       -1.0      +0.050        --            --        2     --            Estimates that follow sign-off
21   a35d265      cts        -0.008       -0.01     +0.050        --            --        2     --            Estimates that follow sign-off
22   40a990f      global rt  -0.413       -4.6      +0.046        0             --        2     --            Estimates that follow sign-off
22   40a990f      sign-off   -0.275       -0.9      -0.041        0             0         2     1.529         Estimates that follow sign-off
23   40a990f      sign-off   -0.275       -0.9      -0.041        0             0         2     1.529         Estimates that follow sign-off
24   25b796b      eco        -0.538       -3.8      +0.031        --            0         2     --            ECO stage on extracted parasitics
29   af6c96a      eco        -0.197       -0.4      +0.031        --            0         2     --            ECO stage on extracted parasitics
30   b26362b      placement  -0.393       -1.0      +0.050        --            --        2     1.377         Layout findings
30   b26362b      cts        -0.446       -1.2      +0.050        --            --        2     1.559         Layout findings
30   b26362b      global rt  --           --        --            11,198        --        2     --            Layout findings
32   2fe9767      global rt  --           --        --            0 (c)         --        2     --            Layout findings
31   2fe9767      placement  -0.393       -1.0      +0.050        --            --        2     1.349         Layout findings
31   2fe9767      cts        -0.237       -0.4      +0.050        --            --        2     1.533         Layout findings
31   e7519e0      global rt  --           --        --            16            --        2     --            Layout findings
33   18dbc3c      sign-off   -0.197       -0.5      pass (d)      --            --        2     --            Layout findings
34   3665c13      sign-off   -0.197       -0.5      pass          --            0         2     --            Layout findings
35   d9df3a9      cts        -0.237       -0.4      +0.050        --            --        2     1.533         Global-route repair stall
36   d9df3a9      global rt  -1.344       -141.2    -0.458        16            --        2     --            Global-route repair stall
37   d9df3a9 (e)  global rt  -1.456       -153.5    -0.399        0             --        2     --            Global-route repair stall
38   d9df3a9 (e)  global rt  -1.325       -156.8    -0.101        0             --        2     --            Global-route repair stall
35   8e87ea1      global rt  -1.037       -3.3      -0.354        0             --        2     1.547         Run 35 sign-off
35   8e87ea1      eco        -1.167       -1.2      +0.023        --            0         2     --            Run 35 sign-off
35   8e87ea1      sign-off   -1.167       -1.2      +0.023        0             0         2     1.549         Run 35 sign-off
39   9c0dba6      cts        -0.231       -0.5      +0.050        --            --        2     1.530         Clock leaves and channel mouths
39   9c0dba6      global rt  -0.034       -0.2      +0.014        0             --        2     1.543         Clock leaves and channel mouths
40   6bc6d58 (f)  global rt  -0.216       -1.8      +0.050        0             --        2     --            Clock leaves and channel mouths
39   9c0dba6      eco        +0.071       0.0       +0.029        --            0         2     --            Clock leaves and channel mouths
39   9c0dba6      sign-off   +0.071       0.0       +0.029        --            0         2     1.546         Clock leaves and channel mouths
41   802c8b0      eco        +0.104       0.0       +0.029        --            0         2     --            Render branch root delay
41   802c8b0      sign-off   +0.104       0.0       +0.029        --            0         2     1.546         Render branch root delay
42   be38b1b      sign-off   +0.104       0.0       +0.029        --            0         2     1.546         Antenna jumper
43   (g)          cts        -0.531       -1.8      +0.050        --            --        2     --            Low-power layout
44   (g)          cts        -0.139       -0.3      +0.050        --            --        2     --            Low-power layout
45   2367a75      cts        -0.139       -0.3      +0.050        --            --        2     --            Low-power layout
45   2367a75      global rt  -0.239       -1.5      +0.049        0             --        2     1.436         Low-power layout
45   2367a75      route      +0.280       0.0       -0.008        --            0         2     --            Low-power layout
45   36e3f14      eco        +0.154       0.0       +0.023        --            0         2     --            Low-power layout
46   2367a75      rebuild    --           --        --            --            --        2     --            Low-power layout
47   36e3f14 (h)  sign-off   +0.154       0.0       +0.023        --            0         2     1.437         Low-power layout
48   cff0117      sign-off   +0.154       0.0       +0.023        --            0         2     1.437         Low-power layout
49   cff0117      rebuild    --           --        --            --            --        2     --            Low-power layout
50   (i)          analysis   -0.542       -21.6     +0.024        --            --        2     --            The 125 MHz grade
51   61ef761      placement  -0.449       -20.2     +0.050        --            --        2     1.283         The 125 MHz grade
51   61ef761      cts        -0.333       -0.4      +0.050        --            --        2     1.350         The 125 MHz grade
51   61ef761      global rt  -0.308       -1.3      +0.047        0             --        2     1.358         The 125 MHz grade
52   61ef761      sign-off   +0.021       0.0       +0.020        --            0         2     1.362         The 125 MHz grade
53   (j)          eco        -0.046       -0.05     +0.012        --            0         2     --            The 125 MHz grade
54   2bb2a3e      sign-off   +0.004       0.0       +0.029        --            0         2     1.360         The 125 MHz grade
55   5062501 (k)  sign-off   +0.004       0.0       +0.029        --            0         2     1.360         The 125 MHz grade
56   5f503fd      sign-off   +0.004       0.0       +0.029        --            0         2     1.360         The 125 MHz grade
57   5062501 (k)  rebuild    --           --        --            --            --        2     --            The 125 MHz grade
58   d82004b      floorplan  --           --        --            --            --        2     1.116         Starting utilization
===  ===========  =========  ===========  ========  ============  ============  ========  ====  ============  =================================

(a) trial global route of the placed database, ``make congestion``.
(b) trial global route of the placed database (``make congestion``), which led to the keep-outs of run 14.
(c) first global route of run 22's tree with clock nets on Metal4 and Metal5, without the repair that follows it.
(d) on run 29's ECO database, in which 22 new nets had no wire (see the record).
(e) with Metal3's global-route adjustment at 0.20 (run 37) and 0.10 (run 38); the flow took 0.20 at d06ca30.
(f) a branch commit, not on main: the grid change at the channel mouths, which the flow did not take.
(g) tree settings tried in the working folder before commit 2367a75, which took run 44's.
(h) begun at 73c5330; the clone was moved on to 36e3f14 while its route stage ran (see the record).
(i) release 1.3's final database (run 48) timed at the 125 MHz grade's clocks, with run 48's sign-off parasitics.
(j) the ECO stage alone in the working folder, with the files of 2bb2a3e's parent and its own ECO settings.
(k) begun at 2bb2a3e in a clean clone with an empty build folder, and moved to 5062501 before the stages that it changes.

Run 22 is the working build folder's layout and ``make signoff``; run 23 is ``make signoff`` from a clean
checkout of the same commit, whose stage logs, DEF and netlist match run 22's.

From run 21 the flow estimates each corner with sign-off's capacitance scale (1.12 at slow, 0.88 at fast) and
clock wires as Metal4, so its slack is not comparable with the rows above it.

Run 35 is the release run from a clean clone; its tree is the same file as run 31's. Runs 36 to 38 are the
global-route stage on that tree, before its repair, at 4 and 3 threads.

Runs 24 to 29 are the ECO stage on run 23's routed database at 4 threads, with slack from the extraction of the
stage's own database as sign-off extracts it. Runs 25 to 28 gave no database and have no row.

Run 39 is ``make signoff`` in a clean clone beside the locked limits, at 8 threads, whose build folder began with
run 35's synthesis, floorplan and placement files (their stage inputs are the same at 9c0dba6, so make kept them)
and built every stage from the clock tree on. Run 40 is a clean clone of a branch, from the floorplan on, at 5
threads.

Run 41 is ``make signoff`` in a clean clone of 802c8b0 beside the locked limits, at 8 threads, whose build
folder began with run 39's files; make rebuilt the route stage's extraction, the ECO stage (which now delays the
render branch at its root) and what follows. It is the first run whose sign-off gave SIGNOFF PASS. Its record run and its release-bar run (release 1.1) ran on the same layout at b09f45f
(``runs/r20_render_root_delay.rst``).

The antenna probe of release 1.1's GDS, with a stricter copy of the kit's antenna deck, is recorded in
``runs/r21_antenna_probe.rst``.

Run 42 is release 1.2: the metal-only ECO on release 1.1's final database, judged by ``make signoff
SIGNOFF_FLAGS=--release`` with the ECO's own configuration in a clean clone beside the locked limits, at 8 jobs.
Its build folder began with release 1.1's files, and make ran the antenna probe of release 1.1's GDS, the ECO
stage and the ECO's GDS (``runs/r22_antenna_jumper.rst``).

Runs 43 to 45 are the low-power layout, each from release 1.1's placement (``runs/r23_power_analysis.rst``). Run
43 is the tree stage with the smaller buffers alone, at 8 threads, and run 44 with fuller clusters and fewer
levels as well, at 4 threads. Run 45 is the committed flow in the working folder, whose tree stage (8 threads)
is the same file as run 44's, and whose later stages run at the flow's pinned 7 threads.

Run 45's route row is the route stage's own extraction, and its ECO row the ECO stage's, with two
sg13g2_buf_1 at the render branch's root. Run 46 is ``make eco-metal THREADS=8`` in a clean clone of 2367a75
with an empty build folder, which rebuilt release 1.1's final database and release 1.2's GDS to their SHA-256
sums. Run 47 is the first release run of the low-power configuration, which failed only on the missing figures
record, on a machine that was then replaced. Run 48 is the low-power configuration's record run, from an empty
build folder in a clean clone of e69b258, and its release-bar run on the same build folder at cff0117
(release 1.3). Run 49 rebuilt releases 1.1 and 1.2 and release 1.2's views in the working folder, for the
comparison of the two releases' LEF. Runs 45 to 49 record the power analysis and the low-power layout
(``runs/r23_power_analysis.rst``).

Runs 50 and later are the 125 MHz grade (``runs/r24_grade_analysis.rst``), with ``clk_core`` at 8.0 ns in
every row. Run 50 times release 1.3's final database at the grade's clocks. Run 51 is the grade's flow in the
working folder at its pinned 8 threads. Run 52 is the record run of a clean clone, runs 53 and 54 the ECO stage in the working
folder (run 54 with sign-off's parasitics, slack and corners checks alone), runs 55 and 56 the record and
release runs of release 2.0 in a clean clone, and run 57 the rebuild of releases 1.1 to 1.3.

Run 58 is ``make check-start-utilization`` in a clean clone of d82004b with an empty build folder: synthesis, the
floorplan stage and the starting utilization of the netlist that is placed, 54.68% against 52%
(``runs/r25_start_utilization.rst``). Its area is the floorplan database's standard cells after scan replacement.
