Rescaler specification
======================

The rescaler renders one analog channel's persistence database into up to eight display windows for the
color mapper of the display ASIC. The database holds 256 time columns by 128 vertical rows of 8-bit
saturating hit counts. Each display pixel covers a rectangular footprint of the database. Its intensity is
the sum of the cells under the footprint, with the edge cells weighted by their fractional overlap, divided
by the footprint area and scaled to 16 bits.

The block is named ``rescaler``. It is flat, runs at 115 MHz on IHP SG13G2 and is placed unchanged in the
four channel slots of the chip. Ports and registers are specified in the Rescaler interface document. The
banking is specified in the Rescaler memory map document.

Data flow
---------

The acquisition block writes the database over a 64-bit valid/ready link in vertical blanking. Each link word
holds 8 adjacent cells of one row and is written through an asynchronous FIFO into one of eight
512 x 64 SRAM banks.

For each display line, a strobe on ``ls_strobe`` starts the rendering of 1280 pixel pairs (2560 pixels). The
step generator finds the window that covers each pair, walks the footprint edges and issues window reads.
One read of all eight banks returns any window of 4 rows by 8 columns. The window aligner orders those 32
cells, the horizontal accumulator weights and sums them along each row for both pixels, the vertical
accumulator weights and sums the rows, and the normalizer multiplies by the window's reciprocal of the
footprint area. The output stage presents one pair per cycle on ``px_data``.

Coordinates and fields
----------------------

Source coordinates are unsigned integers in units of 2\ :sup:`-16` cell (16 fraction bits). Column ``c``
covers coordinates ``[c * 65536, (c + 1) * 65536)``, and rows alike. Display coordinates count pixel pairs
horizontally (0 to 1279) and lines vertically (0 to 1439).

Each window ``w`` (0 to 7) has the descriptor fields below. Their register layout is in the interface
document.

========  ======  ==========================================================
Field     Bits    Meaning
========  ======  ==========================================================
``EN``    1       window enabled
``X``     11      first display pair
``W``     11      width in pairs (0 covers nothing)
``Y``     11      first display line
``H``     11      height in lines (0 covers nothing)
``OX``    24      source x of the left edge of the first pixel (8.16)
``OY``    24      source y of the top edge of the first line (8.16)
``SX``    20      source columns per pixel (4.16), 0x01000 to 0xFFFFF
``SY``    20      source rows per line (4.16), 0x01000 to 0xFFFFF
========  ======  ==========================================================

A step written below 0x01000 (1/16) is stored as 0x01000, so that the footprint area is never below
1/256 cell and the reciprocal fits its format.

Coverage
--------

Window ``w`` covers pair ``k`` of line ``l`` when ``EN`` is set, ``Y <= l < Y + H`` and
``X <= k < X + W``. The covering window of a pair is the lowest-numbered window that covers it. A pair that
no window covers is uncovered, and both its pixels are 0.

Footprint
---------

For pair ``k`` of line ``l`` in its covering window::

    x0 = OX + 2 * (k - X) * SX          left edge of the left pixel
    y0 = OY + (l - Y) * SY              top edge of the line

The left pixel covers ``[x0, x0 + SX)`` horizontally, the right pixel ``[x0 + SX, x0 + 2 * SX)``, and both
cover ``[y0, y0 + SY)`` vertically.

The hardware produces these values with walkers. The vertical walker of a window is loaded with ``OY`` at the
strobe of line ``Y`` and advances by ``SY`` at each later strobed line that the window covers. The
horizontal walker of a window is loaded with ``OX`` at the start of each line and advances by ``2 * SX``
after each pair of its display range, whether the window is visible at that pair or hidden by a
lower-numbered one. Lines must therefore be strobed in order within a frame, from line 0 upwards, as the
panel timing does. A blanking strobe (line 1440 or more) may come at any time, within a frame too, and is
ignored.

Cells and weights
-----------------

An interval ``[a, b)`` of coordinates touches the cells ``first = a >> 16`` to ``last = (b - 1) >> 16``,
which are ``n = last - first + 1`` cells. The weight of cell ``i`` of the interval is its overlap:

========================  =====================================
Cell                      Weight
========================  =====================================
``first == last``         ``b - a``
``i == first``            ``(first + 1) * 65536 - a``
``i == last``             ``b - last * 65536``
any other                 65536
========================  =====================================

