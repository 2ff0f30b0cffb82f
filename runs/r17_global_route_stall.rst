Global-route repair stall
=========================

Run 31 (``make signoff --release`` from a clean clone) ended global routing with 16 overflows, all at the west
mouth of the east lower channel (x = 2095 um, y = 677 to 770 um), after 91 extra iterations:

::

    [WARNING GRT-0230] Congestion iterations cannot increase overflow, reached the maximum number of times the
    total overflow can be increased.
    [INFO GRT-0303] Global routing runtime = 00:18:45
    global route: 16 overflows, limit 50

The repair that follows then printed its first line and nothing more for over 70 minutes, when the run was
stopped:

::

    Iteration |   Area    | Resized | Buffers | Nets repaired | Remaining
    ---------------------------------------------------------------------
            0 |     +0.0% |       0 |       0 |             0 |     99135

Runs 36 to 38 took run 31's tree database (the same file, by checksum, as run 35's) through the global-route
stage script at a fixed thread count, with the changes below, outside the build folder.

Run 36: Metal3 at 0.30 as in run 31, with the incremental router started at 5 congestion iterations in place of
its default of 50. Global routing gave the same 16 overflows (22:45 at 4 threads). repair_design again made no
progress in 4 minutes; a stack sample of the process showed where it spent its time::

    grt::FastRouteCore::getOverflow2Dmaze
    grt::FastRouteCore::run
    grt::GlobalRouter::findRouting
    grt::GlobalRouter::updateDirtyRoutes
    est::EstimateParasitics::ensureWireParasitic
    rsz::Resizer::resizeToTargetSlew
    rsz::RepairDesign::makeRepeater

Each repeater that the repair places asks for the parasitics of its nets, which reroutes them incrementally;
with overflow left on the grid, every such reroute runs the router's maze passes over the whole grid.

Runs 37 and 38: Metal3 at 0.20 and at 0.10. Both ended global routing without overflow, and repair_design took
under 2 minutes:

====  ========  ===========  =========  ===================  ===============  ===============================
Run   Metal3    Threads      Routing    Overflow             repair_design    After routing, before repair
====  ========  ===========  =========  ===================  ===============  ===============================
31    0.30      8            18:45      16                   stopped at 70 m  setup -1.344, hold -0.458
36    0.30      4            22:45      16                   none in 4 m      as run 31
37    0.20      4            3:41       0                    1:23             setup -1.456, hold -0.399
38    0.10      3            2:07       0                    1:22             setup -1.325, hold -0.101
====  ========  ===========  =========  ===================  ===============  ===============================

Slack is the slow-corner setup and fast-corner hold of clk_core on the global-route estimate, in ns. The flow
took 0.20, which leaves the detailed router more of Metal3 than 0.10 does, and run 35 continued from its tree
with it (commit d06ca30). Runs 36 to 38 were stopped after the repair's first step, and none of them was
routed in detail.

Run 35 then went through global routing without overflow and through repair_design (162 buffers, 127 cells
resized) and the first setup pass (726 buffers inserted, 603 cells resized, "Unable to repair all setup
violations"). Removing the 938 rebuffer cells of that pass, with the incremental router still on, crashed:

::

    setup repair: 938 rebuffer cells removed before the second pass
    Signal 11 received
     2# grt::GlobalRouter::removeNet(odb::dbNet*) in /usr/local/bin/openroad.bin
     3# odb::dbNet::destroy(odb::dbNet*) in /usr/local/bin/openroad.bin
     4# odb::dbNet::mergeNet(odb::dbNet*) in /usr/local/bin/openroad.bin
     5# rsz::UnbufferMove::removeBuffer(sta::Instance*) in /usr/local/bin/openroad.bin

The stage was changed to end the incremental routing after the first pass, remove the chains with the router
idle and route the whole design again (commit df7f3db). Run 35 continued with it and crashed the same way, at
the same removal, with the same stack: the router's net callback stays on once it has routed in the session.
The stage now repairs setup in one pass and keeps that pass's rebuffer cells (commit 2cb4700); the ECO stage
repairs on the extracted wires later. Run 35 continued from its tree with that script.

With one setup pass, run 35's stage then stopped at the end of the incremental routing, after the repair and
legalization (one hold buffer; hold -0.341 ns left on a scan data pin, u_step_generator.origin_recip_q[3]):

::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

Without -allow_congestion the incremental router stops on any overflow. The stages were changed to end
incremental routing with it and to count the overflow from the congestion report (commit 9dacc87). Run 35
continued with that and passed the stage, but the count was wrong: the incremental router writes no congestion
report, so the count read 0 while the router had printed "GRT-0115 Global routing finished with congestion".
The route stage then refused the database ("the global route database holds no routes"): the guides of 846
nets, spread over the core, were marked congested, and OpenROAD loads no routes from such a database.

The global-route stage now ends incremental routing with congestion allowed, routes the whole design again
(counted from that run's report, as the first routing is), and fails unless the routes that it saves load
without congestion (commit 8e87ea1). The ECO stage is back to the routing ends of run 34. Run 35 continued from
its tree with that script.
