Releases
========

The rescaler has had five releases of the same outline, pins and supply straps. Releases 1.0 and 1.1 are
layouts of the full flow, judged by ``signoff/rescaler.toml``. Release 1.2 is a metal-only ECO on release 1.1's
routed database, judged by its own configuration, ``signoff/rescaler_eco.toml``. Release 1.3 is the low-power
layout: release 1.1's placement with a smaller clock tree and everything after it, judged by
``signoff/rescaler_low_power.toml``. Release 2.0 is the 125 MHz grade, a layout of its own from release 1.1's
floorplan, judged by ``signoff/rescaler_125.toml``. No release is signed off. Releases 1.1, 1.2, 1.3 and 2.0
passed sign-off and every own check that their runs made, but they are not signed off, because each starts from
release 1.1's floorplan, whose starting utilization is 54.7% against the specification's 52% (run 58, a listed
miss; the check was not among those that their runs made). Release 1.0 failed sign-off. Run numbers are those of
the run table.

=============================================  ======================  ======================  ======================  ======================  ========================
Figure                                         Release 1.0             Release 1.1             Release 1.2             Release 1.3             Release 2.0 (125 MHz)
=============================================  ======================  ======================  ======================  ======================  ========================
Tag                                            none                    ``v1.1``                ``v1.2``                ``v1.3``                ``v2.0``
Layout (run, commit)                           run 35, 8e87ea1         run 41, 802c8b0         run 42, be38b1b         run 48, e69b258         run 55, 5062501
Commit judged by the release-bar run (jobs)    84e4639, 7              b09f45f, 4              be38b1b, 8              cff0117, 6              5f503fd, 6
Commit that landed the release                 --                      b20ed15                 0bfa6b1                 bb2e252 (c)             (d)
Sign-off verdict                               SIGNOFF FAIL            SIGNOFF PASS            SIGNOFF PASS            SIGNOFF PASS            SIGNOFF PASS
``clk_core`` setup, slow, extracted            -1.167 ns               +0.104 ns               +0.104 ns               +0.154 ns               +0.004 ns at 8.0 ns
``clk_core`` skew, own clock report            0.652 ns                0.476 ns                0.476 ns                0.483 ns                0.360 ns
Power on the workload                          59.8 mW                 59.3 mW                 59.3 mW                 39.1 mW                 37.4 mW at 125 MHz
Mutants, all draw                              26 of 30                26 or 25 of 30 (a)      30 of 30                30 of 30                29 of 30
Antenna probe, stricter deck                   not run                 one gate at 200.44      no marker               no marker               no marker
Extra DRC rules                                no result               0 markers               0 markers               0 markers (b)            not finished (e)
=============================================  ======================  ======================  ======================  ======================  ========================

(a) 26 of 30 in the runs in which the tool proved mutant 3 equivalent, 25 of 30 in the others.
(b) started on release 1.3's GDS three times on one core (16:38 and 21:49 on 28 December, 02:11 on 29 December);
    the first two ended with their sessions, the third passed; see Release 1.3.
(c) 1b34bf6, the next commit, adds release 1.3's integration notes to it.
(d) the commit that lands release 2.0's records, tagged ``v2.0``; see Release 2.0.
(e) started on release 2.0's GDS at 05:24 on 29 December, on one core; see Release 2.0.

A clone need not carry the tags, so each release is named here by its commits as well: the commit whose files
its release-bar run judged, and the commit that landed the release's records.

Release 2.0
-----------

Release 2.0 (tag ``v2.0``) is the 125 MHz grade of the same block for the same four slots: ``clk_core`` at 8.0
ns and ``clk_axi`` at 16.0 ns, with the locked limits of ``signoff/rescaler_125.limits.toml``; release 1.3 stays
the 115 MHz hand-off. It keeps release 1.1's RTL, logic, floorplan, outline, pins, pin order, supply straps,
feed points and port budgets, and has a placement, scan stitching, clock tree and routing of its own
(``flow/rescaler_125``, build folder ``build/rescaler_125``, 8 threads pinned). No RTL stage was needed, so the
cycle counts at the ports are release 1.3's. The analysis, the plan, its review (rows 38 to 51 of the design
review), the four attempts and the before-and-after tables are in the run record The 125 MHz grade.

Its configuration, ``signoff/rescaler_125.toml``, includes the grade's locked limits and the feed points, keeps
ports, pins, pin order and outline against release 1.1's floorplan database (``[frozen]``; logic cannot be kept
against that database, which precedes scan stitching, and equiv and rtl prove the logic instead), sets
``core_period_ns`` to 8.0 in both modes, and has the power goal of 52.0 mW. It judges release 1.2's bench at the
grade's periods. Run 55, the record run in a clean clone whose build folder began empty, and run 56, the
release-bar run on the same build folder at commit 5f503fd, gave::

    SIGNOFF PASS rescaler_125: 30 passed; not applicable: rebuilt, levels, faults, record   (run 55)

