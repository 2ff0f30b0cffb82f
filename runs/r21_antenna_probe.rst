Antenna probe of release 1.1
============================

Sign-off judges antennas by OpenROAD's ``check_antennas`` on the routed wires, which passed in run 41. The
sign-off command's notes on closing (ihp-sg13g2) say that the kit's antenna deck passes most gates that a driver
protects only through a higher metal, since it counts the net's diodes on the whole net at every layer, and give
a stricter copy of the deck that counts a diode only at the layers where it is already joined. This record is a
probe of release 1.1's GDS with that copy. It is not a sign-off check and has no bar of its own.

Command: ``make probe-antenna`` (``scripts/antenna_probe.sh``), which makes the copy at run time in the build
folder from the kit's deck, checks that each of its three edits took, runs it on ``build/rescaler/final.gds`` and
lists each marker with its cumulative ratio. It was run on release 1.1's GDS (SHA-256 00c3c62c...,
``runs/views_manifest.txt`` at commit 8e9c3fa): once by hand at 12:09 on 2026-12-27 with the same edits (37 min on one core), and
once at 12:54 the same day by ``scripts/antenna_probe.sh`` itself, given the same GDS in a copy of the release
clone's build (30 min), as ``make probe-antenna`` calls it. Both gave the same markers.

Result: one net, two gate fingers, against the limit of 200 on the cumulative ratio without a diode::

    Ant.b_Metal3 ... Ant.b_TopMetal2: cumulative ratio 200.44 at the gate of fanout15011 (1773.66, 227.40)

- The net is ``net15013``: a repair buffer ``wire15015`` (sg13g2_buf_8) at x = 1662 um drives
  ``fanout15011`` (sg13g2_buf_1) at x = 1773 um and ``_194460_`` (sg13g2_nand2_2) at x = 2003 um.
- Its wire holds 68.8 um2 of Metal3, 11.7 um2 of Metal4 and 3.1 um2 of Metal2 (the router's segments). The driver
  joins the two gates through Metal4, so while Metal3 is etched the two gates (0.35 um2 as the deck measures them)
  carry the Metal3 alone: 196.57 from Metal3 and 200.44 cumulative from Metal1 to Metal3. From Metal4 on, the
  driver's diffusion protects them, and the higher layers repeat the same cumulative figure.
- The same notes say that a ratio of up to 220 against the limit of 200 may stand. The marker is 0.2% over the
  limit. It is listed here, not fixed: a fix is a diode beside ``fanout15011`` by an ECO on the routed
  database, which would make a new layout and need a new sign-off and a new extra-rule DRC run.
- No other gate of the block reached the limit under the stricter copy.

The kit's antenna deck as shipped was run by hand on the same GDS for comparison (``klayout -b -r`` on the
kit's ``antenna.drc`` with ``-rd input=``, ``topcell=rescaler`` and ``report=``, 13:27 to 14:03 on 2026-12-27, one
core): 0 markers in its 31 rule categories, so it passes the gate above, as the notes lead one to expect.

The probe was not run on earlier layouts.

Release 1.2 mends the marker with a Metal4 jumper on ``net15013`` alone (``runs/r22_antenna_jumper.rst``), and
``make probe-antenna`` on its GDS finds no marker.
