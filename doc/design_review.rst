Design review
=============

The first findings are faults of the plan found before design work, by readings of the plan against the
requirements; the later ones come from readings of the layout, the scripts and the run records. Each finding below is a concrete failing case. The table gives the
fix that the specification now carries and the testbench run or flow run that covers it. Testbench runs
are named by their plusargs.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 32 16

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - ``rst_core_n`` alone while the link streams: the FIFO read side is in reset while the write side
       still accepts words, which are lost. ``rst_wr_n`` alone with the FIFO at pointer 5: the write pointer
       jumps to 0 while the read side runs, reads 11 stale entries and writes them into the banks.
     - high
     - The FIFO is emptied by a handshake: the core side stops and clears its pointer first, and the write
       side clears its pointer only while the core reports a stop. ``wr_ready`` stays low until both sides
       are out of reset. The words held are discarded.
     - ``test=reset_each``, ``test=reset_link_sweep``
   * - 2
     - ``rst_core_n`` low with ``rst_axi_n`` high: a commit or debug read is answered OKAY while the logic
       behind it is in reset.
     - high
     - The AXI slave holds ``awready``, ``wready`` and ``arready`` low while the core is in reset.
     - ``test=reset_all_minimum``, ``test=reset_each``
   * - 3
     - Steps 2.0 by 2.0 are committed, then step x 4.0 is written before line 0: the active set takes the
       new step with the old reciprocal and saturates.
     - medium
     - A commit freezes the pending set: descriptor writes are refused with SLVERR until the set is applied
       at line 0.
     - ``test=commit``
   * - 4
     - Origin 0.5 and steps of 4.0: the first pair needs several reads and leaves after 14 cycles, and the
       line cannot keep 1280 pairs.
     - high
     - The 14-cycle bound and the 1280 pairs hold within the span. Beyond it a pair takes one cycle per read,
       a strobe before the end of a line ends it without ``px_last`` and counts an overrun, and the latency
       formula is stated.
     - ``test=downscale``
   * - 5
     - ``rst_axi_n`` falls just before the core edge that copies the frozen set, so the active set mixes old
       and reset bits. ``rst_core_n`` clears a macro's address register near its clock edge during a write.
     - medium
     - Every register is cleared synchronously by its own domain's synchronized reset. The core drops a
       commit whose request falls before it is applied.
     - ``test=reset_commit_sweep``, ``test=reset_link_sweep``
   * - 6
     - Window 1 covers pairs 50 to 249 and window 0 wins pairs 100 to 109: one shared walker restarts window 1
       at the wrong column. A window whose left end is hidden starts at its origin.
     - high
     - Every window has its own horizontal walker, which advances over its whole display range whether
       visible or not.
     - ``test=windows``
   * - 7
     - Step 0.25 with every cell at 100: both edges of a pixel fall in one cell, which is weighted twice. At
       step 1.0 with an integer origin the weight 1.0 is held as 0 in a 16-bit fraction.
     - high
     - A pixel whose edges fall in one cell gives it the weight ``b - a`` once. Weights are 17 bits and
       represent 1.0 exactly.
     - ``test=windows``
   * - 8
     - Strobes continue through vertical blanking and every strobed line renders, so writes get only the idle
       cycles between lines.
     - medium
     - A strobe with ``ls_line`` of 1440 or more starts no line. Writes and debug reads take every slot that
       reads no bank.
     - ``test=blanking_load``
   * - 9
     - The farthest read register is about 1,500 um of wire from the row rotate, not 1,000 um.
     - low
     - The floorplan and the aligner cycle's budget use 1,500 um.
     - Placed timing of the aligner cycle, in the trial netlist run record
   * - 10
     - Synchronous clears use a reset that asserts asynchronously: ``rst_core_n`` falling 50 ps before an edge
       reaches the D inputs of the macro address and enable registers inside their setup window, and the
       macro writes to a wrong address.
     - high
     - Reset assertion is synchronized as well as release, and no register has an asynchronous clear.
     - ``test=reset_all_minimum`` (assertion 50 ps before an edge), ``test=reset_link_sweep``; the crossings
       check of the sign-off run
   * - 11
     - Each FIFO side is reset asynchronously by the other domain's reset while its own domain runs: the head
       changes under the bank registers, or ``wr_ready`` falls inside the acquisition block's setup window.
     - high
     - Each reset reaches the other domain only through a synchronizer, the FIFO is emptied by the handshake
       of finding 1, and ``wr_ready`` is a register of the write domain.
     - ``test=reset_link_sweep``, ``test=reset_each``
   * - 12
     - No skew is budgeted between the ``clk_core`` and ``clk_axi`` ports, although paths between them are
       timed as synchronous: 200 ps of slot skew fails hold on a path repaired to zero slack.
     - high
     - The ports may differ by up to 0.30 ns either way. The constraints add that to the uncertainty between
       the two clocks, and the integration notes hand it to the chip.
     - Timing of the placed design with the inter-clock uncertainty, in the trial netlist run record
   * - 13
     - A core reset alone leaves an accepted debug read without a response, and a pending commit is lost
       on one side only.
     - high
     - An accepted debug read that the core cannot answer is completed with SLVERR. A core reset cancels a
       pending commit on both sides and STATUS reports it.
     - ``test=reset_each``, ``test=reset_commit_sweep``

