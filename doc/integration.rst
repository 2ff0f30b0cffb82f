Rescaler integration notes
==========================

The rescaler is a hard block that is placed unchanged in the four channel slots of the display ASIC. This document
states what the chip must provide and respect around it in each slot. Ports and registers are in the Rescaler
interface document, and the banking in the Rescaler memory map document. Figures are from release 1.3, the
low-power layout (run 48 of the run table), unless another run is named. Release 1.3 keeps release 1.1's
logic, placement of the logic, outline, pins, supply straps and port budgets, and has a new clock tree and
everything routed after it. Release 1.2 (run 42), the metal-only ECO of release 1.1, differs from release 1.1
(run 41) in the wiring of one net only, and its timing figures equal release 1.1's to the picosecond. Release
1.0 (run 35) has the same outline, pins, supply straps and port budgets; it drew 59.8 mW on the same workload,
with 1.87 mV of drop on ``VDD`` and 1.43 mV on ``VSS``.

What changes for the chip from release 1.3 to release 2.0
---------------------------------------------------------

Release 2.0 is the 125 MHz grade of the same block, for the same four slots; release 1.3 stays the 115 MHz
hand-off. Release 2.0 keeps release 1.1's RTL, logic, floorplan, outline, pins, pin order, supply straps, feed
points and port budgets, and has a placement, scan stitching, clock tree and routing of its own at the grade's
clocks (run 56 of the run table, the release-bar run of ``signoff/rescaler_125.toml``; figures from run 55,
its record run on the same build folder).

=============================  ==============================  =================================
Item                           release 1.3 (run 48)            release 2.0 (run 56)
=============================  ==============================  =================================
``clk_core``, functional       8.696 ns (115 MHz)              8.000 ns (125 MHz)
``clk_axi``, functional        17.392 ns                       16.000 ns, ``clk_core`` / 2
``clk_wr``, functional         10 ns                           10 ns
every clock in shift           40 ns                           40 ns
cycle counts at the ports      13 cycles strobe to first pair  unchanged
pixels a cycle                 2                               unchanged
power on the workload, a slot  39.1 mW at 115 MHz              37.4 mW at 125 MHz
clock network power            15.5 mW                         12.7 mW
mean current, each supply      32.6 mA                         31.2 mA
static drop, VDD / VSS         1.09 / 0.98 mV                  1.06 / 0.80 mV
``clk_core`` register arrival  2.442 to 2.925 ns, mean 2.706   2.227 to 2.586 ns, mean 2.442
``clk_axi`` register arrival   2.564 to 2.847 ns, mean 2.652   2.364 to 2.710 ns, mean 2.448
``clk_wr`` register arrival    0.779 to 0.818 ns, mean 0.801   0.830 to 0.868 ns, mean 0.852
macro A_CLK arrival            --                              0.797 to 1.322 ns
outline, pins, LEF pin shapes  --                              unchanged; antenna figures differ
port budgets                   --                              the same nanoseconds
resets, 300 ns low (cycles)    35 / 18 / 30                    38 / 19 / 30
=============================  ==============================  =================================

Arrivals are at the slow corner, from the port to the register clock pins (own clock report, midway between
the early and late arrival). Reset cycles are ``clk_core`` / ``clk_axi`` / ``clk_wr``. The grade draws less
than release 1.3 at a higher clock mainly in its clock network, 12.7 mW against 15.5 mW (run 55's power
report); the cause was not analysed. The port budgets count from the mean register clock arrival, so they keep their
nanoseconds, and each is a larger share of the shorter period: ``ls_*`` inputs 3.9 of 8.0 ns, ``px_*``
outputs 3.5 of 8.0 ns, ``s_axi_*`` 9.6 of 16.0 ns. The chip's logic on those ports must meet the same budgets
at the faster clocks. The strobe-to-first-pair latency of 13 cycles is 104 ns at 8.0 ns (113 ns at 8.696 ns).
The ``clk_core`` and ``clk_axi`` ports of a slot must still be within 0.30 ns of each other in either
direction.

Release 2.0's Liberty views are written at the grade's clocks (``clk_core`` 8.0 ns, ``clk_axi`` 16.0 ns), one
corner a session, from its own final database. Their arcs count from the clock ports, so they move with the
insertion delay: earlier by about 0.26 ns for ``clk_core`` and 0.20 ns for ``clk_axi``, and later by about
0.05 ns for ``clk_wr`` at the slow corner, against release 1.3's. That figure follows from the mean arrivals;
the two releases' Liberty views were not compared arc by arc. The chip's timing must be run with release 2.0's
Liberty views and SPEF at the 125 MHz clocks. The chip should still budget 160 mA a supply for each slot, as
the block's grid is sized.

