Rescaler interface
==================

This document specifies what is seen at the ports and registers of the rescaler. The rendering arithmetic
and the pipeline are in the Rescaler specification.

Ports
-----

======================  =====  ======  ============  ==============================================
Port                    Dir    Width   Clock         Function
======================  =====  ======  ============  ==============================================
``clk_core``            in     1                     core clock, 115 MHz
``clk_axi``             in     1                     AXI clock, ``clk_core`` divided by two
``clk_wr``              in     1                     write link clock, 100 MHz
``rst_core_n``          in     1       async         core domain reset, active low
``rst_axi_n``           in     1       async         AXI domain reset, active low
``rst_wr_n``            in     1       async         write domain reset, active low
``wr_valid``            in     1       ``clk_wr``    write word valid
``wr_ready``            out    1       ``clk_wr``    write word accepted
``wr_addr``             in     12      ``clk_wr``    word address ``{row[6:0], colword[4:0]}``
``wr_data``             in     64      ``clk_wr``    cells ``8 * colword + k`` in bits ``[8k+7:8k]``
``ls_strobe``           in     1       ``clk_core``  line start
``ls_line``             in     11      ``clk_core``  display line number, valid with the strobe
``px_valid``            out    1       ``clk_core``  pixel pair valid
``px_last``             out    1       ``clk_core``  last pair of the line
``px_data``             out    32      ``clk_core``  left pixel in ``[15:0]``, right pixel in ``[31:16]``
``s_axi_awaddr``        in     12      ``clk_axi``   write address
``s_axi_awvalid``       in     1       ``clk_axi``
``s_axi_awready``       out    1       ``clk_axi``
``s_axi_wdata``         in     32      ``clk_axi``
``s_axi_wstrb``         in     4       ``clk_axi``   byte enables
``s_axi_wvalid``        in     1       ``clk_axi``
``s_axi_wready``        out    1       ``clk_axi``
``s_axi_bresp``         out    2       ``clk_axi``   OKAY (0) or SLVERR (2)
``s_axi_bvalid``        out    1       ``clk_axi``
``s_axi_bready``        in     1       ``clk_axi``
``s_axi_araddr``        in     12      ``clk_axi``   read address
``s_axi_arvalid``       in     1       ``clk_axi``
``s_axi_arready``       out    1       ``clk_axi``
``s_axi_rdata``         out    32      ``clk_axi``
``s_axi_rresp``         out    2       ``clk_axi``   OKAY (0) or SLVERR (2)
``s_axi_rvalid``        out    1       ``clk_axi``
``s_axi_rready``        in     1       ``clk_axi``
``scan_mode``           in     1       static        test mode
``scan_en``             in     1       static        scan shift enable
``scan_in``             in     8       per chain     scan chain inputs
``scan_out``            out    8       per chain     scan chain outputs
======================  =====  ======  ============  ==============================================

Every output is driven by a register. Inputs are sampled on the rising edge of their clock.

Write link
----------

A word is transferred at a rising edge of ``clk_wr`` at which ``wr_valid`` and ``wr_ready`` are both high.
``wr_valid`` may rise without waiting for ``wr_ready``. The word is queued in a FIFO of 16 words and written
to its bank in a free cycle of the core (see Bank access in the Rescaler specification). ``wr_ready`` is low
while the FIFO is full and while ``rst_core_n`` or ``rst_wr_n`` is in progress.

When the core renders no line, a word is in its bank at most 6 ``clk_wr`` cycles plus 6 ``clk_core`` cycles
after its transfer, plus one ``clk_core`` cycle for each word and each debug read ahead of it.

Line start and pixel output
---------------------------

A line starts at the rising edge of ``clk_core`` at which ``ls_strobe`` is high (edge 0). ``ls_line`` is
sampled at the same edge. Lines 0 to 1439 render. A strobe with a line number of 1440 or more is a blanking
strobe. A blanking strobe may come at any time, within a frame too, and is ignored. Within a frame, lines must
be strobed in order from line 0, one strobe per line. A frame may end after any line, and the next line-0 strobe
starts a new one.

Each line produces exactly 1280 pairs, one per cycle with ``px_valid`` high, when every covered pixel lies
within the span. The first pair appears after edge 13, that is, 13 cycles after the strobe's edge. A pair
that needs more than one read appears one cycle later for each further read, and ``px_valid`` is low in the
cycles in between. Pair 1279 has ``px_last`` high. ``px_last`` and ``px_data`` are 0 whenever ``px_valid`` is
low. The color mapper always accepts a pair, so there is no back-pressure.

