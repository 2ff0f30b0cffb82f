Layout findings
===============

Runs 30 to 34 of the run table. A reading of run 23's routed layout against sign-off's extraction found the
causes of its open items (findings 14 to 21 of the design review). Run 30 built the fixes in the working build
folder up to global route, at 8 threads. Run 31 is ``make signoff`` with the release bars from a clean clone,
laid out as continuous integration lays it out, at 8 threads.

Causes found on run 23
----------------------

Clock detours. Half of the render registers arrived 0.6 ns after the other half at sign-off, although the flow's
estimate after the tree had them within 0.2 ns. The arrival at ``clkbuf_1_1_1_render_clk`` was 2.190 ns against
1.516 ns at the buffer before it, 200 um away. The global route guide of that net ran down to y = 482 um, east
to the die edge, back west and up again, 2.4 mm in all, and the extracted net carried 0.406 pF. Twelve more
clock nets were routed over twice their pins' box, among them the leaf of the clock-pin slew miss
(``clknet_leaf_264_render_clk``, 2.0 mm for a box of 100 um). All of them took Metal3 round the congested
mouths of the east channels, while Metal4 and Metal5 were 78% and 88% free. Arrivals at sign-off's slow
corner, midway between early and late:

==========================================  =========  ======  ======  ======
Branch                                      Registers  Min     Max     Mean
==========================================  =========  ======  ======  ======
render clock                                1,910      2.827   3.797   3.269
descriptor commit clock                     1,424      2.915   3.079   3.048
``clk_core``, ungated                       2,273      3.124   3.415   3.268
==========================================  =========  ======  ======  ======

SRAM read path. Sign-off's worst path (bank 7, -0.275 ns) spends 6.94 ns from A_CLK to A_DOUT, 0.50 ns in the
pin buffer, which drives 0.46 pF of wire, and 0.81 ns in the multiplexer behind it, whose input slew is 0.73 ns.
Its macro clock arrives at 3.027 ns and the read register's at 3.102 ns, so the planned lead of 0.5 ns was gone:
the four east macros shared one net from one ``sg13g2_buf_16`` (``delaynet_12_clk_core``, 0.290 pF, itself
routed 2.3 mm for a box of 0.8 mm), which also gave banks 6 and 7 their A_CLK slew miss.

Macro input slack. At the tree the address, data and control inputs of every macro have 5.0 to 6.4 ns of setup
slack, and the read paths 0.09 to 0.67 ns.

Flow changes
------------

- Clock nets are routed on Metal4 and Metal5 only, and the global route stage lists every clock net whose
  route runs over twice its pins' box and 100 um.
- Leaf clusters are at most 40 um across, against 60 um.
- Each macro's A_CLK has an ``sg13g2_buf_8`` of its own beside the pin, fed from the tree net that leads the
  mean register arrival by 0.5 ns, plus the read path's shortfall against 1.0 ns of estimated slack where the
  inputs keep 2.0 ns.
- Every switching port has an ``sg13g2_buf_4`` at its pin before any repair.
- The core size is a frozen setting, and the floorplan check holds the die to it.
- The tree and global route stages report each clock's register arrivals.

Run 30
------

Run 30 also moved each read register, with its enable multiplexer, beside its SRAM data pin after global
placement, so that the pin would need no buffer. Placement closed at -0.393 ns and the tree at -0.446 ns on the
flow's estimates, with every macro's read slack above 1.1 ns after the tree. But the placed wire length rose
from 4.60 m to 5.50 m (20%), and the global route ended after 1 h 48 min with 11,198 overflows::

    Metal2          273324        180083           65.89%             1 /  3 / 3158
    Metal3          665193        392168           58.96%             4 /  1 / 1915
    Metal4          663554        200243           30.18%             1 /  3 / 5437
    Metal5         1012101        224150           22.15%             5 /  0 / 692
    Total          2614172        996644           38.12%            11 /  7 / 11202
    [INFO GRT-0018] Total wirelength: 9337665 um

The registers had been moved after the scan chains were stitched, and without their tie cells, so chain and tie
nets ran back to the old places. With both moved first, a trial placement at 4 threads still gave 3.55 m of
wire against 3.20 m without the move (11%): the register's output then carries the channel-to-spine distance
to several loads in the aligner and the debug multiplexer, where the data pin's wire had carried it to one.
The move was dropped, and the read path is left to the lead and the ECO stage.

Run 32
------

To check that clock nets on Metal4 and Metal5 alone still leave the signals room, run 32 routed run 22's tree
(the layout of run 23) globally with that setting, at 4 threads. It converged as run 22 had, with the same wire
length::

    Metal4          663554        149691           22.56%             0 /  0 /  0
    Metal5         1012101        125718           12.42%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 7218468 um
    global route: 0 overflows, limit 0
    clock detours: 12 of 3115 clock nets run over twice their box and 100 um

