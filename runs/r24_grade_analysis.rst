The 125 MHz grade: analysis of release 1.3 at the grade's clocks, and the plan
==============================================================================

The display ASIC needs a faster grade of the same block in the same four slots: ``clk_core`` at 8.000 ns (half of
a 250 MHz pixel clock), ``clk_axi`` at 16.000 ns (still ``clk_core`` divided by two), and everything else as the
115 MHz grade states it (``signoff/rescaler_125.limits.toml``). This record times release 1.3's routed layout at
those clocks (run 50), restates the SRAM read budget, gives each macro's room for a larger clock lead, lists the
levers with their estimates, and states the plan that follows. The runs that carry the plan out are recorded
below it.

Method (run 50)
---------------

``scripts/grade_timing.tcl`` reads release 1.3's final database (run 48, SHA-256 8411b067…), the kit's Liberty
of one corner, and run 48's sign-off parasitics of that corner (the sign-off's extraction, ``parasitics/*.spef``),
and sources ``constraints/rescaler.sdc`` with ``core_period_ns`` set to 8.0: the locked uncertainties (0.26 ns
setup, 0.05 ns hold, 0.30 ns more between ``clk_core`` and ``clk_axi``), the 5% derate and the port budgets as
they stand. One corner is loaded in each session. It lists each endpoint's worst path, the clock arrival at every
register and at each macro's A_CLK, and each macro's worst path from its data pins and into its inputs.
``scripts/grade_analysis.py`` groups the endpoints and works out the leads.

The same script at 8.696 ns gives +0.154 ns at ``u_step_generator.origin_recip_q[6]``, which is run 48's
sign-off figure for the same layout, and +0.0235 ns of hold at the fast corner (sign-off: +0.023 ns).

Setup at 8.000 ns, slow corner, functional mode
-----------------------------------------------

=========================  =========  =======  =========  =========  ==============================================
Group                      Worst      Failing  Within     Within     Worst endpoint (from)
                           (ns)                0.5 ns     1.0 ns
=========================  =========  =======  =========  =========  ==============================================
SRAM read                  -0.105     3        186        474        ``read_data[494]`` (bank 7, A_DOUT[46])
SRAM inputs                +2.732     0        0          0          bank 2 A_DIN[36] (bank 0's ``write_data_q``)
bank select and aligner    -0.307     5        10         15         bank 2 ``enable_q`` (``u_database.slot_read``)
step generator             -0.542     64       254        432        ``origin_recip_q[6]`` (``line_start``)
overlap accumulator        -0.123     6        128        243        ``last_low_q[47]`` (``aligned_px_cols[2]``)
normalizer                 -0.437     34       50         52         ``product_q[68]`` (``recip[11]``)
ports                      -0.460     7        20         22         active gate's enable (``ls_line[10]``)
``clk_axi`` paths          -0.077     3        15         38         ``act_x_end[23]`` (``pend_desc[243]``)
other                      -0.416     34       183        326        divider's ``step_y_q[1]`` (``window_q[0]``)
all                        -0.542     156      846        1602
=========================  =========  =======  =========  =========  ==============================================

The total negative slack is -21.63 ns. "Within" counts the endpoints whose slack is below 0.5 or 1.0 ns, failing
ones included. A group takes an endpoint by the first rule that fits, in this order: a path from a macro's data
pins, a path into a macro's pins, a path launched or captured by ``clk_axi``, a path from or to a port, and then
the endpoint's unit (``u_database`` and ``u_window_aligner``; ``u_step_generator``; ``u_horizontal_accumulator``
and ``u_vertical_accumulator``; ``u_normalizer``). "Other" is mostly the descriptor commit's divider, the write
FIFO's read side and the output register.

By clock pair: ``clk_core`` to ``clk_core`` -0.542 ns (153 failing), ``clk_axi`` to ``clk_core`` -0.078 ns (3),
``clk_core`` to ``clk_axi`` +1.498 ns, ``clk_axi`` to ``clk_axi`` +2.492 ns, ``clk_wr`` to ``clk_wr`` +0.995 ns.
The bounded paths do not follow the period: the crossings of the write FIFO keep +5.527 ns (``clk_wr`` to
``clk_core``) and +5.707 ns (``clk_core`` to ``clk_wr``) against the 8.0 ns bound, and the raw resets +1.498 ns.

Shift mode keeps its 40 ns clocks, so it is as at release 1.3: setup +5.527 ns at the slow corner and hold
+0.0235 ns at the fast corner. Functional hold at the fast corner does not depend on the period: +0.0235 ns
(``u_vertical_accumulator.middle_sum_q[34]``, its scan input).

What the worst paths spend (slow corner, from each path's full report):

- **Step generator**: from ``line_start`` through its fanout tree (8 buffers), the origin selection (5 gates), and
  five sg13g2_buf_4 wire buffers in series (1.25 ns) to a register far from its logic.
- **Active clock gate's enable**: ``ls_line[10]`` arrives 3.9 ns after the mean register clock (2.84 ns), and
  its compare with line 0 passes 7 fanout buffers of ``ls_line`` and 7 gates (2.40 ns). The gate's own clock pin
  sits at 1.16 ns, high in the tree above its branch, so its check falls 1.68 ns earlier than the registers'.
- **Normalizer**: the multiplier's operand fanout (0.9 ns of buffers from ``recip[11]``) and 25 levels of adder
  logic.
- **Divider**: the selection of a window's step by ``window_q`` drives four sg13g2_buf_2 in series (1.8 ns) and
  three wire buffers.
- **Bank enable**: from ``u_database.slot_read`` to bank 2's ``enable_q`` across the die, with 13 wire buffers
  (2.9 ns, most of them sg13g2_buf_2 and sg13g2_buf_4).
- **clk_axi to clk_core**: three sg13g2_dlygate4sd3_1 hold cells (1.9 ns) on the same path as the carry chain
  of the window's end, put there for the 0.35 ns hold uncertainty between the two clocks.

SRAM read budget at 8.000 ns
----------------------------

In the form of the specification's table (Clock structure):

==========================================================  ==========
Term                                                        Time (ns)
==========================================================  ==========
A_CLK to A_DOUT, with the 5% late derate                    6.94
enable multiplexer of the read register (nand2, o21ai)      0.30
wire from the data pin to the multiplexer                   0.05
setup of the read register                                  0.36
setup uncertainty                                           0.26
sum                                                         7.91
==========================================================  ==========

Against 8.000 ns this leaves 0.09 ns, from which the derates of the two clock paths take about 0.3 ns: the read
misses by about 0.2 ns with no lead, and the lead must carry it. In the layout the data pin's buffer and the long
wire to the multiplexer take about 0.75 ns more (bank 7: 0.36 ns in the pin buffer and 0.39 ns in a wire buffer),
so each macro needs a lead of about 1.0 ns at the slow corner; release 1.3 gives 0.59 to 1.21 ns.

Clock lead and its room, by macro
---------------------------------

Arrivals are the latest rising edge at the slow corner and the earliest at the fast corner; the lead is the mean
``clk_core`` register arrival (2.840 ns slow, 1.073 ns fast) less the macro's A_CLK arrival.

======  ==========  =========  ==========  =========  ========  ========  ==========  ======
Bank    A_CLK slow  Lead slow  A_CLK fast  Lead fast  Read      Inputs    Read hold   Room
        (ns)        (ns)       (ns)        (ns)       (ns)      (ns)      fast (ns)   (ns)
======  ==========  =========  ==========  =========  ========  ========  ==========  ======
0       1.775       1.064      0.689       0.383      +0.536    +4.170    +1.835      2.17
1       2.245       0.594      0.871       0.202      +0.249    +4.598    +1.992      2.60
2       1.631       1.209      0.633       0.440      +0.458    +2.732    +1.820      0.73
3       1.867       0.972      0.732       0.341      +0.285    +2.945    +1.903      0.94
4       2.069       0.770      0.808       0.265      +0.311    +4.564    +1.871      2.56
5       2.070       0.769      0.808       0.264      +0.314    +4.565    +1.876      2.57
6       2.180       0.659      0.842       0.231      -0.000    +3.563    +1.930      1.56
7       2.048       0.791      0.802       0.271      -0.105    +4.866    +1.940      2.87
======  ==========  =========  ==========  =========  ========  ========  ==========  ======

"Read" is the worst setup slack from the macro's data pins, "Inputs" the worst into its address, data, mask,
enable and BIST pins, and "Read hold" the worst hold slack at the fast corner from its data pins. A further lead
of L at the slow corner takes L from the inputs' setup slack and about 0.36 L (the ratio of the fast lead to the
slow one) from the read hold slack. The inputs must keep the 2.0 ns that the specification reserves for them, so
they bind first ("Room", the inputs' slack less 2.0 ns). The read registers' hold would bind only after about
5 ns. Banks 2 and 3 have the least room (0.73 and 0.94 ns), because their worst input is write data from a
register that synthesis shares with bank 0 across the spine (bank 0's ``write_data_q[36]`` to bank 2's
A_DIN[36]). The tree bounds the lead as well: A_CLK cannot arrive before the root buffer's output (about 0.42 ns
slow) plus the wire along the channel, so no macro can lead by more than about 2.2 ns.

Levers
------

=====================================================  ============================================================  ===========
Lever                                                  Estimate                                                      Cycles
=====================================================  ============================================================  ===========
Larger macro clock lead (the tree stage's rule: 0.5    +0.4 to +0.6 ns on the read group (banks 1, 3, 4 to           0
ns, plus the read's shortfall against 1.0 ns, as far   7 to about 1.3 ns of lead); the rule keeps the inputs'
as the inputs keep 2.0 ns, judged at 8.0 ns)           2.0 ns, and read hold keeps 1.6 ns or more
Data pin buffer (sg13g2_buf_4 to buf_8) and the read   0.1 to 0.3 ns on the read paths; needed only if the           0
register's multiplexer (data on its fast input)        lead falls short
Read registers beside the data pins                    0.4 to 0.75 ns on the read paths, but 11 to 20% more          0
                                                       placed wire and 11,198 overflows at global route
                                                       (run 30): not used
Placement at 8.0 ns, timing-driven, with repair at     the wire-buffer chains of the step generator,                 0
8.0 ns at every stage                                  divider and bank enable (1.0 to 2.9 ns each) and the
                                                       weak fanout buffers: 0.3 to 0.8 ns on those groups
Sizing and repair at 8.0 ns after the tree and at      the 0.35 ns hold uncertainty's delay cells on                 0
global route (the flow's stages, with the period       ``clk_axi`` to ``clk_core`` paths, the normalizer's
setting)                                               operand fanout: 0.1 to 0.5 ns
RTL stage in the normalizer's multiply                 closes the normalizer (25 levels) outright                    +1
RTL stage between the line strobe and the active       closes the active gate's enable outright; the set             +1
gate (line 0's compare registered)                     then applies one line later unless the render
                                                       pipeline moves with it
RTL stage in the step generator's origin selection     closes the step generator's origins outright                  +1
=====================================================  ============================================================  ===========

The first pair leaves 13 cycles after the strobe (run 48), against a bar of 14, so at most one RTL stage on the
strobe's path fits.

Plan
----

1. **A grade flow of its own** (``flow/rescaler_125``, build folder ``build/rescaler_125``, 8 threads pinned),
   from release 1.1's floorplan database: same outline, pins, pin order, straps and feed points. The constraints
   take the period from one setting, ``core_period_ns`` in the grade's flow setup, which the make file reads
   for the bench's design file too; ``signoff/rescaler_125.toml`` sets the same variable for sign-off's modes,
   and sign-off compares the clocks with the locked limits.
2. **Placement at 8.0 ns**, timing-driven, with the flow's repairs at 8.0 ns, to take the wire-buffer chains out
   of the step generator, divider and bank-enable paths.
3. **The low-power tree** (sg13g2_buf_4 leaves, sg13g2_buf_8 branches, 60 um clusters), with the macro clock
   lead rule as it stands; judged at 8.0 ns, its read shortfalls give the leads the table above asks for.
4. **Repair after the tree and at global route at 8.0 ns**, with the same margins. Judge at the tree and at global
   route; route only with no overflow and a slack within 0.1 ns of met.
5. **ECO on the routed database** with the extracted parasitics, as release 1.3's stage, for what is left.
6. **RTL only if a group stays negative after 2 to 5**, and then one stage at most on the strobe's path.
7. Power: release 1.3's 39.1 mW times 8.696/8.0 is 42.5 mW, plus about 1 mW for the repairs at the shorter
   period, against the 52.0 mW goal.

Attempt A (run 51)
------------------

The grade's flow at commit 61ef761 in the working folder: release 1.1's floorplan database (SHA-256
3c1ecc52…), timing-driven global placement at 8.0 ns, the flow's repairs at 8.0 ns, the low-power tree with the
macro lead rule as it stands, and global route with repair. Every stage ran at the grade's pinned 8 threads.
Slack is ``clk_core`` setup at the slow corner and hold at the fast corner, on placement estimates through the
tree stage and on global routes at the global route, as the stages report them.

=================  ==========  ==========  ========  =========  ===========  ===================  ============
Stage              WNS (ns)    TNS (ns)    Failing   Hold (ns)  Cell area    ``clk_core`` spread  Mean arrival
                                                                (um2)        (ns)                 (ns)
=================  ==========  ==========  ========  =========  ===========  ===================  ============
release 1.1 place  -0.393      -0.97       5         +0.050     1,349,480    --                   --
(8.696 ns)
place              -0.449      -20.20      173       +0.050     1,283,218    --                   --
cts                -0.333      -0.44       2         +0.050     1,349,669    0.568                2.747
global route       -0.308      -1.26       13        +0.047     1,358,351    0.605                2.633
=================  ==========  ==========  ========  =========  ===========  ===================  ============

The tree stage's rule gave leads of 1.27 to 1.80 ns, which its estimates put at the read shortfalls of banks 2,
3 and 6 (-0.29 to -0.26 ns before the extra lead) with 3.9 ns or more left on every macro's inputs:

======  ============  ===========  ==========  ============
Bank    Read (ns)     Inputs (ns)  Lead (ns)   A_CLK (ns)
======  ============  ===========  ==========  ============
0       +0.161        +5.171       1.339       1.537
1       +0.163        +5.174       1.337       1.537
2       -0.288        +3.871       1.788       1.027
3       -0.264        +3.873       1.764       1.027
4       +0.234        +5.650       1.266       1.523
5       +0.111        +5.335       1.389       1.314
6       -0.302        +4.358       1.802       1.012
7       +0.116        +4.230       1.384       1.457
======  ============  ===========  ==========  ============

Read and input slack are the tree stage's estimates before the extra lead, and A_CLK the arrival after it,
against a mean register arrival of 2.745 ns. ``clk_axi`` took 8 root cells, which left it 0.071 ns ahead of
``clk_core`` at the slow corner and level at the fast one. Global route ended without overflow, so the layout
went on to detailed routing.

Attempt A to sign-off (run 52)
------------------------------

Run 52 is ``make signoff RELEASE_VARIANT=125 SIGNOFF_FLAGS=--record THREADS=6`` in a clean clone at commit
61ef761 whose build folder began empty. Its stages up to global route gave run 51's figures, and its routed
database has run 51's SHA-256 (33fc4ebf…). The ECO stage took release 1.3's two sg13g2_buf_1 at the render
branch's root, as the low-power layout's settings give them.

=============================  ==========  ==========  ========  =========  ========================
Stage (run 52)                 WNS (ns)    TNS (ns)    Failing   Hold (ns)  ``clk_core`` spread (ns)
=============================  ==========  ==========  ========  =========  ========================
route, extracted               -0.083      -0.08       1         +0.011     0.637 (ECO's report)
ECO with the render delays     --          --          --        --         0.842 (ECO's report)
ECO, extracted                 +0.017      0.0         0         +0.020     --
sign-off, slow, extracted      +0.021      0.0         0         +0.020     0.814 (own clock report)
=============================  ==========  ==========  ========  =========  ========================

The verdict was SIGNOFF FAIL rescaler_125, with 29 checks passed and two failures:

- **frozen, logic**: "8059 changes: accumulated[0] (its cell or an input differs) …". Release 1.1's
  floorplan-stage database holds the scan flip-flops with their scan inputs unconnected; the placement stage
  stitches the chains by location. Every register's scan inputs therefore differ from the start database, and
  ``logic`` cannot be kept against it. The configuration now keeps ports, pins, pin order and outline against
  that database, and says why; equiv and rtl prove the grade's final netlist against the synthesized netlist
  and the RTL.
- **own clock report**: ``clk_core`` skew 0.814 ns against 0.60 ns. In the grade's tree the descriptor branch
  leads: its registers reached 1.982 to 2.195 ns, the ungated registers 2.227 to 2.542 ns and the render branch,
  behind the two delays, 2.489 to 2.796 ns (slow corner, sign-off's extraction, midway arrivals). The render
  delays, which had mended release 1.3's tree, made the grade's spread worse.
- ``check-clocks-bad`` failed as well, for another reason: its database without a tree was release 1.1's
  placement, which the grade's clone never builds. It now takes the grade's own placement database.

The other own checks passed (feed points, reset X and its bad input, TopMetal2 and its bad input, scan shift
and its bad input). Power on the workload at 8.0 ns was 37.421 mW, setup +0.021 ns and hold +0.020 ns.

Attempt B: the delays behind the descriptor gate (run 53)
----------------------------------------------------------

The ECO stage alone, in the working folder, from run 52's routed database: the two sg13g2_buf_1 went to the
descriptor branch's root (the clock gate's output) in place of the render branch's.

=============================  ==========  ==========  ========  =========  ========================
ECO stage (run 53)             WNS (ns)    TNS (ns)    Failing   Hold (ns)  ``clk_core`` spread (ns)
=============================  ==========  ==========  ========  =========  ========================
before (route, extracted)      -0.083      -0.08       1         +0.011     0.637
after the delays and repair    -0.128      -0.13       1         +0.031     0.434
ECO, extracted                 -0.046      -0.05       1         +0.012     --
=============================  ==========  ==========  ========  =========  ========================

The spread fell as planned, but the one failing endpoint was the descriptor clock gate's own enable
(``u_descriptor_commit.u_active_gate.u_cell/GATE``, from ``ls_line[6]`` through the line decode). The gate's
CLK pin is 0.70 ns down the tree, while the line inputs' 3.9 ns budget counts from the mean register
arrival, and the branch's delay raised that mean by 0.05 ns. The repair could not shorten the decode.

Attempt C: the delays ahead of the descriptor gate (run 54)
------------------------------------------------------------

The same two buffers ahead of the gate's CLK pin (``eco_gate_clock_delays`` in the grade's ECO settings, at
commit 2bb2a3e): they delay the branch as much, and the gate's enable check by their own delay as well.

=============================  ==========  ==========  ========  =========  ========================
ECO stage (run 54)             WNS (ns)    TNS (ns)    Failing   Hold (ns)  ``clk_core`` spread (ns)
=============================  ==========  ==========  ========  =========  ========================
before (route, extracted)      -0.083      -0.08       1         +0.011     0.637
after the delays and repair    +0.037      0.0         0         +0.031     0.377
ECO, extracted                 +0.004      0.0         0         +0.030     --
sign-off, slow, extracted      +0.004      0.0         0         +0.029     0.360 (own clock report)
=============================  ==========  ==========  ========  =========  ========================

The delays left no setup miss for the repair; hold repair put 65 buffers on 79 endpoints, and the ECO added
92 cells in all, with no router marker. Sign-off's parasitics, slack and corners checks on run 54's database
(``--only``, in the working folder) gave +0.003881 ns at the slow corner (``pend_desc[520]`` to
``act_x_end[47]``, a ``clk_axi`` to ``clk_core`` path with the 0.30 ns port skew), +1.602 ns at typical and
+2.346 ns at fast, hold +0.0293 ns at fast, and shift setup +5.654 ns. The own clock report on that database
and sign-off's slow parasitics: ``clk_core`` 2.227 to 2.586 ns (skew 0.360 ns), ``clk_axi`` 2.364 to
2.710 ns (0.346 ns), ``clk_wr`` 0.830 to 0.868 ns (0.037 ns), utilization 60.5%. The setup margin is 4 ps: the
grade is met, with nothing to spare on that crossing.

Before and after: release 1.3 and the grade at 8.0 ns
------------------------------------------------------

Both columns are timed at the grade's clocks by ``scripts/grade_timing.tcl``, one corner a session, on each
layout's sign-off parasitics: release 1.3's final database with run 48's (run 50), and run 54's final
database (SHA-256 49d4e29a…) with the parasitics of its ``--only`` sign-off run. The script's figures for
run 54 equal sign-off's slack items to the picosecond. Skew and insertion delay are the own clock report's
(release 1.3: run 48), and power is sign-off's on the workload (release 1.3: at 115 MHz, run 48).

==========================================  ============================  ============================
Figure                                      Release 1.3 at 8.0 ns         The grade (run 54)
==========================================  ============================  ============================
WNS / TNS, slow, ``clk_core`` and related   -0.542 / -21.63 ns, 156 fail  +0.004 / 0 ns
WNS / TNS, typical                          +1.179 / 0 ns                 +1.602 / 0 ns
WNS / TNS, fast                             +2.095 / 0 ns                 +2.346 / 0 ns
Hold, fast                                  +0.024 ns                     +0.029 ns
Endpoints within 0.5 / 1.0 ns (slow)        846 / 1602                    22 / 271
``clk_core`` skew (own report)              0.483 ns                      0.360 ns
Latest register arrival, ``clk_core``       2.93 ns                       2.59 ns
Latest register arrival, ``clk_axi``        2.85 ns                       2.71 ns
Latest register arrival, ``clk_wr``         0.82 ns                       0.87 ns
Power, workload                             39.1 mW at 115 MHz            37.4 mW at 125 MHz (run 55)
==========================================  ============================  ============================

======  ===============  ===============  ===============  ===============  ==============  ==============
Bank    Read slack       Read slack       Lead, slow       Lead, slow       Input slack     Input slack
        1.3 (ns)         grade (ns)       1.3 (ns)         grade (ns)       1.3 (ns)        grade (ns)
======  ===============  ===============  ===============  ===============  ==============  ==============
0       +0.536           +0.895           1.064            1.174            +4.170          +4.528
1       +0.249           +0.886           0.594            1.175            +4.598          +4.522
2       +0.458           +1.049           1.209            1.701            +2.732          +2.732
3       +0.285           +1.054           0.972            1.701            +2.945          +2.732
4       +0.311           +0.960           0.770            1.176            +4.564          +4.960
5       +0.314           +1.170           0.769            1.444            +4.565          +4.455
6       -0.000           +1.115           0.659            1.726            +3.563          +3.017
7       -0.105           +0.825           0.791            1.204            +4.866          +3.489
======  ===============  ===============  ===============  ===============  ==============  ==============

The lead is the mean ``clk_core`` register arrival (2.840 ns for release 1.3, 2.562 ns for the grade, slow,
latest edge) less the macro's A_CLK arrival. Every macro keeps more than the 2.0 ns input reserve, and the read
registers' hold at the fast corner keeps +1.575 ns or more (release 1.3: +1.820 ns). By group, the grade's
worst paths at the slow corner are: SRAM read +0.825 ns, SRAM inputs +2.732, bank select and aligner +1.783,
step generator +0.441, overlap accumulator +0.613, normalizer +0.661, the ports +0.240 (the descriptor gate's
enable from ``ls_line[6]``), the ``clk_axi`` paths +0.004 and the rest +0.912 ns. No RTL stage was needed, so
the RTL, the logic and the cycle counts at the ports are release 1.3's.

Attempt D: an antenna diode, and the sign-off (runs 55 to 57)
-------------------------------------------------------------

``make probe-antenna RELEASE_VARIANT=125`` on run 54's GDS (SHA-256 b9464e68…) found one gate over the limit,
in 10 markers: the A input of ``_256152_`` (sg13g2_or2_1), at a cumulative ratio of 200.44 while Metal3 is
etched. Its net ``_040210_`` runs 177 um on Metal3 from the gate's Via2 before a Via3 joins it to its driver
(``_256150_``) on Metal4. Release 1.2's jumper script could not mend it: it first took the gate's two fingers
for two inputs (the marker's lower finger lies nearer B's pin), and with the pin corrected it found no Metal3 on
the gate's side to land a Metal4 jumper on, since the gate's side is Metal2 alone. The grade's ECO settings
therefore list the pin for an sg13g2_antennanp (2.0 um2 of diffusion) placed beside it after the repair, so
that the repair times the same netlist, and the ECO routes the net again with the diode on it (commit
5062501).

**Run 55** is ``make signoff RELEASE_VARIANT=125 SIGNOFF_FLAGS=--record THREADS=6`` in a clean clone whose build
folder began empty. It began at commit 2bb2a3e; after its route stage it was stopped, the clone was moved to
5062501, whose changes touch only the ECO stage and after, and the same command ran again on the same build
folder, so that make redid the stages from the routed database's extraction on. The ECO added 93 cells (the
two delays, the diode, 65 hold buffers and repairs), with no router marker, and its own extraction gave
+0.004 ns of setup and +0.030 ns of hold. Sign-off::

    SIGNOFF PASS rescaler_125: 30 passed; not applicable: rebuilt, levels, faults, record

with setup +0.00418 ns at the slow corner (+1.602 typical, +2.346 fast), hold +0.0293 ns at the fast corner,
shift setup +5.654 ns, 37.415 mW on the workload (clock network 12.69, sequential 19.24, combinational 2.53,
SRAMs 2.95 mW) against the 52.0 mW goal, a workload of 872,728 ns at 8.0 ns, drop 1.06 mV on VDD and
0.80 mV on VSS, clock-pin slew 106.8 ps at typical, and 29 of 30 mutants caught (19 of 20 in control; survivor 18
in ``rtl/write_port.sv``, which release 1.3's run caught). Every own check passed with its bad input: clock
report (``clk_core`` skew 0.360 ns, latest arrival 2.586 ns, utilization 60.5%), scan shift, reset X,
TopMetal2 and feed points. The record wrote the grade's rows of ``runs/signoff.csv``. The final database has
SHA-256 12e036ba… and the GDS 96092748…; ``make probe-antenna RELEASE_VARIANT=125`` in the same clone found
"0 markers in 0 report items".

**Run 56** is ``make signoff RELEASE_VARIANT=125 SIGNOFF_FLAGS=--release THREADS=6`` on run 55's build folder,
with the clone moved to the commit that holds the record (5f503fd)::

    SIGNOFF PASS rescaler_125: 31 passed; not applicable: rebuilt, levels, faults

with the record check passing (17 of 17 items) and every own check passing with its bad input.

**Run 57** rebuilt releases 1.1 to 1.3 with ``make eco-metal THREADS=8`` and ``make low-power-gds THREADS=8`` in a
clean clone whose build folder began empty, at the stage thread counts that the flow pins (8 for release 1.1's
flow, 7 for the low-power layout). It began at 2bb2a3e and was moved to 5062501 while release 1.1's route stage
ran, before any stage that reads the ECO script; from 02:38 to 07:38 on six cores shared with the grade's runs.
Every sum equals the released one::

    ac094507653be669c7746a70cf8f6ae4cffc2aef1ecf429dae6a7400a2ca4fd5  build/rescaler/final.odb
    a11633aff9d1ce1f88999326a347ce3057df9617b2eeb8e7b351950c0e01fd60  build/rescaler_eco/final.gds
    8411b067cffb5572ed2890bbf871ff33b5e1d93b8202bc595ec9662fd0374a64  build/rescaler_low_power/final.odb
    dc14707813f27931019eaba5a2c6a48546146abad707aef3df85b11d7288c2e4  build/rescaler_low_power/final.gds

Weaknesses that stay: the setup margin of the grade is 4 ps, on a ``clk_axi`` to ``clk_core`` path; the mutant
survivor 18 is not caught at the grade's period by the locked bench; and the kit's extra DRC rules on the grade's
GDS had not ended when this record was written.
