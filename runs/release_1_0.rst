Release run release-r3: both revisions, release bars
====================================================

Run release-r3 is ``make signoff NUM_THREADS=14 SIGNOFF_FLAGS=--release`` at
commit 1877945, in the clone and build folder of runs signoff-r3 and eco-r3,
00:30 to 01:07. make found every stage of both revisions up to date (no input
hash had changed), so it built nothing and ran, in order: the base's sign-off
with the release bars and its own checks, and the ECO revision's sign-off with
the release bars and its own checks. The views of both revisions and their
checks' pass files were up to date, from ``make views`` on each revision
earlier in the session (base 20:57 to 21:07, ECO 00:11 to 00:30), so the views
step printed those checks' results without running them again. Every part
passed and make ended without error.

The sign-off command's verdicts::

    SIGNOFF PASS beluga_stm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS beluga_stm_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both runs passed the record check against ``runs/signoff.csv``: the base's
figures are those of run signoff-r3 and the ECO's those of run eco-r3 (setup
+39.9 and +36.6 ps at SS, hold +2.1 and +2.2 ps at FF, 70,694 and 71,687 placed
cells, IR drop 2.11% and 2.15%, touched share of the ECO 1.98%).

Own checks, base: clocks at every corner and mode, cell mix and hold buffers
(2.56%), the floorplan (53.6%) and the scan flush through all 16 chains. ECO:
clocks, cell mix and hold buffers (2.63%), frozen macros and the scan flush.
Views of each revision (from ``make views``, see above): the LEF against the
database, and the Liberty at SS, TT and FF against the layout timed at that
corner, all passed (the figures are in the integration notes, "Check
results").

Earlier the same day the base alone ran ``signoff run signoff/beluga_stm.toml
--release`` in its own output folder, 20:57 to 21:41, with the same verdict.

Not done: a rebuild of commit 1877945 from an empty build folder. The base's
stages were built in run signoff-r3 (synthesis to placement at ecb6f8d, the rest
at 8f8d764 to 8b1b26c) and the ECO's in run eco-r3 (rounds at 5bc2474, clean-up
and slew stage at fba1195). No flow input has changed since those commits.