Every weight lies in 1 to 65536, so 1.0 is represented exactly as 65536 (17 bits). The column weights of a
pixel add up to ``SX`` and the row weights to ``SY``.

Cells outside the database (row 128 or more, column 256 or more) read as 0. Coordinates never wrap.

Reads and the span
------------------

The sizing parameter ``SPAN`` (2 or 3) sets the lanes of the accumulators: each pixel has ``N = SPAN + 1``
column lanes in each of ``N`` rows. A pixel whose footprint touches at most ``N`` columns and ``N`` rows is
within the span, and this always holds for steps of at most ``SPAN``.

A pair is rendered in one or more window reads:

- The rows of the footprint are split into vertical chunks of ``N`` rows from the first row. The last chunk
  holds the remainder.
- If each pixel touches at most ``N`` columns, one horizontal group holds both pixels with all their
  columns. Otherwise the groups are the left pixel's column chunks of ``N`` columns, from its first column,
  followed by the right pixel's chunks. Such a group holds one pixel only.
- The reads are every vertical chunk (outer loop) with every group (inner loop), so
  ``reads = vertical chunks * groups``. An uncovered pair takes one read slot and reads no bank.

A read at row origin ``r0`` (the chunk's first row) and column origin ``c0`` (the group's first column)
returns rows ``r0`` to ``r0 + 3`` and columns ``c0`` to ``c0 + 7``. Every cell that a pixel uses in that read
lies inside it.

Arithmetic
----------

Each read adds to an accumulator per pixel. For a pixel ``p`` in the group of a read, with its columns ``C``
in the group and the chunk's rows ``R``::

    H(r)  = sum over c in C of  wx(c) * D(r, c)          for each r in R
    Hq(r) = H(r) >> 8
    V     = sum over r in R of  wy(r) * Hq(r)
    Acc  += V >> 16

``wx`` and ``wy`` are the weights of the footprint, ``D`` is the database. A pixel outside the read's group
adds nothing. ``H`` is below 2\ :sup:`26`, ``V`` below 2\ :sup:`36`, and ``Acc`` below 2\ :sup:`24`.

The hardware forms ``H`` with an edge multiplier for the first and the last column of the group (the last
only when the group has two or more columns of that pixel) and adds the columns between them with weight 1.
``V`` is formed in the same way from the chunk's first and last rows.

Each window has a reciprocal ``R`` (16 bits) and a shift ``S`` derived from its footprint area
``A = SX * SY`` (40 bits, 32 fraction bits)::

    Q = floor(257 * 2^47 / A)        always 32896 to 257 * 2^23
    k = max(0, bitlength(Q) - 16)
    R = Q >> k                       always 2^15 to 2^16 - 1
    S = 23 - k                       always 7 to 23

A covered pixel's intensity is ``min(65535, (Acc * R + 2^(S - 1)) >> S)``. The truncations of ``H`` and
``V`` lose up to 1/256 of a count per row and per read, so an area of cells at 255 gives slightly less than
65535 when its footprint is small (65293 for steps of 0x1067 by 0x1067 inside one cell).

Pipeline and latency
--------------------

The strobe and the line number are captured at edge 0. The table lists what each register holds after each
edge for the first read of a line.

====  =========================================================================
Edge  Register
====  =========================================================================
0     strobe and line number, at the east edge
1     line setup: covered windows, vertical walkers, reciprocals
2     covering window and horizontal edges of the pair
3     source row and column, edge weights, bank addresses (the read slot)
4     address registers beside the macros
5     macro access
6     read registers beside the data pins
7     aligner output, in row order
8     horizontal edge products
9     horizontal row sums
10    vertical edge products
11    vertical sums, accumulated over the pair's reads
12    normalizer product
13    rounded pair in the output register, ``px_valid`` high
====  =========================================================================

The read slots of a line follow each other without gaps from edge 3. With ``s(k)`` the sum of the reads of
pairs 0 to ``k``, pair ``k`` is registered in the output at edge ``12 + s(k)``. A line whose pairs all lie
within the span therefore shows its first pair at edge 13 and a pair in every cycle after it, and a pair that
needs ``n`` reads follows the previous pair after ``n`` cycles, with ``px_valid`` low in between. Pair 1279
carries ``px_last``.

A line is finished when its last pair has been registered in the output. A strobe captured before that ends
the line: the pairs that would reach the output at the next edge or later are dropped, the line has no
``px_last``, and the overrun count increments. A strobe with a line number of 1440 or more starts no line and
ends none.