The render branch net and the leaf of the clock-pin slew miss no longer detour. Twelve nets still do, among them
``clknet_6_38_0_render_clk`` (2.1 mm for a box of 0.7 mm) and eight ``clk_core`` leaves in the channels with
boxes of about 330 um. Their sinks lie on both sides of a macro, which blocks Metal2 to Metal4, so no vertical
route crosses it: that detour is set by the tree's clustering across the macros, not by the routing layers.

Run 31
------

Run 31 builds the flow without the read-register move, from a clean clone of commit 2fe9767 beside the locked
limits, at 8 threads. Its placement matches the working folder's to the last digit, as the flow is
deterministic at a fixed thread count. Global route stopped on 16 overflows, all at the west mouth of the east
lower channel (x = 2095 um, y = 677 to 770 um, one or two tracks each). The flow now leaves up to 50 to the
detailed router, which must still end with no marker, and the clone was brought to that commit (e7519e0), which
changed only the route settings, so that only global route and the stages after it ran again.

================================  ===================  ===================
Figure (flow estimates)           Run 23               Run 31
================================  ===================  ===================
Setup after placement (ns)        -0.393, 5 endpoints  -0.393, 5 endpoints
Setup after the tree (ns)         -0.008               -0.237, 3 endpoints
``clk_core`` arrival spread       --                   0.440 ns
Setup at global route, before     -5.346, 424          -1.344, 415
repair (ns, endpoints)
Hold at global route, before      -0.986, 390          -0.458, 11
repair (ns, endpoints)
Global-route overflows            0                    16
================================  ===================  ===================

The macro clocks led the mean register arrival by 0.62 to 1.27 ns after the tree (read slack 0.40 to 0.66 ns at
that point, inputs 5.1 to 5.9 ns). Run 31 was stopped by hand in the global route stage's electrical repair,
which had not ended after about 70 minutes (run 22's whole stage took 46), when too little of the session was
left for detailed routing, the ECO and sign-off. Why that repair ran so long was not found. Its detailed route,
ECO and sign-off have not run, so it gives no release record.

Run 33
------

Run 33 is the sign-off run on the ECO stage's database of run 29 (run 23's layout repaired on extracted wires),
streamed to GDS in a clean clone beside the locked limits. It is no release run: the database was built by hand
at 4 threads. Its slack and parasitics checks read::

    fail setup/func/slow_1p08V_125C: -0.19711 ns (at least 0), u_database.bank[6].u_sram_bank.u_macro/A_DOUT[4]
        to read_data[388]$_DFFE_PP_/D; 4 of 16721 endpoints miss, by 0.4585 ns in all
    fail slow_1p08V_125C: 22 of 98742 loaded nets have no or partial parasitics (unrouted or open?)

Hold passes at every corner, and the A_CLK slew and port-buffer misses of run 23 stay, since the layout is run
23's. DRC (main rules) and IR drop pass. The routing checker and LVS find the same 22 nets open::

    fail opens: 22 of 98751 signal nets open: net25736 (hold25736/X on Metal1 at 2176.295 163.507 um does not
        reach _224343_/B), ...
    fail opens: 22 opens: net25704 is in 9 pieces, ... The 22 nets are hold and fanout buffers' output nets that the ECO's repair made before the global router
followed its edits: they had no global route, and the detailed router left them without wire and without a
marker. The ECO stage now makes each such net again while the router follows, which gave all 22 a global
route in a trial on this database, and it fails on any net left without wire. Hold at sign-off is therefore
not yet proved on a fully routed ECO.

Run 34
------

Run 34 ran the corrected ECO stage (commit 3665c13) through ``make`` on run 23's routed database, at 6 threads,
in a clean clone beside the locked limits, and then the sign-off configuration on its final database. It is no
release run, since the routed database was copied in. The stage made the 22 nets again, and all of them were
routed::

    eco: 55 cells added, 13 resized, 0 moved, 139 nets to route again
    eco: 22 nets without a global route made again
    eco: 0 router markers

On its own extraction setup went from -0.275 ns (8 endpoints) to -0.197 ns (3 endpoints) and hold from -0.041 ns
to +0.031 ns. Sign-off agrees: parasitics, routing, DRC (main rules), power and the rest pass, hold passes at
every corner, and setup misses by -0.19716 ns on 4 endpoints (-0.4746 ns in all), all on the SRAM read paths of
banks 6 and 7 (worst bank 6 A_DOUT[4] to read_data[388]). The A_CLK slew and port-buffer misses and the clock-pin
slew (269.64 ps at typical on 16 pins) are those of run 23's layout, which run 34 keeps. The verdict was::

    SIGNOFF FAIL rescaler (not signed off): 24 passed; failed: routing, lvs, parasitics; open: slack, clocks,
    electrical; not applicable: frozen, rebuilt, levels, faults

Routing, LVS and parasitics failed only on their pending rows, which run 33's opens had put there and which
name nothing that fails now ("nothing fails under the pending row rescaler:routing: remove the row"). Their own
items all passed, and the rows are gone. The die-area goal and 'lock' passed. The own clock report on run 34's
extraction gives ``clk_core`` skew 0.974 ns against 0.60 ns, as on run 23's layout.