What changes for the chip from release 1.2 to release 1.3
---------------------------------------------------------

==============================  ============================  ============================
Item                            release 1.2 (run 42)          release 1.3 (run 48)
==============================  ============================  ============================
power on the workload, a slot   59.3 mW                       39.1 mW
mean current, each supply       49.4 mA                       32.6 mA
static drop, VDD / VSS          1.74 / 1.68 mV                1.09 / 0.98 mV
``clk_core`` register arrival   3.006 to 3.482 ns             2.442 to 2.925 ns, mean 2.706
``clk_axi`` register arrival    up to 3.43 ns                 2.564 to 2.847 ns, mean 2.652
``clk_wr`` register arrival     up to 0.95 ns                 0.779 to 0.818 ns, mean 0.801
outline, pins, LEF pin shapes   --                            unchanged
port budgets                    --                            unchanged
==============================  ============================  ============================

Arrivals are at the slow corner, from the port to the register clock pins. The port budgets count from the
mean register clock arrival, so they are unchanged; the Liberty views' arcs and checks, which count from the
clock ports, move earlier by about the change of the mean arrival (about 0.5 ns for ``clk_core`` and
``clk_axi`` at the slow corner). That figure follows from the insertion delays; the two releases' Liberty views
were not compared arc by arc. The chip's timing must be run again with release 1.3's Liberty views and
SPEF. The chip should still budget 160 mA a supply for each slot, as the block's grid is sized.

Outline and pins
----------------

The die is 2930.88 x 1477.98 um, fixed at RTL freeze (see Floorplan in the Rescaler specification). The block
is placed unturned (R0) in every slot, so that each pin edge faces the block it connects to. The north edge
abuts the neighbouring block and has no pins. The other pins are on Metal2 and Metal3, each with a buffer
(sg13g2_buf_4) inside the block next to it:

=====  =====================================================================
Edge   Pins
=====  =====================================================================
west   database write link (``wr_*``), beside the acquisition block
east   line start (``ls_*``) and pixel output (``px_*``), beside the color mapper
south  AXI4-Lite (``s_axi_*``) in the middle, clocks, resets and scan
north  none
=====  =====================================================================

Signals inside the block use Metal1 to Metal5, and TopMetal1 carries only the block's supply straps. The LEF
abstract obstructs Metal1 to TopMetal1 over all the metal drawn on them, which is all of the die but a strip of
about 10 um along the north edge, and leaves TopMetal2 free for the chip grid.

Each signal pin of the abstract carries antenna figures taken from the final database, for the chip's router and
antenna check: ``ANTENNAGATEAREA`` on each input (the gate area of the port buffer or clock buffer behind it, 0.31
um2 for most inputs), ``ANTENNADIFFAREA`` on each output (the diffusion of the cell that drives it), and
``ANTENNAPARTIALMETALAREA`` on each metal that the pin's net uses inside the block (the sum of the router's segment
rectangles, which counts bends twice and so overstates the area a little). No input has an antenna diode inside
the block, so a long chip-level wire to an input needs its own diode or a layer jump near the pin, as the chip's
antenna repair decides. The block's own antenna check passed on its wiring alone; a chip wire that joins a pin on
the same metal adds to that pin's partial area. A stricter copy of the kit's antenna deck, which counts a driver
only at the layers where it is already joined, finds no gate over the limit in releases 1.2 and 1.3. In release 1.1 it
found one, the gate of ``fanout15011`` at a cumulative ratio of 200.44 against 200, which release 1.2 mends
with a Metal4 jumper on that net alone (run records Antenna probe of release 1.1 and Antenna jumper).

Power
-----

The supplies are ``VDD`` and ``VSS`` at 1.2 V. The supply pins are the block's TopMetal1 straps, 4 um wide, which
run north to south with a ``VDD`` and ``VSS`` pair about every 99 um. The chip's TopMetal2 grid must cross them
with east-to-west straps and connect at every crossing:

=============================  ==============================================================================
Item                           Requirement
=============================  ==============================================================================
TopMetal2 strap pitch          100 um for each net, ``VDD`` and ``VSS`` alternating every 50 um, the first
                               ``VDD`` strap 25 um and the first ``VSS`` strap 75 um above the core's south
                               edge (y = 11.34 um)
TopMetal2 strap width          at most 5 um, or at least 5 um apart where wider (the kit's TM2.bR: 5 um
                               between TopMetal2 lines wider than 5 um that run side by side for over 50 um)
vias to TopMetal1              at every crossing of a strap with a block strap of the same net
=============================  ==============================================================================