Bank access
-----------

Rendering, link writes and debug reads meet on the banks. A read slot of a covered pair reads all eight
banks. Any other slot, and every cycle in which no line is rendering, is free: it serves first a waiting
debug read and otherwise the oldest word in the write FIFO. The cycles before a line's first read slot are free
too, except that the cycle after the edge of a strobe that ends a line still holds the ended line's next read
slot, if it has one. Rendering therefore never waits for a write or a debug read. The order of a link write
and a rendered read of the same cell within one frame is free.

A bank is read only in two cases. Every bank is read in each read slot of a covered pair, so bank reads
fall between a line's strobe and the registration of its last pair. One bank, the one that bits ``[11:9]`` of
``DBG_ADDR`` select, is read once for each read of ``DBG_DATA_LO``, between the read's address handshake and
its response. In every other cycle each bank's read enable (``A_MEN`` with ``A_REN`` at the macro) is low, so
a bank draws no read current while no line is rendering and no debug read of it is waiting.

Descriptor commit
-----------------

The host writes the pending descriptors over AXI4-Lite and then writes COMMIT. From that write until the set
is applied, the pending set is frozen: descriptor writes are refused with SLVERR and change nothing. A shared
sequential divider in the core domain derives ``R`` and ``S`` of all eight windows from the frozen set in at
most 400 ``clk_core`` cycles. The frozen set and its reciprocals become active at the first line-0 strobe
captured after the divider has finished, and that line is rendered with them. The commit is then complete.

Clocks
------

=============  ===========  ==================================================================
Clock          Period       Source
=============  ===========  ==================================================================
``clk_core``   8.696 ns     chip clock generator, half the 230 MHz panel pixel clock
``clk_axi``    17.392 ns    ``clk_core`` divided by two outside the block, rising with every
                            second ``clk_core`` rising edge
``clk_wr``     10 ns        acquisition block, asynchronous to the other two
=============  ===========  ==================================================================

The 125 MHz grade (release 2.0) runs ``clk_core`` at 8.000 ns, half of a 250 MHz pixel clock, and ``clk_axi``
at 16.000 ns, still ``clk_core`` divided by two; ``clk_wr``, the shift clocks, the port budgets in nanoseconds
and every other limit are as stated here. The constraints take the ``clk_core`` period from one setting,
``core_period_ns`` (8.696 ns unless set), and derive ``clk_axi`` from it.

All three clocks run continuously in functional operation.

``clk_axi`` is timed as a clock related to ``clk_core``. The ports ``clk_core`` and ``clk_axi`` may arrive
with up to 0.30 ns of skew in either direction, which the constraints add to the uncertainty between the two
clocks. Signals between them are levels, held for at least two ``clk_core`` cycles, and each side detects
their changes with its own registers. Signals between ``clk_wr`` and ``clk_core`` cross through two-flop
synchronizers: the Gray-coded FIFO pointers and the reset handshake.

Resets
------

Each domain has an active-low reset port (``rst_core_n``, ``rst_axi_n``, ``rst_wr_n``). Each is synchronized
into its own domain by a two-flop synchronizer, and the synchronized reset clears the domain's registers
synchronously, in assertion as in release. No register is cleared asynchronously, so that no clear can break
the setup of a macro or of a register in a running domain. The clocks must run during reset.

The minimum length of every reset is 300 ns with all three clocks running (35 ``clk_core``, 18 ``clk_axi``,
30 ``clk_wr`` cycles; 38 ``clk_core`` and 19 ``clk_axi`` cycles at the 125 MHz grade). The longest sequence that a reset must complete is the FIFO handshake below, about five
``clk_wr`` and three ``clk_core`` cycles (76 ns), so the minimum leaves a margin of about four.

The write FIFO is cleared by a handshake, because either side's reset must empty it while the other side
runs. The core side stops reading and clears its read pointer while the core is in reset or while it sees,
through a synchronizer, that ``rst_wr_n`` is low. It reports that it has stopped to the write side through a
synchronizer. The write side holds ``wr_ready`` low while the write domain is in reset, while it sees
``rst_core_n`` low through a synchronizer, or while the core side reports a stop. It clears its write pointer
only while the core side reports a stop. A pointer therefore never changes while the other side can act on
it.

What each reset does alone:

==============  ===========================================================================================
Reset           Effect
==============  ===========================================================================================
``rst_core_n``  Core registers cleared: active descriptors (all windows disabled), walkers, pipeline
                (``px_valid`` low), overrun count, divider. The FIFO words not yet written are discarded.
                The AXI slave holds ``awready``, ``wready`` and ``arready`` low while the core is in reset,
                cancels a pending commit (STATUS shows it) and answers an accepted debug read with SLVERR.
                The database contents and the pending descriptors are kept.
``rst_axi_n``   AXI slave, pending descriptors, debug address and commit state cleared. The core drops a
                pending commit and keeps rendering with the active set.
``rst_wr_n``    ``wr_ready`` low, and the FIFO words not yet written are discarded. The core keeps
                rendering, and words already in the banks are kept.
==============  ===========================================================================================

Modes
-----

In ``func``, ``scan_mode`` and ``scan_en`` are 0. In ``shift`` both are 1 and all three clock ports run at
25 MHz (40 ns). ``scan_mode`` bypasses the reset synchronizers, so that the reset ports control the clears
directly, and holds the test enables of the clock gates high. There are eight scan chains, stitched by
placement: six on ``clk_core``, one on ``clk_axi`` and one on ``clk_wr``. No chain mixes clocks or ends on a
synchronizer's first stage.

Units
-----

=======================================  ===============  ==================================================================
Module                                   Domain           Function
=======================================  ===============  ==================================================================
``rescaler``                             all              top level: reset synchronizers, units, scan ports
``axi_regfile``                          ``clk_axi``      AXI4-Lite slave, pending descriptors, commit, status, debug read
``descriptor_commit``                    ``clk_core``     commit handshake, active descriptors and reciprocals
``reciprocal_divider``                   ``clk_core``     shared sequential divider for ``R`` and ``S``
``step_generator``                       ``clk_core``     line control, walkers, covering window, read slots, bank addresses
``write_port``                           both             asynchronous write FIFO with its reset handshake
``database``                             ``clk_core``     bank arbitration, address and read registers, eight banks
``sram_bank``                            ``clk_core``     wrapper of one RM_IHPSG13_1P_512x64_c2_bm_bist
``window_aligner``                       ``clk_core``     bank select, column shift and row rotate
``horizontal_accumulator`` ``clk_core``                   sixteen edge multipliers and row sums
``vertical_accumulator``                 ``clk_core``     vertical edge products, sums and the pair accumulators
``normalizer``                           ``clk_core``     reciprocal product, rounding and saturation
``output_stage``                         ``clk_core``     pixel pairs, ``px_last``, overrun count
``clock_gate``                           any              wrapper of sg13g2_slgcp_1
``cdc_sync``                             any              two-flop synchronizer
``reset_sync``                           any              reset synchronizer with the scan bypass
=======================================  ===============  ==================================================================

The render pipeline runs on a gated ``clk_core`` that is enabled while a line is rendering, while any
pipeline stage holds a read, and during reset. The pending descriptors of each window run on a clock gated by
writes to that window.

Size
----

At SPAN 2, the smaller of the two allowed spans, the block is about 63,000 logic cells as sign-off counts them,
without buffers and tie cells. The first synthesis at SPAN 2 gave 76,999 cells without the buffers that ABC
adds, and the netlist of RTL freeze has 72,858, of which sign-off counts 63,123 as logic cells. The other 9,735
are buffers and tie cells, about 8,000 of them ties for the flops' reset pins (first synthesis run record). Most
of the size lies in the horizontal accumulator, whose sixteen edge multipliers and middle sums have ``N`` lanes
each. The first plan of 31,000 cells was made before the lanes were sized, and the locked cell figure of 62,000,
twice that plan, comes from it.

Floorplan
---------

The outline is a rectangle twice as wide as it is high, long west to east. It was sized at RTL freeze for
52% starting utilization including the macros, on the netlist of RTL freeze with plain flops, and does not follow
later netlists. That netlist has 0.999 mm\ :sup:`2` of cells without the buffers that mapping adds, and the
eight macros take 1.201 mm\ :sup:`2` (784.48 x 191.34 um each), so the core is
``sqrt((0.999 + 1.201) / 0.52 / 2)`` = 1.454 mm high and twice that wide. On the row grid (3.78 um) and the site
grid (0.48 um) this is 385 rows of 2910.72 um, a core of 2910.72 x 1455.30 um, at which that netlist fills 51.9%.
The margin to the die is 10 um rounded up to the grids (10.08 um at the sides, 11.34 um at the top and bottom),
so the die is 2930.88 x 1477.98 um (4.332 mm\ :sup:`2`). The flow takes the core size from the block's floorplan
settings and checks it against the grids. The plan's 2600 x 1300 um assumed 0.55 mm\ :sup:`2` of cells.