The strobe period of the panel is about 1,295 ``clk_core`` cycles, which leaves at least 2 cycles beyond
the 1280 pairs and the latency. A strobe that arrives before the line's last pair has been presented ends
the line (see below).

AXI4-Lite slave
---------------

The slave follows AXI4-Lite with 12-bit addresses and 32-bit data. Address bits ``[1:0]`` are ignored, and
``AWPROT`` and ``ARPROT`` are absent. The write address and write data may arrive in either order or
together. The slave takes one write and one read at a time. It raises ``awready`` and ``wready`` for one
cycle each, when it takes each one, and answers with ``bvalid`` after it has both. It raises ``arready``
when it takes a read and answers with ``rvalid``. Reads and writes proceed independently, except that a write
to ``DBG_ADDR`` waits while a ``DBG_DATA_LO`` read is waiting (see Where requests meet); since the slave takes
one write at a time, every later write waits behind it.

``wstrb`` selects the bytes written. Unmapped addresses read as 0 and ignore writes, with OKAY. Writes to
read-only registers are ignored with OKAY.

Register map
------------

=========================  ========  ======  ===================================================================
Register                   Address   Access  Function
=========================  ========  ======  ===================================================================
``INFO``                   0x000     RO      ``[7:0]`` SPAN, ``[15:8]`` number of windows (8)
``COMMIT``                 0x004     RW      write ``[0]`` = 1 to commit the pending set; reads ``[0]`` pending
``STATUS``                 0x008     RO      ``[0]`` commit pending, ``[1]`` commit cancelled by a core reset,
                                             until the next commit starts, ``[2]`` core in reset
``OVERRUN``                0x00C     RO      ``[15:0]`` overrun count, wraps at 65536
``DBG_ADDR``               0x010     RW      ``[11:9]`` bank, ``[8:0]`` bank address
``DBG_DATA_LO``            0x014     RO      reads the bank word at ``DBG_ADDR``; returns bits ``[31:0]``
``DBG_DATA_HI``            0x018     RO      bits ``[63:32]`` of the last word read through ``DBG_DATA_LO``
``WIN_CTRL(w)``            0x100     RW      ``[0]`` EN
``WIN_XRANGE(w)``          0x104     RW      ``[10:0]`` X, ``[26:16]`` W
``WIN_YRANGE(w)``          0x108     RW      ``[10:0]`` Y, ``[26:16]`` H
``WIN_ORIGX(w)``           0x10C     RW      ``[23:0]`` OX
``WIN_ORIGY(w)``           0x110     RW      ``[23:0]`` OY
``WIN_STEPX(w)``           0x114     RW      ``[19:0]`` SX, stored as at least 0x01000
``WIN_STEPY(w)``           0x118     RW      ``[19:0]`` SY, stored as at least 0x01000
=========================  ========  ======  ===================================================================

Window ``w`` (0 to 7) is at offset ``0x20 * w`` from the addresses shown. Offset 0x11C of each window reads 0.
Unused bits read 0. After reset the windows are disabled, every field is 0 except ``SX`` and ``SY``, which are
0x10000 (1.0), and ``DBG_ADDR`` and ``DBG_DATA_HI`` are 0.

The step floor is applied to the 20-bit field after the byte enables: a write that leaves the field below
0x01000 stores 0x01000.

A change in the core domain shows in reads as follows. An overrun counted at a strobe, and a commit applied at a
line-0 strobe, show in every read whose address handshake comes after the ``clk_core`` edge that captures the
strobe. What a core reset changes (STATUS ``[2]``, a cancelled commit, OVERRUN cleared) shows in reads taken
3 ``clk_axi`` cycles or more after ``rst_core_n`` falls; while the core is in reset no read is taken (see
Resets at the ports).

Debug read
~~~~~~~~~~

A read of ``DBG_DATA_LO`` reads the bank word at ``DBG_ADDR`` in the next free core cycle, returns its bits
``[31:0]``, keeps bits ``[63:32]`` for ``DBG_DATA_HI`` and increments ``DBG_ADDR`` by one (bank 7 address 511
wraps to bank 0 address 0). When the core renders no line, ``rvalid`` rises at most 12 ``clk_core`` cycles
after ``arready``. During a line, ``rvalid`` rises at most 6 ``clk_core`` cycles after the start of the first
free cycle (see Bank access in the Rescaler specification) that starts one ``clk_core`` cycle or more after the
address handshake. During a fully covered line it therefore waits for the end of the line's reads. A read of
``DBG_DATA_HI`` does not access the banks.