The block's IR-drop figure counts from those crossings, which are its feed points in the sign-off analysis
(15 on each of the 30 ``VDD`` straps and 14 on each of the 30 ``VSS`` straps). It is 1.09 mV on ``VDD`` and 0.98 mV on ``VSS``
(0.09% of 1.2 V) at 39.1 mW, which is 32.6 mA on each supply. Of the 3% drop target (36 mV), about 34 mV is
therefore left to the chip grid from the pads down to TopMetal2. The eight SRAMs' share of the power
(2.7 mW) comes from their Liberty views and is an estimate; the SRAM datasheet's typical read current is
higher, and the chip should budget up to 160 mA a supply for each slot, as the block's grid is sized.

Clocks
------

=============  ===========  =====================================================================
Clock          Period       Requirement at the block's ports
=============  ===========  =====================================================================
``clk_core``   8.696 ns     115 MHz, half the panel's pixel clock
``clk_axi``    17.392 ns    ``clk_core`` divided by two, rising with every second ``clk_core``
                            rising edge, in phase with it
``clk_wr``     10 ns        from the acquisition block, asynchronous to the other two
=============  ===========  =====================================================================

All three clocks run continuously in functional operation and during reset; the chip must not stop ``clk_wr``
while the acquisition block is idle (see Clocks in the Rescaler specification).

The rising edges of ``clk_axi`` coincide with every second rising edge of ``clk_core`` at the block's ports.
The block times the paths between the two as synchronous, with 0.30 ns added to their uncertainty for the skew
between the ports. The chip's clock tree must hold the skew between the ``clk_core`` and ``clk_axi`` ports of
each slot to 0.30 ns in either direction, at every corner, and the chip-level constraints must state it, for
example as a ``set_max_skew`` style check or a latency window on the two port pins. A slot with more skew breaks
those paths, and no slower clock cures it.

Inside the block, the mean register clock arrival of ``clk_core`` is 2.71 ns after its port at the slow corner
(1.69 ns at typical, 1.13 ns at fast), and the ``clk_axi`` tree is balanced to it (2.65 ns at slow). In
release 1.2 it was about 3.2 ns. The Liberty views carry these latencies in their arcs.

In scan shift all three clock ports run at 25 MHz.

Port timing
-----------

The port budgets below count from the mean clock arrival at the block's registers. The Liberty views give the
same figures as arcs and checks against the clock ports, and the SDC views give them as the block's
constraints.

================  ============  ==================================================
Ports             Clock         Budget outside the block (functional mode)
================  ============  ==================================================
``wr_*`` inputs   ``clk_wr``    4.5 ns of the 10 ns period
``wr_ready``      ``clk_wr``    4.5 ns
``ls_*`` inputs   ``clk_core``  3.9 ns of the 8.696 ns period
``px_*`` outputs  ``clk_core``  3.5 ns
``s_axi_*``       ``clk_axi``   9.6 ns of the 17.392 ns period, inputs and outputs
``scan_*``        per chain     40% of the 40 ns shift period
================  ============  ==================================================

The raw resets are asynchronous and reach only reset synchronizers. The block bounds them with
``set_max_delay 8.0 -ignore_clock_latency`` from the port, which the Liberty views cannot carry, so the chip
must bound each reset net to its slot with the same constraint.

Resets
------

Each of ``rst_core_n``, ``rst_axi_n`` and ``rst_wr_n`` is asynchronous at the port and may be asserted alone and
in any order. Each must stay low for at least 300 ns while all three clocks run, because every clear inside the
block is synchronous. A domain leaves reset three cycles of its own clock after its reset port rises. At power
up, all three are held low together for 300 ns with the clocks running and may then be released in any order.

The AXI fabric that drives the slave must be reset with ``rst_axi_n``, since a transfer in flight at that
reset is lost.

Scan
----

There are eight chains, each on one clock:

======  ================  =================  ============  ==============
Chain   Input             Output             Clock         Length (flops)
======  ================  =================  ============  ==============
0 to 5  ``scan_in[5:0]``  ``scan_out[5:0]``  ``clk_core``  about 935 each
6       ``scan_in[6]``    ``scan_out[6]``    ``clk_axi``   1,206
7       ``scan_in[7]``    ``scan_out[7]``    ``clk_wr``    1,238
======  ================  =================  ============  ==============

``scan_mode`` must be 1 for the whole test and ``scan_en`` 1 while shifting. In shift all clock ports run at
25 MHz, and the reset ports are held high. In functional operation ``scan_mode`` and ``scan_en`` are tied to 0.

Hand-off views
--------------

``make views`` writes the views below from release 1.3's routed database into
``build/rescaler_low_power/views`` (release 1.2's into ``build/rescaler_eco/views`` with
``RELEASE_VARIANT=eco``), with a manifest of their sizes and SHA-256 sums. Each timing view and each SPEF is written in a session that loads only
its own corner, so that the fast view never takes the slow corner's clock-to-output.