The netlist that is placed has a scan flop in place of each of its 8,051 flops, 0.117 mm\ :sup:`2` more, and
starts at 54.7% (run 58, on the floorplan stage's database after scan replacement, from which every release
starts). This misses the 52% target and is listed open: 52% with the scan flops would need a core of about
4.46 mm\ :sup:`2`, beyond the frozen outline and the die-area goal.

=======================  ===================================================================================
Region                   Contents and size
=======================  ===================================================================================
west and east columns    four macros each, flush with the north core edge, 40 um from the west and east core
                         edges. Each column holds two facing pairs: the upper macro of a pair is R0 (pins
                         south), the lower one MX (pins north), so both pin edges face a 90 um channel. The
                         pairs stand back to back 30 um apart. Column height 4 x 191.34 + 2 x 90 + 30 = 975 um.
channels                 the address, data-in and read registers of the pair's two banks (about 300 flops on
                         784 x 90 um). The pairs are the row phases, so each channel serves only its own banks.
spine                    1,254 um between the columns: row rotate, accumulators, normalizer, step generator
south strip              476 um under the columns: register file in the middle, write FIFO at the west end,
                         line-start and output registers at the east end
=======================  ===================================================================================

==========  =========  ======  ==================================================
Column      Slot       Bank    Row phase, orientation
==========  =========  ======  ==================================================
west        1 (top) 0          phase 0, R0
west        2          1       phase 0, MX
west        3          4       phase 2, R0
west        4          5       phase 2, MX
east        1 (top) 2          phase 1, R0
east        2          3       phase 1, MX
east        3          6       phase 3, R0
east        4          7       phase 3, MX
==========  =========  ======  ==================================================

The farthest read register is at the outer end of a channel, about 1,400 um along it and 250 um across from
the middle of the spine, so the aligner cycle carries some 1,650 um of wire.

No cell is placed in the 40 um strips between the columns and the west and east core edges, nor in the 30 um
gaps between back-to-back pairs, because a cell there can reach the rest of the block only across a macro,
where Metal2 to Metal4 are blocked. A channel holds its banks' address, data and read registers, about
25,000 um\ :sup:`2` of its 70,600 um\ :sup:`2`, so placement is capped at 40% density there. Without the cap, the
placer filled the lower channels with spine logic, and the trial global route overflowed at their mouths and
across the macros beside them.

Every port that switches has a buffer (sg13g2_buf_4) at its pin, placed before any timing repair, so that the
port budgets are timed with it and no register or long net is seen from outside the block. The clock ports
feed their trees directly, and the two constant response bits (``s_axi_bresp[0]`` and ``s_axi_rresp[0]``) are
driven by tie cells.

Power grid
----------

The grid has Metal1 followpins on the rows, TopMetal1 straps (4 um, a VDD and VSS pair about every 100 um)
over the whole core, which are the block's supply pins, and Metal5 straps (4 um every 40 um) across the macros,
where they cross the macros' Metal4 pins (VDD!, VDDARRAY! and VSS!) and are crossed by TopMetal1 in turn.
VDDARRAY! joins VDD. Nothing is drawn on TopMetal2.

The straps are sized for about 160 mA per supply: 70 mA for the eight macros at 115 MHz (typical datasheet
figure) and up to 100 mW of logic at 1.2 V. A TopMetal1 pair every 100 um carries about 6 mA, which drops less
than 1 mV over the 200 um between two straps of the chip grid. A cell row reaches TopMetal1 at most 50 um away,
and its rail current is a small fraction of the Metal1 limit. Each macro draws about 9 mA over ten Metal5
straps. The 3% drop target (36 mV) therefore falls mostly to the chip grid above the block, which the
integration notes state. Metal5 straps over the cell area were left out, because the grid generator cannot cut
the Metal1 to TopMetal1 via stacks around parallel Metal5 straps, and the drop above needs none.

Clock structure
---------------

