Antenna jumper: the metal-only ECO of release 1.2
=================================================

The antenna probe of release 1.1's GDS found one gate over the kit's cumulative ratio of 200 while Metal3 is
etched (``runs/r21_antenna_probe.rst``). The net is ``net15013``. The repair buffer ``wire15015``
(sg13g2_buf_8) drives ``fanout15011/A`` (sg13g2_buf_1) and ``_194460_/B`` (sg13g2_nand2_2). At
``fanout15011`` the router went up to Metal3 twice: once west to a Metal4 wire that comes from the driver, and
once, through a Metal2 segment and a Via2 at (1773.60, 230.58), east along a 177 um Metal3 run that reaches
Metal4 only at its far end. Until Metal4 is etched, the gate therefore carries that run and nothing joins it
to the driver's diffusion. OpenROAD's own antenna check reads 199.72 on Metal3 for this pin and passes it.

Fix
---

``eco/antenna_jumper.py`` is the ECO stage (``make eco-metal``, part of ``make signoff``). It starts from
release 1.1's final database as make rebuilds it, changes no cell, and finds its work by query:

1. ``make`` runs the antenna probe on release 1.1's GDS, and the stage reads the markers' gate shapes
   from it. Each marker lies in one cell, and the cell's input pin nearest the marker names the net.
2. The net's routing is read from release 1.1's DEF, which the final stage writes from the same database.
   For each Via2 that joins the gate to a Metal3 run, the stage works out how much Metal3 the gate still
   reaches through Metal1 to Metal3 without that via. It lifts the via whose removal leaves the least, here
   the one at (1773.60, 230.58).
3. A Via3 takes the run up to Metal4 at that point. A 2.1 um Metal4 wire then comes down to the gate's own
   Metal3 stub, and a second Via3 lands on it at (1773.60, 228.48). The Metal2 segment stays in place,
   ending below the run without a via.
4. The net's wire is written again with the jumper, and every other net is left as it is. The stage fails if
   any other wire changed, if a net has lost its wire, or if a marker does not fall on exactly one cell.

The GDS is streamed as release 1.1 streams it and then written again without dates, so its SHA-256 follows
the layout alone (``eco/gds_without_dates.py``).

Stage output (``build/rescaler_eco/eco.out``)::

    eco: fanout15011/A on net15013, 2 markers, cumulative ratio 200.44; driver wire15015 (sg13g2_buf_8); loads fanout15011/A, _194460_/B
    eco: net15013 wire before: Metal2 14.7 um, Metal3 340.8 um, Metal4 57.6 um
    eco: net15013: Metal3 on the gate's side 176.70 um before, 1.92 um after; Metal2 via at (1773.6, 230.58) lifted to Via3_XY, Metal4 down to (1773.6, 228.48)
    eco: net15013 wire after: Metal2 14.7 um, Metal3 340.8 um, Metal4 59.7 um
    eco: 1 nets rerouted: net15013

Attempts
--------

Two ways were tried on the same start database.

- The detailed router, with the net's Metal3 guides moved to Metal5 and Metal3 and Metal4 allowed only in the
  pin gcells. The incremental global router could not make the guides. On a database read back from disk it
  rerouted no net (``GRT-0009 rerouting 0 nets``), whether the net was marked dirty or its cell was moved and
  put back, so the guides were edited in the database. The router then drew the net with 6.7 um of Metal3
  and 330 um of Metal5, which mends the marker. Its first check of release 1.1's wires, however, read 181
  spacing markers (137 on Metal1, 40 on Metal2, 4 on Metal3), with the fill cells in place and without
  them. It cleared them in four passes by rerouting 95 other nets, most of them clock-tree nets of every
  clock. The sign-off DRC of release 1.1 has no such marker, so this was rejected as a change to 96 nets for
  one.
- The jumper above, drawn into the net's own wire, which changes that net alone. It was kept.

Results
-------

The ECO's configuration, ``signoff/rescaler_eco.toml``, includes the locked limits, and ``signoff run
signoff/rescaler_eco.toml --only lock`` passed on it before the stage was written ("PASS lock 1 of 1 items
passed"), so the command judges a second configuration against the lock. Sign-off of the ECO's layout with it,
with ``frozen`` judged against release 1.1's final database:

=====================================================  ===========================  ===========================
Figure                                                 Release 1.1                  Release 1.2 (ECO)
=====================================================  ===========================  ===========================
Antenna probe markers (cumulative ratio over 200)      2 gate fingers, 200.44       none
OpenROAD antenna check, ``fanout15011/A``, Metal3      199.72                       5.56
Metal3 that the gate reaches until Metal4              176.70 um                    1.92 um
``net15013`` wire                                      Metal2 14.7, Metal3 340.8,   Metal2 14.7, Metal3 340.8,
                                                       Metal4 57.6 um               Metal4 59.7 um
Setup, func, slow / typical / fast                     +0.104 / +1.771 / +2.675 ns  +0.104 / +1.771 / +2.675 ns
Setup, shift, slow / typical / fast                    +5.576 / +6.508 / +7.044 ns  +5.576 / +6.508 / +7.044 ns
Hold, func, slow / typical / fast                      +0.155 / +0.091 / +0.029 ns  +0.155 / +0.091 / +0.029 ns
Hold, shift, slow / typical / fast                     +0.155 / +0.091 / +0.029 ns  +0.155 / +0.091 / +0.029 ns
Cells added, removed, resized, moved                   --                           0, 0, 0, 0
Nets rerouted                                          --                           1
DRC (main rules), LVS, routing, antenna                pass                         pass
=====================================================  ===========================  ===========================

Release 1.1's figures are from run 41's sign-off and the antenna probe of release 1.1. The ECO's figures are from
run 42, ``make signoff SIGNOFF_FLAGS=--release`` in a clean clone at be38b1b, with every mode and corner on
sign-off's own extraction, and from ``make probe-antenna`` in the same clone (25 min on one core)::

    SIGNOFF PASS rescaler_eco: 31 passed; not applicable: rebuilt, levels, faults
    PASS  frozen       17 of 17 items passed, 418 s
    antenna probe: 0 markers in 0 report items

Every own check passed in the same run, each with its bad input (``runs/r22_excerpts.txt`` holds the run's
verdict lines, the stage's output and the own clock report). The same stage output was judged once before,
during the stage's development, by sign-off's physical and timing checks, with the same figures. Its ``frozen``
check then failed on a configuration that listed the changed layers under ``layers``, which names the layers
that must stay as they were. The configuration now lists Metal1, Via1 and Via4 to TopMetal2.

The ECO's GDS in run 42's clone has the SHA-256 a11633af... of the development build's, from the same inputs. A
rebuild from an empty build folder (``make eco-metal THREADS=8`` in a clean clone at a4d937f, 10,214 s from
synthesis to the ECO's GDS, no sign-off) gave release 1.1's final database byte for byte (SHA-256
ac094507...), the same stage output, and the same GDS (a11633af...).
The kit's extra DRC rules were started on it at 23:54 on 2026-12-27 (``signoff run
signoff/rescaler_eco_extra_rules.toml --only drc -j 1``, ``runs/r16_extra_drc.rst``); they ended after release 1.2
was tagged, with no marker ("PASS drc 3 of 3 items passed", 6 h 20 min).