=================================  ==========================================================================
View                               Contents
=================================  ==========================================================================
``rescaler.gds``                   the layout, streamed from the final database with the kit's cell and SRAM
                                   layouts merged in, and written without dates so that its SHA-256 follows
                                   the layout alone
``rescaler.lef``                   outline, pins with their antenna figures, TopMetal1 supply pins and
                                   obstructions for the chip's placement and routing
``rescaler.slow.lib``,             timing of the ports at the slow (1.08 V, 125 C), typical (1.20 V, 25 C) and
``rescaler.typical.lib``,          fast (1.32 V, -40 C) corners, without on-chip-variation derates, port
``rescaler.fast.lib``              drivers or loads, which the chip adds
``rescaler.v``, ``rescaler.pg.v``  the final netlist with the scan chains, without and with supply pins
``rescaler.func.sdc``,             the block's constraints in functional and shift mode, as written by the
``rescaler.shift.sdc``             timer, with port budgets referred to a register clock pin at the mean arrival
``rescaler.slow.spef`` and others  parasitics extracted with the kit's rules, each at its corner's capacitance
                                   scale (1.12, 1.0 and 0.88 times nominal, stated in the file's capacitance
                                   unit)
memory map                         the Rescaler memory map document
=================================  ==========================================================================

Release 2.0's views were written by ``make views RELEASE_VARIANT=125`` in run 55's clean clone, on the build
folder that its record and release runs judged, into ``build/rescaler_125/views``; their sums are kept in
``runs/views_manifest_release_2_0.txt``. Its LEF equals release 1.3's line for line apart from the antenna
figures: the pins, their shapes and layers, the supply pins and the obstructions are the same, while 17
``ANTENNAGATEAREA`` and about 370 ``ANTENNAPARTIALMETALAREA`` lines differ, since the pin nets are placed and
routed again. Its GDS has no marker under the kit's main DRC rules (run 56) nor under the stricter antenna
deck (``make probe-antenna``), and LVS is clean. The kit's extra rules on it were started on one core and had not
ended when release 2.0 was tagged.

Release 1.3's views were written by ``make views`` in the working folder on a copy of run 48's build folder
(commit cff0117), and their sums are kept in ``runs/views_manifest.txt``; its GDS is run 48's (SHA-256
dc147078...). Every view of release 1.3 differs from release 1.2's, since the clock tree and the routing are
new. Its LEF equals release 1.2's line for line apart from the antenna figures: the pins, their shapes and
layers, the supply pins and the obstructions are the same (run 49, in which ``make eco-metal`` and ``make views
RELEASE_VARIANT=eco`` rebuilt release 1.2's LEF with the SHA-256 of its manifest, 4a820966...). The
``ANTENNAPARTIALMETALAREA`` figures of 243 lines differ, since the pin nets are routed again.

Release 1.2's LEF, Liberty views, netlists and SDC views have the SHA-256 sums of release 1.1's. Its SPEFs
differ from release 1.1's in ``net15013`` and the coupling of its neighbours, and its GDS is release 1.2's own
(SHA-256 a11633af...). The sums from ``make views`` in run 42's clone (commit be38b1b) are kept in
``runs/views_manifest_release_1_2.txt``.

The GDS of release 1.3 has no marker under the kit's main DRC rules (sign-off of run 48), and LVS is clean.
The kit's extra rules on it had not ended when release 1.3 was tagged; a later run on the same GDS found no
marker ("PASS drc 3 of 3 items passed", 6 h 05 min on one core, ended on 29 December; see Releases). The GDS of release 1.2 has
no marker under the kit's main DRC rules (sign-off of run 42), and LVS is clean. Nor has
it any under the kit's extra rules (the maximal deck and the main-rule parts, in one run of 6 h 20 min, which ended
after release 1.2 was tagged). The GDS of release 1.1 has no marker under the main rules (run 41) nor under the
extra rules (the maximal deck and the main-rule parts, in one run of 6 h 09 min; run record Extra DRC rules). The
SRAMs were checked as black boxes and density was not checked in any of these runs.

The abstract and the timing views are checked by ``make views``: the abstract against the GDS (size, pin edges
and layers, supply pins, obstructions over all drawn metal, nothing on TopMetal2, a gate area on every input pin
and a diffusion area on every output pin), and each timing view against
the block's own timing at its ports on the same parasitics (every data port's worst setup and hold slack within
0.02 ns).

Estimates
---------

The figures below rest on the SRAM's Liberty views, which the kit's memory release provides without
silicon correlation, and are estimates:

- the read path from A_CLK to A_DOUT (6.9 ns at the slow corner with derate), which binds the block's period;
- the SRAM pins' setup, hold, slew and capacitance limits;
- the SRAMs' share of the block's power, and through it the IR-drop figure.
