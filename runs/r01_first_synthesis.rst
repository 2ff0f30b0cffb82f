First synthesis and the choice of SPAN
======================================

Commits 46a78f7 (SPAN 3) and d9abc63 (SPAN 2). The full RTL was synthesized first with Yosys's generic
``synth -flatten`` to compare the two values of ``SPAN``, then with the flow's own script (``make synth``),
which maps to SG13G2 with ABC.

=============================  =============  =============
Figure                         SPAN 3         SPAN 2
=============================  =============  =============
generic cells (``stat``)       57,494         52,410
flow, all cells                160,756        not kept
flow, without ABC's buffers    81,800         76,999
flow, area without buffers     1.074 mm2      1.026 mm2
=============================  =============  =============

The horizontal accumulator alone is 16,755 generic cells at SPAN 3 and 11,864 at SPAN 2, because SPAN sets the
lanes of its sixteen edge multipliers and middle sums. SPAN 2 comes nearest the planned 31,000 cells and was
set as the top's default. It is still far from the plan: the flow counts 73,618 cells without ABC's buffers
after the timing fixes of the first placement (commit 395bc49), about 8,000 of them tie cells, because every
SG13G2 flop has a reset pin and one without a reset takes a tie. Nothing was padded or cut. The locked cell
figure of 62,000 allows 93,000, so the size check is not at risk.

The bench passes at SPAN 2 with 13 cycles to the first pair and 2.0 pixels per cycle, since its workload keeps
within the span that the INFO register reports.