Each clock has its own tree, within the kit's fanout limit of 8. The ``clk_core`` tree serves the macro clock
pins in the channels and the registers beside them with the least skew between a macro and its read registers.
Clock gates (sg13g2_slgcp_1 with the test enable) switch off the render pipeline from the aligner to the output
register when no line is rendering, each window's pending descriptors between writes, and the active
descriptors except at a commit's application.

The render clock runs from a strobe until the last pair of the line has left the output register, and while
the core domain is in reset, so that the synchronous clears take effect. It then stops: from the fourth
``clk_core`` edge after the latest of the last strobe, the registration of the last line's last pair and the
release of the core reset, the render clock has no rising edge until the next strobe.

The low-power layout (release 1.3) builds every tree from sg13g2_buf_4 leaves and sg13g2_buf_8 branches under an
sg13g2_buf_16 root, with leaves of up to 8 sinks within 60 um and a buffer every 200 um along the branches. An
sg13g2_buf_16 leaf, as the tree builder chooses by default, loads its branch like six register clock pins and
draws four times the internal power of an sg13g2_buf_4, and the clock network of such a tree drew 33.6 of
59.3 mW on the workload in release 1.2 (run record Workload power of release 1.2).

The tree builder balances each clock on its own, and gives the ``clk_core`` registers a mean insertion delay of
about 3.2 ns at the slow corner in release 1.2 and 2.71 ns in release 1.3 (run 48). Because the two are timed as related, delay
cells are added at the ``clk_axi`` root until the mean arrivals meet at the fast corner, where the hold checks
between them lie. The cells slow down more than the tree at the slow corner, so ``clk_axi`` may arrive up to
0.3 ns after ``clk_core`` there, which the paths from ``clk_axi`` to ``clk_core`` can spare.

The SRAM read is the longest path into a register. At the slow corner its budget is:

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

Against the 8.696 ns period this leaves 0.79 ns, from which the derates of the two clock paths take about
0.3 ns (5% of about 3 ns of tree, late at the macro and early at the register). Each macro's A_CLK therefore has
a buffer of its own beside the pin, fed from higher up its branch of the tree, so that the pin leads the mean
register arrival by at least 0.5 ns. A macro whose estimated read slack after the tree is below 1.0 ns leads by
the shortfall more, as long as its address, data and control inputs keep 2.0 ns of slack, since those paths
have 5 to 6 ns to spare. A data pin drives a buffer beside it and a long wire to its read register, which the
placer puts near the aligner logic that the register feeds, and that costs about 1.3 ns (run 23: 0.50 ns in the
buffer and 0.81 ns in the multiplexer's slow input). Placing the read registers beside their data pins instead
added 11 to 20% to the placed wire length, and the global route of run 30 then ended with 11,198 overflows, so
the lead and the ECO stage carry the read path.

Clock nets are routed on Metal4 and Metal5. On Metal3, which the signals fill most, the router took clock nets
round the congested channel mouths (run 23: 2.5 mm of wire for a 200 um span on one render branch, which put
half the render registers 0.6 ns behind the other half).

The tree builder balances each gated branch only coarsely against the ungated registers: on run 39's layout the
render branch reached its registers about 0.2 ns before the rest of ``clk_core``. The ECO stage therefore puts a
weak buffer (sg13g2_buf_1, about 0.09 ns at the slow corner) at the root of the render branch, beside its clock
gate, before it repairs on the extracted routes (run 41: skew 0.476 ns). In the low-power layout the render
branch leads by about 0.3 ns (run 45), and two such buffers go in series (run 48: skew 0.483 ns). In the
125 MHz grade's tree the active descriptors' branch leads instead (run 52: 1.98 to 2.20 ns against 2.23 to
2.54 ns for the ungated registers), and the two buffers go ahead of that branch's clock gate, on its CLK pin,
so that the gate's enable check gains their delay with the branch (run 54: skew 0.360 ns).

At the grade's 8.000 ns the read budget above leaves 0.09 ns before the clock paths' derates, so the leads
carry the read: the grade's tree gave leads of 1.17 to 1.73 ns and read slacks of +0.83 to +1.17 ns, with
every macro's inputs keeping more than their 2.0 ns (run 54; the record The 125 MHz grade).

The clock trees are judged on the final layout against these targets at the slow corner: a skew of at most
0.60 ns between the registers of one clock (the macros lead on purpose and are reported apart), an insertion
delay of at most 4.5 ns, and a final utilization of at most 70% including the macros.
