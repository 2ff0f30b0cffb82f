First placements: RTL logic depth
=================================

Commits 46a78f7 and d9abc63, ``make place`` with setup repair bounded to the worst 5% of endpoints. The core
came out at 2925.6 x 1462.9 um (SPAN 3) and 2903.0 x 1451.5 um (SPAN 2) at 52% starting utilization.

The slow-corner report after placement::

    setup  slow   clk_core       worst   -5.552  total  -9559.208  failing 6759
    setup  slow   clk_axi        worst   -5.160  total  -2139.529  failing 1205
    setup  slow   clk_wr         worst   -0.232  total     -1.399  failing 18
    hold   fast   clk_core       worst    0.030  total      0.000  failing 0

The worst paths, read one by one:

- ``horizontal_rows`` to ``u_vertical_accumulator.bottom_product_q``: the row count selected the bottom row
  sum through a mux that fanned out to every bit of both pixels, in front of an 18 x 17 multiplier.
- ``u_step_generator.vertical_q``: the vertical walker added SY from ``act_desc``, which came through the
  commit unit's apply mux (about 1,100 loads on its select) in the same cycle.
- ``s_axi_rdata`` from ``u_reset_sync_core.sync_q2``: the AXI side read the core's reset from the net that
  also drives every synchronous clear of the core.
- In the horizontal accumulator, each pixel's cells passed a byte shifter by ``px_offset`` before the 8 x 17
  multipliers.

Fixes, in commit 395bc49: the commit is applied at the strobe's capture edge from the ports, so the active set
is a plain register; the AXI side reads a flop of its own for the core reset; the bottom row is chosen at edge
9 after the row adders; the aligner shifts each pixel's window by its own offset. Cells without ABC's buffers
fell from 76,999 to 73,618.

=============================  ==========  ==========
Worst placed slack (ns)        before      after
=============================  ==========  ==========
vertical accumulator           -5.55       -4.32
step generator                 -5.37       -3.90
AXI register file              -5.16       +1.09
horizontal accumulator         -4.22       -2.89
normalizer                     -3.47       -2.82
output stage                   -3.40       -3.05
window aligner                 -2.50       -1.87
descriptor commit              -1.23       -2.48
write port (clk_wr)            -0.23       -0.51
=============================  ==========  ==========

The descriptor commit got worse: its 1,100-flop load enable now hangs on the strobe port's 3.9 ns input delay.
The multipliers still miss with no mux in front of them. Their paths show three to four levels of
``sg13g2_buf_1`` fanout trees on the Booth-encoded operands (about 4 ns of a 12 ns path), which is what the
bounded repair leaves; see the next record.

A trial global route of this placement (``make congestion``) reported 7,224 overflows, about 95% of them in
zero-capacity cells along the macros' pin edges and about 380 in the spine and the channels. No soft blockage
was tried yet.