Findings on the layout
----------------------

A reading of the routed layout of run 23, its scripts and its sign-off records found the cases below. Each fix
is judged on the run named in the last column.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 32 16

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 14
     - The ECO stage extracts parasitics in the session in which it then edits and routes the database.
       Extraction drops the router's patches, and the router then stops on the patched wires of untouched
       nets at macro pins and ports (DRT-1010).
     - high
     - Extraction runs in a session of its own. The ECO session loads the routed database afresh, reads each
       corner's parasitics at sign-off's scale, repairs, and routes incrementally. It is the last stage before
       the final database.
     - ECO run record
   * - 15
     - One buffer's net clocks the four east macros, and the two farthest A_CLK pins miss the SRAM's slew limit
       at every corner (0.6145 ns against 0.5952 ns at the slow corner).
     - high
     - Each macro's A_CLK has a buffer of its own beside the pin, fed from higher up the tree by the macro's
       own lead.
     - sign-off ``electrical`` of the closing run
   * - 16
     - 57 output ports are driven straight by registers, and inputs reach logic without a buffer.
     - medium
     - Every switching port has a buffer at its pin, placed before timing repair.
     - sign-off ``electrical`` of the closing run
   * - 17
     - Clock pins in the mouth of the east channel see 264 ps of slew at the typical corner. The router took
       their leaf nets and one render branch net round the congested channel mouths on Metal3, up to 2.5 mm of
       wire for a 200 um span, so that half the render registers arrived 0.6 ns after the other half.
     - high
     - Clock nets route on Metal4 and Metal5 only, which the signals leave mostly free. Leaf clusters are at
       most 40 um across. The global route stage lists every clock net that runs over twice its pins' box.
     - global route report and sign-off ``clocks`` of the closing run
   * - 18
     - ``clk_core`` skew is 0.969 ns against 0.60 ns, from the render branch's detour of finding 17.
     - high
     - As finding 17. The global route and tree stages report each clock's register arrivals.
     - own clock report of the closing run
   * - 19
     - The read path from bank 7's A_DOUT[46] misses setup by 0.275 ns: its data pin drives a buffer and a long
       wire to a far read register, and the macro's clock leads its read registers by only 0.07 ns after
       derates.
     - high
     - Each macro's lead is set from its own read and input slack, and the ECO stage repairs the read paths on
       extracted wires. The read-path budget is derived in the specification. Read registers placed beside
       their data pins added 11 to 20% to the placed wire length, and the global route of run 30 did not
       converge, so that placement is not used.
     - sign-off ``slack`` of the closing run
   * - 20
     - The floorplan computes the core from each netlist's cell area, so any change to synthesis or buffering
       moves the die.
     - medium
     - The core size is a frozen setting of the floorplan, derived in the specification, and the floorplan
       check holds the die to it.
     - ``make check-floorplan``
   * - 21
     - The closing sign-off runs from a clean clone outside the folder that holds the locked limits, so the
       ``lock`` check is not applicable.
     - medium
     - The closing run is made from a clean clone laid out as continuous integration lays it out.
     - sign-off ``lock`` of the closing run
   * - 22
     - The tree builder leaves leaf buffers outside the channels between facing macros: below the lower macros
       or at a channel's mouth or end, up to 266 um from their registers (49 leaf nets over 60 um in run 35).
       Metal2 and Metal4 are blocked over the macros, so such a leaf net runs round a macro (up to 2.0 mm of
       wire), and 23 register clock pins miss the slew limit.
     - high
     - The tree stage moves each leaf buffer farther than the cluster diameter from its registers' centre to
       the nearest row site beside it, with its dummy load.
     - tree and global-route reports, sign-off ``clocks`` and the own clock report of the closing run
   * - 23
     - The west mouth of the east lower channel runs full (about 330 horizontal wires on 428 tracks in run 35),
       and the global router picks the nets that go round without regard to timing: the worst read net of bank
       7 took 1.9 mm round the macro for a 153 um span, the only setup miss at sign-off.
     - high
     - Global routing takes the tenth of the nets with the worst slack first.
     - sign-off ``slack`` of the closing run
   * - 24
     - The render branch, behind its clock gate, reaches its registers about 0.2 ns before the ungated
       registers of ``clk_core`` (run 39: 2.877 to 3.244 ns against 3.023 to 3.484 ns at the slow corner), so
       the skew is 0.605 ns against 0.60 ns, while the other registers spread over 0.461 ns.
     - medium
     - The ECO stage puts one sg13g2_buf_1 at the render branch's root, beside its clock gate, before it
       repairs on the extracted routes (0.087 ns later at the slow corner on run 39's routed database).
     - own clock report of the closing run (run 41: 0.476 ns)
   * - 25
     - The hand-off abstract, as OpenROAD's abstract writer gives it, has no antenna figures on its pins, so a
       chip-level router and antenna check would see no gate behind an input pin and could leave a long chip
       wire on it that breaks the antenna rule in the chip's GDS.
     - medium
     - ``make views`` adds each signal pin's gate area, driver diffusion and in-block wire area per metal from
       the final database, and the abstract check requires a gate area on every input and a diffusion area on
       every output.
     - ``make views`` (commit 343449f: 254 signal pins; the check rejects an input pin without figures)
   * - 26
     - The router joined the input of ``fanout15011`` on ``net15013`` through a Metal2 segment to a 177 um
       Metal3 run that meets its driver only on Metal4, so while Metal3 is etched the gate carries the run
       alone: a cumulative ratio of 200.44 against 200 under the stricter copy of the kit's antenna deck
       (release 1.1), which the kit's deck as shipped and the block's sign-off pass.
     - medium
     - A metal-only ECO on release 1.1's routed database (release 1.2): the Via2 that joins the gate to the
       run is lifted to a Via3, and a 2.1 um Metal4 jumper comes back down to the gate's own Metal3 stub. No
       cell and no other net changes.
     - antenna probe of release 1.2's GDS (no marker); sign-off ``frozen`` (one net rerouted)
   * - 27
     - The low-power tree keeps release 1.1's sg13g2_buf_1 at the render branch's root, set for release 1.1's
       tree. If the new render branch were no longer early, the cell would make it late, push the skew over
       0.60 ns and cut hold from the ungated registers (``read_data``, ``slot``) into the render registers.
     - high
     - The branch offsets of the new tree were measured at the tree stage (slow corner): the render branch
       leads the ungated ``clk_core`` registers by 0.162 ns (release 1.1: 0.158 ns) and the descriptor
       branch by 0.091 ns (0.096 ns), so the same root delay applies.
     - run 44's and run 45's tree stage; own clock report and sign-off ``slack`` of the closing run. Run 48:
       on the extracted routes one sg13g2_buf_1 left the ``clk_core`` spread at 0.652 ns (run 45), so the ECO
       stage puts two in series; ``clk_core`` skew 0.483 ns, slack 30 of 30 items
   * - 28
     - A macro's clock lead is set against the mean register arrival and the macro's estimated read slack at
       the tree stage. With sg13g2_buf_4 leaves, whose delay moves four times as much per fF as
       sg13g2_buf_16's, a read register on an early leaf can take the lead that the estimate gave, and the
       read path misses setup at the slow corner once the routes are extracted.
     - high
     - The lead of each macro grows by its own worst read slack's shortfall against the 1.0 ns reserve, as
       in release 1.1, and the ECO stage repairs the read paths on the extracted routes.
     - sign-off ``slack`` (setup, slow corner, 5% derate) of the closing run. Run 48: setup +0.154 ns at
       the slow corner, macros 7 of 7 items
   * - 29
     - The tree stage's spread of 0.513 ns leaves 0.087 ns to the skew limit, and release 1.1's spread grew
       by 0.056 ns from the tree stage to the final layout. A leaf net that detours round a macro adds about
       0.09 ns on an sg13g2_buf_4.
     - high
     - Leaf buffers stand beside the centre of their registers (tree stage), branch nets route on Metal4 and
       Metal5, and the render branch gets its root delay, which takes the earliest registers off the
       minimum.
     - own clock report of the closing run (all three clocks). Run 48: skew 0.483, 0.284 and 0.040 ns
   * - 30
     - A clock gate, the sg13g2_buf_1 root delay or a delay cell drives the next tree buffer. At about 6 ps
       per fF these cells reach a 150 ps transition at about 20 fF, so a gate driving several sg13g2_buf_8
       inputs, or a register cluster, breaks the clock-pin slew limit.
     - medium
     - None needed: read from run 45's global-route database, each clock gate and the render root delay
       drives one cell, the sg13g2_buf_16 root buffer of its branch (17 fF). The ``clk_axi`` delay cell drives
       the two root buffers of ``clk_axi``, as in release 1.1, whose sign-off passed it.
     - sign-off ``clocks`` (clock-pin slew at the typical corner) and ``electrical`` (slew at every corner).
       Run 48: worst clock-pin slew 70.5 ps; clocks 22 of 22 and electrical 19 of 19 items
   * - 31
     - ``clk_axi`` is balanced against ``clk_core`` by cells at its root that were counted for release 1.1's
       trees. With a ``clk_core`` tree 0.47 ns shorter, the same cells would leave ``clk_axi`` late and the
       hold checks from the window registers into the descriptor registers at the fast corner would fail.
     - high
     - The tree stage counts the balance cells again on the new trees until the mean arrivals meet at the
       fast corner (run 45: 3 cells in place of release 1.1's 6).
     - sign-off ``slack`` (hold, fast corner, both modes) of the closing run. Run 48: +0.023 ns in both
   * - 32
     - Fuller 60 um clusters put chain neighbours on different leaves, and the chains cross the render,
       descriptor and window branches without lockup latches, so a Q to SCD link at the fast corner can miss
       hold in shift mode.
     - medium
     - The tree stage and the ECO stage repair hold with the scan enable left free, so the shift paths are
       repaired with the functional ones.
     - sign-off ``slack`` (hold, shift mode, fast corner) and ``check-scan-shift`` of the closing run. Run 48:
       +0.023 ns; scan shift passes through all eight chains
   * - 33
     - The render clock's stop rule depends on the enable meeting the clock gate's setup and hold at GATE.
       A tree that moves the gate's clock pin against its enable registers could move the stop by one edge,
       which a simulation without delays does not show.
     - medium
     - Sign-off times the gating checks of all ten gates in both modes, and no exception covers them.
     - sign-off ``slack`` (gating checks) of the closing run; the bench's render clock check on the netlists.
       Run 48: slack 30 of 30, gate simulation 24 of 24 items
   * - 34
     - ``clk_axi`` and ``clk_wr`` get sg13g2_buf_4 leaves too. Their insertion moves the ``wr_*`` and AXI port
       budgets and the hold at those ports, and the tree stage reports only ``clk_core``'s spread.
     - medium
     - The run record gives every clock's insertion and spread, and sign-off holds every port to its budget.
     - sign-off ``constrained`` and ``slack``; own clock report (all clocks) of the closing run. Run 48:
       constrained 19 of 19 items; means 2.706, 2.652 and 0.801 ns in the run record
   * - 35
     - The plan credited a shallower tree with a smaller derate on the read path at 2.5 ns of insertion, while
       the tree reached 2.97 ns, which leaves the read budget's derate at about 0.3 ns as before.
     - low
     - The specification states the measured insertion and the derate that follows from it.
     - sign-off ``slack`` (setup, slow corner) of the closing run. Run 48: mean ``clk_core`` insertion 2.706
       ns, setup +0.154 ns
   * - 36
     - The clock insertion falls by about 0.5 ns, which moves every port's timing against release 1.2's views,
       which the chip team holds for all four slots.
     - medium
     - The hand-off views are rebuilt from the low-power layout, and the integration notes give the new
       insertion delays and port timing.
     - ``make views`` of the release. Run 48's views pass their checks; the integration notes give the
       change
   * - 37
     - The power estimates at the tree stage reuse run 42's activity, and leave out the hold buffers that the
       ECO stage adds after routing.
     - low
     - The power figure that counts is sign-off's, from its own workload simulation of the final netlist.
     - sign-off ``power`` and the ``power_mw`` goal of the closing run. Run 48: 39.085 mW, goal passes

Findings on the 125 MHz grade's plan
------------------------------------

A reading of the specification and of the grade's plan (record The 125 MHz grade, Plan) against the grade's
clocks found the cases below. The last column names the check or run that covers each fix.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 32 16

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 38
     - The plan's room for a larger macro lead took the whole input slack (2.7 to 4.9 ns), while the
       specification keeps 2.0 ns of it for the address, data and control inputs. With that reserve, banks 2
       and 3 have 0.73 and 0.94 ns of room on release 1.3's layout.
     - medium
     - The record states the room less the reserve. The tree stage's rule already stops each lead where the
       macro's inputs reach 2.0 ns, and reports each macro's read and input slack with its lead.
     - the tree stage's macro clock report and sign-off ``slack`` (setup into the macro pins) of the grade's
       runs
   * - 39
     - Synthesis shares one write data register between banks 0 and 2, so bank 2's A_DIN[36] is fed across
       the spine, and that path limits the east banks' lead.
     - low
     - None in the netlist, whose logic stays release 1.1's. The lead rule keeps the reserve on that path as on
       any other input.
     - the tree stage's macro clock report (input slack by macro) of the grade's runs
   * - 40
     - At 8.0 ns each clock phase is 4.0 ns, and the macros' own clock buffers and the render branch's root
       delays can distort the duty cycle, while the analysis reported setup and hold only.
     - medium
     - Sign-off times the minimum period and pulse width of every clock pin, the macros' A_CLK included, at
       every corner, with no exception on them.
     - sign-off ``slack`` and ``clocks`` of the grade's closing run
   * - 41
     - Three ``clk_axi`` to ``clk_core`` paths miss by 0.077 ns at 8.0 ns on release 1.3. They carry three
       sg13g2_dlygate4sd3_1 (1.9 ns) for the 0.35 ns hold uncertainty between the clocks, and ``clk_axi``
       trails ``clk_core`` by up to 0.3 ns at the slow corner, which the shorter period no longer spares.
     - high
     - The grade's tree stage counts the ``clk_axi`` root cells on its own trees at 8.0 ns, and the repairs after
       the tree see both clocks' real arrivals (run 51: 8 root cells, ``clk_axi`` 0.071 ns ahead of
       ``clk_core`` at the slow corner and level at the fast one).
     - sign-off ``slack`` (setup from ``clk_axi`` to ``clk_core`` at the slow corner, hold both ways at the fast
       corner) of the grade's closing run
   * - 42
     - The active descriptors' clock gate misses its enable check by 0.460 ns at 8.0 ns on release 1.3.
       ``ls_line`` arrives 3.9 ns after the mean register clock and passes 7 fanout buffers and 7 gates, while
       the gate's clock pin sits 1.68 ns ahead of the registers. An RTL stage that registers line 0's compare
       would apply the set one line late, which the specification forbids.
     - high
     - No RTL stage. The repairs after the tree and at global route time the gating check with the gate's real
       clock arrival at 8.0 ns and rebuffer ``ls_line``'s fanout, and the ECO stage repairs what is left on the
       extracted routes.
     - sign-off ``slack`` (gating checks) and the bench's ``test=commit`` of the grade's closing run
   * - 43
     - The render gate's and the pending gates' enable checks are not in the analysis, and a late enable at
       the render gate would move its stop by an edge.
     - medium
     - Sign-off times the gating checks of all ten gates in both modes, and no exception covers them. The
       locked bench checks the render clock's stop rule on the RTL and both netlists at the grade's period.
     - sign-off ``slack``, ``bench`` and ``gatesim`` of the grade's closing run
   * - 44
     - Three RTL levers (normalizer, active gate, step generator) each cost the one spare cycle between the
       strobe and the first pair, so two of them would break the 14-cycle bar.
     - medium
     - The plan takes physical levers first and at most one stage on the strobe's path. A stage in the
       divider's step selection is off that path and costs no latency.
     - the bench's workload figures (first pair, pixels a cycle) of the grade's closing run
   * - 45
     - The write FIFO's pointer crossings are bounded at 8.0 ns, which now equals the interval at which the
       read pointer can change, so the bound alone no longer keeps a Gray pointer's bits within one step.
     - medium
     - The bound stays at the specification's 8.0 ns. The spread of a pointer's bits is at most the latest
       arrival among them, which the record of each judged layout states (release 1.3 at 8.0 ns: the
       crossings keep +5.527 and +5.707 ns, so every bit arrives within 2.5 ns).
     - sign-off ``slack`` (bounded paths) and ``crossings`` of the grade's closing run, with the worst crossing
       arrival in its record
   * - 46
     - The grade's own placement stitches every chain again, and release 1.3's worst hold is a scan input with
       23.5 ps.
     - medium
     - Placement stitches eight chains by location, one clock each, with no chain ending on a synchronizer,
       and every repair works with the scan enable free, so shift paths are repaired with the functional ones.
     - ``check-scan-shift``, sign-off ``slack`` (hold, both modes) and ``crossings`` of the grade's closing run
   * - 47
     - One period setting would give ``clk_axi`` 80 ns in shift mode, or make the 8.0 ns bounds follow the
       period.
     - low
     - None needed: the constraints set 40 ns on every clock in shift mode and derive ``clk_axi`` from the
       setting in the functional modes only, and the bounds stay 8.0 ns.
     - ``make check-constraints-grade`` in CI (``clk_core`` at 8.0, 40.0 and 8.0 ns in the func, shift and
       implement modes) and sign-off ``sdc`` against the grade's limits
   * - 48
     - The shared constraints file and a placement option hook change for the grade, which could change what
       releases 1.1 to 1.3 build.
     - high
     - The setting defaults to 8.696 ns and the hook adds nothing unless a block's setup sets it. Release
       1.1's floorplan and placement databases were rebuilt with both changes to their former SHA-256 sums.
     - the rebuild of releases 1.1 to 1.3 from an empty build folder after the grade's flow has landed
   * - 49
     - Power at 125 MHz is release 1.3's figure scaled, not a figure of the grade's layout.
     - medium
     - The figure that counts is sign-off's, from the grade's workload run at 8.0 ns on its final netlist,
       against the ``power_mw`` goal of 52.0 mW. The grade keeps the low-power tree's sg13g2_buf_4 leaves.
     - sign-off ``power`` and ``goals`` of the grade's closing run
   * - 50
     - The analysis timed release 1.3 while the grade starts from release 1.1's floorplan database.
     - low
     - None needed: releases 1.1 to 1.3 have the same synthesized netlist and floorplan, and release 1.3 was
       placed as release 1.1. The grade's frozen items are judged against that floorplan database.
     - sign-off ``frozen`` of the grade's closing run. Run 52 showed that logic cannot be kept against that
       database, which holds the scan flip-flops before the placement stage stitches them (8,059 registers
       differ); the grade keeps ports, pins, pin order and outline (run 55: 4 of 4), and equiv and rtl prove
       the logic
   * - 51
     - The integration notes give reset lengths in 115 MHz cycles, and the supply current, chain lengths and
       port cells change with a new layout.
     - medium
     - The integration notes of the grade give its clocks, the reset lengths in its cycles (300 ns is 38
       ``clk_core`` and 19 ``clk_axi`` cycles), its supply current, insertion delays and Liberty views.
     - ``make views`` of the grade's release and its view checks (each model within 0.02 ns of the block at
       every data port)
