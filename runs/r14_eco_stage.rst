ECO stage on extracted parasitics
=================================

Runs 24 to 29 of the run table, each a run of the ECO stage on the routed database of run 23 (flow commit
40a990f), at 4 threads with other runs sharing the machine. The stage repairs what sign-off still finds on that
layout (setup -0.275 ns at the slow corner on the SRAM read paths, hold -0.041 ns at the fast corner) and
routes the change incrementally, so that the final database can be taken from it.

Cause of the earlier failures
-----------------------------

The stage of run 20 extracted the routed wires and then edited and routed the same database in that session.
Sign-off's layout notes say that ``extract_parasitics`` drops the router's patches, and the detailed router
then stopped with DRT-1010 on 24 nets that the repair had not touched. Rerouting every net of a macro pin or a
port only spread the damage (750k markers). Extraction now runs in a session of its own, which reads the
database, extracts it as sign-off does and writes the nominal SPEF and one per corner with the capacitance unit
scaled (1.12 slow, 0.88 fast). It fails if the header has no ``*C_UNIT 1 PF`` line, and it never writes the
database. The ECO session reads ``route.odb`` afresh with those files. On the routed database of run 23 the
extraction session reads what sign-off read::

    setup  slow   clk_core       worst   -0.275  total     -0.913  failing 8
    hold   fast   clk_core       worst   -0.041  total     -0.113  failing 8

Sign-off counted 9 setup endpoints and -0.928 ns. The ninth is not in ``clk_core`` here, and was not looked for.
With no extraction in the session, no run of the stage met DRT-1010.

Repair on SPEF files
--------------------

Run 24 repaired with only the SPEF files loaded. The repair then has no parasitics for the nets it makes
(EST-0027, wire load models), so ``repair_design`` put ``sg13g2_buf_1`` long-wire buffers on the SRAM read
nets of banks 6 and 7. Routed, each drove about 0.18 pF and took 0.9 ns::

    1    0.171    1.078    0.881   11.044 ^ wire25710/X (sg13g2_buf_1)

Run 24 routed with 0 markers and met hold, but setup on its own extraction fell to -0.538 ns on 15 endpoints.
From run 25 the session sets the parasitics source to placement after reading the SPEF files, so the nets that
the repair makes or changes get placement estimates at the corner's scale while the others keep their
extracted values (the slack before the repair is unchanged by it). The global router, once started, stopped
those estimates with GRT-0703 (run 25), so it is started after the repair. It then learns the changed nets only
from moves, and the stage moves each touched cell by one unit and back, and routes every net of such a cell
again in full.

With the estimates, setup repair removed four buffers and reached +0.057 ns on its own figures (runs 26 and 28).
In both runs the detailed router kept 29 shorts between ``net23252`` (between the long-wire buffers ``wire23252``
and ``wire23249``, both ``sg13g2_buf_16``) and the SRAM supply pins on Metal4 over bank 7, at x 2277 to 2293 um and
y 498 to 644 um, and both were stopped after 20 passes or more. Run 27, with buffer removal off, stopped at
-0.209 ns in repair and was cut short to try run 28. Run 29 keeps buffer removal off.

Results
-------

Run 29's own extraction reads::

    setup  slow   clk_core       worst   -0.197  total     -0.442  failing 3
    hold   fast   clk_core       worst    0.031  total      0.000  failing 0

Hold is met at the fast corner, and setup at the slow corner improves from -0.275 ns on 8 endpoints to
-0.197 ns on 3, within 12 ps of what the repair expected. The final database is now written from ``eco.odb``.

Slack before the ECO is from the extraction of ``route.odb``, after it from the extraction of ``eco.odb`` in a
session of its own. Both are read as sign-off reads them, one SPEF per corner at its scale.

==============================  ================  =======================  =======================
Figure                          Before (run 23)   Run 24                   Run 29
==============================  ================  =======================  =======================
Setup, slow (ns)                -0.275            -0.538                   -0.197
Setup endpoints missing, TNS    8, -0.913         15, -3.794               3, -0.442
Hold, fast (ns)                 -0.041            +0.031                   +0.031
Hold endpoints missing          8                 0                        0
Cells added, resized            --                54, 12                   55, 13
Nets routed again               --                137                      139
Antenna diodes added            --                2                        3
Router markers                  0                 0                        0
Run time at 4 threads           --                33 min                   34 min
==============================  ================  =======================  =======================

Repair in run 29, from the stage log::

    [INFO RSZ-0034] Found 22 slew violations.
    [INFO RSZ-0035] Found 9 fanout violations.
    [INFO RSZ-0038] Inserted 15 buffers in 31 nets.
    [INFO RSZ-0051] Resized 4 instances: 4 up, 0 up match, 0 down, 0 VT
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0032] Inserted 36 hold buffers.
    setup  slow   clk_core       worst   -0.209  total     -0.444  failing 3
    hold   fast   clk_core       worst    0.031  total      0.000  failing 0
    eco: 55 cells added, 13 resized, 0 moved, 139 nets to route again

The slew misses are against the SDC's 0.6 ns limit, which sign-off's electrical check did not report. Run 29's
first detailed route reached 0 markers in its fourth pass (936, 217, 217, 0), and antenna repair then added
3 diodes and routed again (55, 5, 1, 0).

Open
----

- Setup still misses on the SRAM read paths of banks 6 and 7. Sizing alone gets no further in repair, and
  the buffer removal that did get further left ``net23252`` unroutable. Whether that net was one of those the
  removal joined, and why the router could not leave the supply pins over bank 7, was not traced.
- Sign-off has not been run on ``eco.odb``, and ``make signoff`` has not been run with the new chain. The
  stages were run by hand with the Makefile's commands, and the chain was checked only with ``make -n``. The
  pending rows in ``signoff/pending`` still describe run 22.
- The clock-driver upsizing of the old stage is gone. The slew at the A_CLK pins of banks 6 and 7 and the
  clock-pin slew at the typical corner stay open.
- Sign-off's ninth failing setup endpoint lies outside the ``clk_core`` group of the flow's report, and was
  not identified.
- Each detailed route of the stage redoes pin access for the whole block (about 5 minutes at 4 threads).
