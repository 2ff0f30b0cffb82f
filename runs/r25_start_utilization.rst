Starting utilization
====================

Run 58 measured the starting utilization of the netlist that is placed, against the specification's target of
52% including the macros (Floorplan in the Rescaler specification). No stage and no layout changed.

Command: ``make check-start-utilization`` in a clean clone of d82004b with an empty build folder, at 8 threads,
on 29 December. Make ran synthesis (49 s) and the floorplan stage (13 s), then ``scripts/start_utilization.tcl``
on the floorplan stage's database. That database (SHA-256 3c1ecc52...) is the one that release 1.1's flow
builds, and the working folder's rebuild at 3f9be38 gave the same file. Every release starts from it: release
1.1's placement is made from it, releases 1.2 and 1.3 from release 1.1's layout, and release 2.0 from it directly;
run 57 rebuilt releases 1.1 to 1.3 from the committed files to their SHA-256 sums.

The floorplan stage's own lines. The first is printed before ``scan_replace``, the second after it and the grid::

    floorplan: cells 998687 um2, macros 1200819 um2, core 2910.72 x 1455.30 um at 51.9%
    Design area 2316369 um^2 55% utilization.

The script's lines::

    start utilization: 72842 standard cells (8051 scan flops) 1115549 um2, 8 macros 1200819 um2, core 2910.72 x 1455.30 um (4235971 um2)
    start utilization: 54.68% with the scan flops; 51.92% with plain flops in their place (scan replacement adds 116862 um2)
    start utilization: target 52%, within 1.5 points
    start utilization: 54.68% is not within 1.5 points of 52%
    START UTILIZATION FAIL

Diagnosis. The outline was sized at RTL freeze on the synthesized netlist, whose flops are plain
``sg13g2_dfrbpq`` cells: 0.999 mm\ :sup:`2` of cells and 1.201 mm\ :sup:`2` of macros on the 4.236 mm\ :sup:`2`
core give 51.9%. The floorplan stage prints that figure and only then replaces each of the 8,051 flops by its scan
twin, 14.5 um\ :sup:`2` larger, so the netlist that is placed starts at 54.68%. The floorplan check
(``scripts/check_floorplan.tcl``) counts each scan flop at its plain twin's area, which judges the outline's sizing
and not the starting utilization; its line now says so.

Figures: 51.9% with plain flops (the outline's sizing, the floorplan check's figure) and 54.68% with the scan flops
(the starting utilization). The target is missed by 2.7 points.

What follows. 52% with the scan flops would need a core of (1.116 + 1.201) / 0.52 = 4.46 mm\ :sup:`2`, a die
larger than the 4,340,000 um\ :sup:`2` outline goal, and a new outline, pins and views for every release. That is
not done. The miss is listed in ``signoff/pending`` under ``check-start-utilization``; ``make signoff`` and
``make ci`` run the check and report it as open while the row stands. The final utilization, whose limit is 70%,
is 62.3% at release 1.3 (run 48) and 60.5% at release 2.0 (run 55).
