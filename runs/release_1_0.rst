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

Correction: release 1.0 does not rebuild from its checkout
----------------------------------------------------------

``make signoff NUM_THREADS=14 SIGNOFF_FLAGS=--release`` on a clean clone of
54734f8, whose flow files are those of 1877945, with a build folder that
began empty, gave:

- ``beluga_stm``: SIGNOFF PASS, 29 passed, the record check passed, every own
  check passed (setup +34.9 ps at SS, hold +3.7 ps, ``clk`` insertion 345.2 ps
  at SS, skew 57.6 ps, floorplan 53.6%, hold buffers 2.56%).
- ``beluga_stm_eco``: SIGNOFF FAIL, 28 passed. ``electrical``:
  ``slew/func/SS`` and ``slew/shift/SS``, four pins over 90 ps, worst
  ``_85112_/A1`` and ``place20381/A`` at 97.9 ps. ``record``: ``touched_pct``
  1.8276 against 1.9761 recorded. The own clock check failed on ``clk``
  insertion, 350.3 ps at SS in both modes. Hold at FF was +0.8 ps. Sign-off
  counted 889 cells added, 251 resized, 152 moved and 53,720 nets rerouted.
- The views of both revisions were built and their checks passed; make ended
  with the ECO sign-off's error. The whole run took 213 minutes, the base's
  flow and sign-off about 67 of them.

So SIGNOFF PASS of the ECO revision held only for the build folder of runs
signoff-r3 and eco-r3. The cause is in the ECO flow: each round stopped on a
pin without an access point (DRT-1231) and then routed every signal net
again, so the result depends on the thread count (not among a stage's
inputs; signoff-r3 and eco-r3 mixed stages built at 8, 10 and 12 threads) and
on the router's course. ``signoff/pending`` lists the three failing sign-off
items.

Those figures come from the same command on another machine. Run rebuild-r1
(``runs/rebuild_r1.rst``) ran it on this project's machine: the base again
gave SIGNOFF PASS with figures within 1 ps of those above (setup +35.0 ps,
hold +3.5 ps, ``clk`` insertion 344.7 ps), and the ECO revision SIGNOFF FAIL
on the same two items with other figures (2 pins over 90 ps at SS, worst
92.9 ps; touched share 1.8318%). There its rounds did not stop on DRT-1231,
and its own clock check passed (348.2 ps). The views of both revisions were
built and their checks passed.
