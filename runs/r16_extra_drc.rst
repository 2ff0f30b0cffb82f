Extra DRC rules
===============

Sign-off leaves the kit's extra DRC rules out of a block of over 10,000 cells. They were run once, in full, on
run 23's GDS (commit 40a990f, the last layout of a complete clean ``make signoff``), with
``signoff run signoff/rescaler_extra_rules.toml --only drc -j 2 --out build/signoff_extra``. The configuration
sets ``extra_rules = true`` and a patience of 10, since the extra rules run on one core. The run took 5 h 18 min,
of which the maximal rule deck took 5 h 14 min::

    PASS  drc          3 of 3 items passed, 19107 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
            note: density was not checked
    Number of DRC errors for maximum rule set: 0

No marker was found in any of the 272 rule categories of the maximal deck, nor in the main rules run alongside
it. The SRAMs were checked as black boxes, and density was not checked, as in the main sign-off runs.

This is not the release GDS: no release was made in this round (run 31 was stopped before sign-off). The layouts
since then differ from run 23's by the ECO's cells and wires (run 34) or by the flow changes of run 31, and
have not had the extra rules.

Release 1.0's GDS (run 35, the same file as ``build/rescaler/final.gds`` of its clean clone) was given the same
command, with ``--out build/signoff_extra35`` and 2 jobs, in the background from the start of the next session.
Its main-rule parts ended within 36 minutes; the maximal deck was still running after 5 h 35 min, past the 5 h 14
min it took on run 23's GDS, when this record was written. No result is on record for it: the extra rules have
not been judged on release 1.0's GDS.

That run was ended with its session, before the maximal deck had finished. The same command was started again
on release 1.0's GDS (``--out build/signoff_extra35b``, 1 job) at 05:32 on 2026-12-27. It had not ended at 11:10, 5 h 32 min into its maximal
deck (which took 5 h 14 min on run 23's GDS), when the session's work was landed; at one job the deck's main-rule
parts (wells, front end, back end) wait behind it. No result is on record for it.

Run 41's GDS (release 1.1: ``build/rescaler/final.gds`` of the release clone, streamed at 07:26 from the same final
database as run 41's sign-off) was given the same command (``--out build/signoff_extra41``, 1 job) at 07:27 on
2026-12-27. It was ended with its session, under 4 h into the maximal deck, and no result is on record for it.
Release 1.0's run (``signoff_extra35b``) was ended with the same session.

The command was started again on release 1.1's GDS (the same file, SHA-256 00c3c62c..., ``--out
build/signoff_extra41b``, 1 job) at 11:27 on 2026-12-27, at the start of a session, on a machine otherwise loaded
with at most one other single-core deck and one four-job check. Its maximal deck began at 11:31 and ended at 17:12
(20,448 s); the main-rule parts (wells, front end, back end) ran after it, and the run ended at 17:39 (6 h 09 min
in all)::

    PASS  drc          3 of 3 items passed, 22154 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
            note: density was not checked
    Number of DRC errors for maximum rule set: 0

Release 1.1's GDS therefore has no marker in any of the 272 rule categories of the maximal deck, nor in the
main-rule parts run alongside it (9 well, 41 front-end and 540 back-end categories, each report read: 0 items).
The SRAMs were checked as black boxes and density was not checked, as in the main sign-off runs. This is the
extra-rule result on record for release 1.1. Release 1.0's GDS has none.

Release 1.2's GDS (the ECO's layout, written without dates, SHA-256 a11633af...) was given the ECO's extra-rule
configuration, ``signoff run signoff/rescaler_eco_extra_rules.toml --only drc -j 1 --out
build/signoff_extra12``, at 23:54 on 2026-12-27, in a clone whose ``build/rescaler_eco`` held the ECO stage's
output of its development build. Run 42's clone later rebuilt the same GDS, byte for byte, from committed files.
Its well part ran first (23:59 to 00:07), the maximal deck from 00:08 to 05:54, and the front-end and back-end
parts after it, so it ended after release 1.2 was tagged (6 h 20 min in all)::

    PASS  drc          3 of 3 items passed, 22772 s

The maximal deck's report has 0 items in its 272 rule categories, and the well, front-end and back-end reports
have none either. The SRAMs were checked as black boxes and density was not checked, as in the main sign-off.
This is the extra-rule result on record for release 1.2.
