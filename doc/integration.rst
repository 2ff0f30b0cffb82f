Rescaler integration notes
==========================

The rescaler is a hard block that is placed unchanged in the four channel slots of the display ASIC. This
document states what the chip must provide around it. Ports and registers are in the Rescaler interface
document.

Outline and pins
----------------

The block is a rectangle twice as wide as it is high. Its size is given by the LEF abstract and the
floorplan section of the Rescaler specification. The north edge abuts the neighbouring block and has no
pins. The pins are on Metal2 and Metal3:

=====  =====================================================================
Edge   Pins
=====  =====================================================================
west   database write link (``wr_*``), beside the acquisition block
east   line start (``ls_*``) and pixel output (``px_*``), beside the color mapper
south  AXI4-Lite (``s_axi_*``) in the middle, clocks, resets and scan
north  none
=====  =====================================================================

Signals inside the block use Metal1 to Metal5. TopMetal1 carries only the block's supply straps.
TopMetal2 is left free for the chip grid.

Clocks
------

=============  ===========  =====================================================================
Clock          Period       Requirement at the block's ports
=============  ===========  =====================================================================
``clk_core``   8.696 ns     115 MHz, half the panel's pixel clock
``clk_axi``    17.392 ns    ``clk_core`` divided by two, rising with every second ``clk_core``
                            rising edge; at most 0.30 ns of skew to ``clk_core`` in either
                            direction, in every slot
``clk_wr``     10 ns        from the acquisition block, asynchronous to the other two
=============  ===========  =====================================================================

The skew between ``clk_core`` and ``clk_axi`` is part of the block's timing: the paths between them are
timed as synchronous with 0.30 ns added to their uncertainty. A slot that delivers more skew breaks them,
and no slower clock cures that. The chip's clock tree must therefore balance the two ports of each slot to
0.30 ns, and the chip-level constraints must state it.

In scan shift all three clock ports run at 25 MHz.

Resets
------

Each of ``rst_core_n``, ``rst_axi_n`` and ``rst_wr_n`` is asynchronous at the port and may be asserted alone.
Each must stay low for at least 300 ns while all three clocks run, because every clear inside the block is
synchronous. A domain leaves reset three cycles of its own clock after its reset port rises.

The AXI fabric that drives the slave must be reset with ``rst_axi_n``, since a transfer in flight at that
reset is lost.

Scan
----

There are eight chains, each on one clock: ``scan_in[5:0]`` and ``scan_out[5:0]`` on ``clk_core``,
``scan_in[6]`` and ``scan_out[6]`` on ``clk_axi``, ``scan_in[7]`` and ``scan_out[7]`` on ``clk_wr``.
``scan_mode`` must be 1 for the whole test and ``scan_en`` 1 while shifting. In functional operation both
are tied to 0.

Power
-----

The block's supplies are ``VDD`` and ``VSS`` at 1.2 V. Its supply pins are its TopMetal1 straps, which run
north to south. The chip's TopMetal2 grid must cross them with ``VDD`` and ``VSS`` straps at a pitch of at
most 100 um and connect at every crossing. The block's static IR-drop figure counts from those crossings, so
the drop of the chip grid down to TopMetal2 adds to it and must be budgeted by the chip. The kit's TM2.bR
spacing rule (5 um between TopMetal2 lines wider than 5 um that run side by side for over 50 um) binds the
chip grid above the block.

Hand-off views
--------------

``make views`` writes the views below from the final routed database into ``build/rescaler/views``. Each timing
view and each SPEF is written in a session that loads only its own corner, so that the fast view never takes
the slow corner's clock-to-output.

=================================  ==========================================================================
View                               Contents
=================================  ==========================================================================
``rescaler.gds``                   the layout, streamed from the final database with the kit's cell and SRAM
                                   layouts merged in
``rescaler.lef``                   outline, pins and obstructions for the chip's placement and routing
``rescaler.slow.lib``,             timing of the ports at the slow, typical and fast corners
``rescaler.typical.lib``,
``rescaler.fast.lib``
``rescaler.v``                     the final netlist, with the scan chains
``rescaler.slow.spef`` and others  parasitics extracted with the kit's nominal rules, the same at each corner
``rescaler.sdc``                   the block's constraints by mode (``func`` and ``shift``)
memory map                         the Rescaler memory map document
=================================  ==========================================================================