and run 56::

    SIGNOFF PASS rescaler_125: 31 passed; not applicable: rebuilt, levels, faults   (run 56)

each with every own check that it ran passing, each with its bad input. Setup is +0.004 ns at
the slow corner, hold +0.029 ns at the fast corner, ``clk_core`` skew 0.360 ns, and power 37.4 mW on the
workload at 125 MHz. ``make probe-antenna RELEASE_VARIANT=125`` found no marker on its GDS (SHA-256 96092748...),
after the ECO placed an antenna diode beside the one gate that run 54's GDS showed at 200.44. ``make views
RELEASE_VARIANT=125`` rebuilt the views in the same clone; their LEF equals release 1.3's apart from antenna
figures. What changes for the chip is given in Rescaler integration notes, section What changes for the chip
from release 1.3 to release 2.0.

Run 57 rebuilt releases 1.1, 1.2 and 1.3 from an empty build folder after the grade's flow had landed, to the
released SHA-256 sums: release 1.1's final database ac094507..., release 1.2's GDS a11633af..., release 1.3's
final database 8411b067... and GDS dc147078....

The kit's extra DRC rules (``signoff/rescaler_125_extra_rules.toml``) were started on release 2.0's GDS at 05:24
on 29 December, on one core, and had not ended when release 2.0 was tagged.

Release 1.3
-----------

Release 1.3 (tag ``v1.3``) draws 39.1 mW on the workload, against release 1.2's 59.3 mW, for the goal of at
most 52.0 mW. The power report of release 1.2 showed the clock network drawing 35.5 mW, most of it in
sg13g2_buf_16 leaf and branch buffers. Release 1.3 keeps release 1.1's RTL, logic and placement, and builds a
tree of sg13g2_buf_4 leaves and sg13g2_buf_8 branches with fuller clusters and fewer levels, so the clock
network draws 15.5 mW and the mean ``clk_core`` insertion at the slow corner fell from about 3.2 to 2.71 ns.
The analysis, the plan, its review (rows 27 to 37 of the design review) and the runs that decided it are in the
run record Workload power of release 1.2, and the low-power layout. Its flow is ``flow/rescaler_low_power/``,
which starts from a copy of release 1.1's placement in a build folder of its own, so releases 1.1 and 1.2
rebuild unchanged; run 46 rebuilt release 1.1's final database (SHA-256 ac094507...) and release 1.2's GDS
(a11633af...) from an empty build folder.

Its configuration, ``signoff/rescaler_low_power.toml``, includes the locked limits and the feed points, keeps
ports, logic, pins, pin order and outline against release 1.1's placement (``[frozen]``), and has the power
goal. It judges release 1.2's bench, which the lock holds. Run 48 built release 1.3 from an empty build folder
in a clean clone of e69b258; that clone's record run wrote the configuration's rows of ``runs/signoff.csv``,
committed as cff0117 (run records only), and ``make signoff SIGNOFF_FLAGS=--release THREADS=6`` then judged the
same build folder::

    SIGNOFF PASS rescaler_low_power: 31 passed; not applicable: rebuilt, levels, faults

Every own check that the run made passed, each with its bad input. An earlier release run of the same layout (run 47) failed only
on the missing record, on a machine that was then replaced. ``make probe-antenna`` found no marker on release
1.3's GDS (SHA-256 dc147078...), and ``make views`` rebuilt the hand-off views from its database; what changes
for the chip is given in Rescaler integration notes, section What changes for the chip from release 1.2 to
release 1.3.

The kit's extra DRC rules (``signoff/rescaler_low_power_extra_rules.toml``) were started on release 1.3's GDS at
16:38 on 28 December, on one core, and had not ended when release 1.3 was tagged. That run and a second one,
started at 21:49, ended with their sessions. A third was started at 02:11 on 29 December, on release 1.3's GDS
(SHA-256 dc147078..., the sum that run 57 rebuilt), and ended at 08:16, after release 2.0 was tagged, with "PASS
drc 3 of 3 items passed" in 6 h 05 min on one core: no marker under the kit's extra rules. The SRAMs were checked
as black boxes and density was not checked. Releases 1.1
and 1.2 needed 6 h 09 min and 6 h 20 min for the same rules.

Release 1.2
-----------

Release 1.2 (tag ``v1.2``) mends the one gate that a stricter copy of the kit's antenna deck found over the limit in release
1.1. It keeps release 1.1's RTL, scripts and flow, so make rebuilds release 1.1's database first, and it changes
no cell.

The ECO stage (``eco/antenna_jumper.py``, ``make eco-metal``) reads the antenna probe's markers of release 1.1's
GDS and finds the gate and its net by query. It lifts the Via2 that joined the gate to a 177 um Metal3 run onto a
Metal4 jumper on that net alone, which leaves the gate 1.9 um of Metal3 until its driver joins it. The router was
tried first and rejected, because it rerouted 95 other nets, most of them clock-tree nets. The ECO's GDS is
written without dates, so a clean rebuild gives the same SHA-256. The stage is described in the run record
Antenna jumper: the metal-only ECO of release 1.2.

