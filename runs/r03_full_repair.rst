Full setup repair and transition repair
=======================================

Runs 6 and 7 of the run table. The first placements bounded setup repair to the worst 5% of the failing
endpoints to keep placement short. Their worst paths showed chains of ``sg13g2_buf_1`` and minimum-size gates
driving 0.1 to 0.2 pF with 1.0 to 1.5 ns transitions, on the Booth-encoded operands of the multipliers and
on the walkers' select nets, which the bounded repair never reached.

Run 6 repaired every failing endpoint (``setup_repair_tns`` 100). The repair log::

    [INFO RSZ-0099] Repairing 3011 out of 3011 (100.00%) violating endpoints...
        final |      59 |     895 |      261 |      0 |   143 |    +0.3% |   -3.623 |     -564.1 |    -2892.5 |   2274 | u_step_generator.vertical_q\[154\]$_SDFFE_PP0P_/D
    [WARNING RSZ-0062] Unable to repair all setup violations.

It stopped after 895 upsizes, with the same weak drivers on the worst path (a ``sg13g2_nor2_1`` at 1.28 ns
transition driving eight loads in the vertical walker's select). The worst placed slack per unit:

=========================  ==========
Unit                       Slack (ns)
=========================  ==========
step generator             -3.622
vertical accumulator       -3.469
active descriptors (top)   -2.905
horizontal accumulator     -2.887
database                   -2.740
descriptor commit          -2.096
normalizer                 -1.415
write port (clk_wr)        -0.507
window aligner             -0.247
=========================  ==========

Run 7 adds a 0.6 ns transition limit to the flow's own implement view of the SDC, so that electrical repair
sizes those drivers before timing repair starts, and maps with ABC for a 5 ns target. The mapping came out
identical to run 6 (144,394 cells, 73,618 without buffers): ABC's own delay model, with one buf_4 driver and a
6 fF load, already meets 5 ns, so the target does not change its choices.

The slow-corner report of run 7 (``make place``, 8 threads, 1,086 s)::

    setup  slow   clk_core       worst   -3.039  total  -2131.887  failing 1840
    setup  slow   clk_axi        worst    2.553  total      0.000  failing 0
    setup  slow   clk_wr         worst    0.052  total      0.000  failing 0
    setup  slow   path delay     worst    0.677  total      0.000  failing 0
    hold   fast   clk_core       worst    0.029  total      0.000  failing 0
    cells 86722 (buffers 13126, flops 7604), cell area 1237486 um2

=====================  ========  ========
Figure                 Run 6     Run 7
=====================  ========  ========
clk_core WNS (ns)      -3.622    -3.039
clk_core TNS (ns)      -2887.1   -2131.9
failing endpoints      2,274     1,840
clk_wr WNS (ns)        -0.507    +0.052
placed buffers         10,793    13,126
=====================  ========  ========

The transition limit is worth 0.6 ns, and the write domain now meets. What is left is logic depth in the
step generator's walkers, the vertical and horizontal multipliers, the FIFO read into the bank registers and
the active-descriptor load enable from the strobe port. These need RTL changes; the placement is not the
limit, as the picture shows the spine and strip filled evenly and the channels holding their registers.