If the core domain is in reset when the read is taken, or enters reset before the word returns, the read is
answered with SLVERR and ``rdata`` 0, and ``DBG_ADDR`` and ``DBG_DATA_HI`` are unchanged.

Commit
~~~~~~

A write of 1 to ``COMMIT[0]`` when no commit is pending is answered OKAY and starts a commit. STATUS
``[0]`` then reads 1 until the frozen set is applied at a line-0 strobe (see Descriptor commit in the Rescaler
specification), and STATUS ``[1]`` is cleared. A write of 1 to ``COMMIT[0]`` while a commit is pending is
refused with SLVERR. A write of 0 does nothing.

While a commit is pending, every write to a ``WIN_*`` register is refused with SLVERR and changes nothing.
Reads are always answered.

Where requests meet
-------------------

=====================================================  ============================================================
Case                                                   Outcome
=====================================================  ============================================================
Link write and rendered read of one cell in a frame    Order is free: the pixel uses the old or the new value.
                                                       The write is never lost.
Debug read during rendering                            Waits for a free cycle. Rendering is never delayed.
Debug read and link write in the same free cycle       The debug read goes first. Reading the same word returns the
                                                       value before the write.
Descriptor write while a commit is pending             SLVERR, the register is unchanged.
COMMIT write while a commit is pending                 SLVERR, the pending commit is unchanged.
Commit against the line-0 strobe                       The set is applied at the first line-0 strobe captured after
                                                       the divider has finished (at most 400 ``clk_core`` cycles
                                                       after the COMMIT response). A line-0 strobe captured before
                                                       the divider has finished is rendered with the old set, and
                                                       the new set is applied at the next frame. A line never
                                                       mixes the two sets.
Strobe during a line                                   The line ends. Pairs not yet presented are dropped, the line
                                                       has no ``px_last``, OVERRUN increments, and the new line
                                                       starts normally.
Strobe with ``ls_line`` of 1440 or more                No line starts, a running line goes on, and no overrun is
                                                       counted.
Write address and data in either order or together     The write completes once both are taken. ``awready`` and
                                                       ``wready`` rise in the cycle each is taken.
Read and write at the same time                        Both proceed, except in the next case. A read of a register
                                                       written in the same cycle returns the old or the new value.
``DBG_ADDR`` write while a ``DBG_DATA_LO`` read waits  The write is answered after the read. The read uses the old
                                                       address, and the write is applied after the read's
                                                       increment (after the read alone when it ends in SLVERR).
=====================================================  ============================================================

Resets at the ports
-------------------

Each reset must be held low for at least 300 ns with all three clocks running. A domain leaves reset three
cycles of its own clock after its reset port rises.

=====================  =====================================================================================
Reset                  What the ports show
=====================  =====================================================================================
``rst_core_n`` alone   ``px_valid`` falls within 3 ``clk_core`` cycles and stays low until a line is strobed
                       after release. ``wr_ready`` falls within 3 ``clk_wr`` cycles of the core entering
                       reset, and words held in the FIFO or taken in those cycles are discarded. ``awready``,
                       ``wready`` and ``arready`` stay low while the core is in reset. A pending commit is
                       cancelled (STATUS ``[0]`` = 0, ``[1]`` = 1). A debug read accepted before or during the
                       reset is answered with SLVERR. OVERRUN reads 0 after it. The banks keep their words.
``rst_axi_n`` alone    All AXI outputs are low within 3 ``clk_axi`` cycles of the reset. The registers
                       return to their reset values, and a pending commit is dropped by the core. Rendering
                       goes on with the active set.
``rst_wr_n`` alone     ``wr_ready`` falls within 3 ``clk_wr`` cycles and stays low until the reset ends and
                       the FIFO handshake completes. Words held in the FIFO are discarded. Words already in the
                       banks are kept, and rendering goes on.
All together           Every register returns to its reset value. The banks keep their words.
=====================  =====================================================================================

After a reset ends, ``wr_ready`` rises at most 12 ``clk_wr`` cycles after both ``rst_core_n`` and
``rst_wr_n`` are high. A transfer offered in the first cycle after a reset ends waits for its ready signal
and then completes normally.