The bench is release 1.1's frozen bench with a patch (``eco/rescaler_tb.patch``), which make applies to a copy.
Models of the SRAM and the clock gate in ``eco/`` carry its checks of each bank's reads and of the render clock,
and each check fails on the mutants that break it. These checks catch the mutants that release 1.1's bench left
to the tool's proof (run record Mutant survivors, section Release 1.2's bench), so the proof of mutant 3 no
longer decides the mutants bar.

``make signoff`` runs the ECO's configuration, which includes the same locked limits as release 1.1's and a
``[frozen]`` table against release 1.1's final database. Run 42 was ``make signoff SIGNOFF_FLAGS=--release`` in
a clean clone beside the locked limits at commit be38b1b, at 8 jobs. Its build folder began with release 1.1's
files (the same stage inputs up to the final database), and make ran the antenna probe of release 1.1's GDS, the
ECO stage and the ECO's GDS. It is both the ``make signoff`` of the ECO's configuration from a clean clone and
release 1.2's release-bar run::

    SIGNOFF PASS rescaler_eco: 31 passed; not applicable: rebuilt, levels, faults

Every own check that the run made passed, each with its bad input. Release 1.2 differs from release 1.1 by one net's wire, and
every timing, power and drop figure of run 42 equals run 41's. The record run of the ECO's configuration, at
commit 54242eb, wrote release 1.2's rows of ``runs/signoff.csv``. ``make probe-antenna`` in run 42's clone found
no marker on release 1.2's GDS. The hand-off views were rebuilt from its database, and how they compare with
release 1.1's is given in Rescaler integration notes, section Hand-off views.

``make eco-metal THREADS=8`` in a clean clone at a4d937f, with an empty build folder, rebuilt release 1.1's final
database byte for byte (SHA-256 ac094507...) and release 1.2's GDS with the SHA-256 of run 42's (a11633af...),
in 2 h 50 min from synthesis. That rebuild ran no sign-off.

The kit's extra DRC rules, which the release bars leave out at this size, found no marker on release 1.2's GDS.
``signoff run signoff/rescaler_eco_extra_rules.toml --only drc -j 1`` started at 23:54 on 2026-12-27, ran 6 h 20
min on one core and ended after release 1.2 was tagged, with "PASS drc 3 of 3 items passed". The maximal deck's
272 rule categories and the main-rule parts have 0 items (run record Extra DRC rules).

Release 1.1
-----------

Release 1.1 (tag ``v1.1``) is run 41's layout. Run 39 (commit 9c0dba6) met every sign-off limit with a setup slack of +0.071
ns, but the own clock report's ``clk_core`` skew was 0.605 ns against 0.60 ns (run record Clock leaves and
channel mouths). Run 41 (commit 802c8b0) delays the render branch of ``clk_core`` at its root with one
sg13g2_buf_1 in the ECO stage, which brought the skew to 0.476 ns and the setup slack to +0.104 ns (run record
Render branch root delay).

The release-bar run of ``signoff/rescaler.toml`` on run 41's layout (commit b09f45f, ``--release``, 4 jobs)
gave::

    SIGNOFF PASS rescaler: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record run at the same commit wrote release 1.1's rows of ``runs/signoff.csv``. That configuration still
runs on release 1.1's database, which make rebuilds unchanged. Its bench reaches the mutants bar only when the
tool's proof of mutant 3 ends in time, which it did in some runs and not in others (run record Mutant survivors).

The stricter copy of the kit's antenna deck found one gate over the limit on release 1.1's GDS, the gate of
``fanout15011`` at a cumulative ratio of 200.44 against 200 (run record Antenna probe of release 1.1). The
kit's extra DRC rules gave "PASS drc 3 of 3 items passed" on the same GDS in 6 h 09 min on one core, with no
marker in the maximal deck's 272 rule categories nor in the main-rule parts (run record Extra DRC rules).

Release 1.0
-----------

Release 1.0 is run 35's layout, ``make signoff`` from a clean clone beside the locked limits, built from an
empty build folder and continued to commit 8e87ea1 (run record Run 35 sign-off). Its release-bar run at 84e4639,
at 7 jobs, passed the record check and gave::

    SIGNOFF FAIL rescaler (not signed off): 28 passed; failed: slack, clocks; not applicable: frozen, rebuilt,
    levels, faults

Setup missed on one of 16,721 endpoints, an SRAM read of bank 7, by 1.167 ns. The clock-pin slew at the typical
corner was 281.22 ps on 23 of 8,051 pins against 150 ps, and the own clock report's ``clk_core`` skew was 0.652
ns (run 23 at commit 40a990f had 0.969 ns). The kit's extra DRC rules were started twice on release 1.0's GDS and
never ended, so no extra-rule result is on record for it.
