Run rebuild-r1: release 1.0's flow rebuilt from an empty build folder
======================================================================

Run rebuild-r1 is ``make signoff NUM_THREADS=14 SIGNOFF_FLAGS=--release`` on a
clean clone of 54734f8, whose flow files are those of release 1.0 (1877945),
with a build folder that began empty, on this project's machine, started at
05:12. Other runs shared the machine for most of it (the ECO trials of
``runs/eco_r4.rst``), so its times are not the flow's own: the base's flow
ended at 06:55, the base's sign-off and own checks at 07:16, the ECO's two
rounds at 08:19 and its finish at 08:25, the ECO's sign-off and own checks at
08:47, the views of both revisions with their checks at about 09:40.

Base revision
-------------

``SIGNOFF PASS beluga_stm: 29 passed``, the record check against the
figures of run signoff-r3 passed, and every own check passed:

.. list-table::
   :header-rows: 1

   * - figure
     - rebuild-r1
     - the same command at 14 threads on another machine
     - signoff-r3 (stages at 8 to 12 threads)
   * - setup, SS
     - +35.0 ps
     - +34.9 ps
     - +39.9 ps
   * - hold, worst corner
     - +3.5 ps
     - +3.7 ps
     - +2.1 ps
   * - ``clk`` insertion, SS
     - 344.7 ps
     - 345.2 ps
     - 343.8 ps
   * - ``clk`` skew, SS
     - 56.6 ps
     - 57.6 ps
     - 56.0 ps
   * - hold buffers
     - 3,966, 2.56%
     - 2.56%
     - 3,965, 2.56%
   * - floorplan utilization
     - 53.6%
     - 53.6%
     - 53.6%

So a pinned thread count does not repeat every figure exactly from one
machine to another: the same commit at 14 threads gave hold, insertion and
skew 0.2 to 1.0 ps apart on the two machines. The stages' results on one
machine at one count were not compared here (no second run of the base on
this machine).

ECO revision of release 1.0
---------------------------

``SIGNOFF FAIL beluga_stm_eco: 28 passed; failed: electrical, record``:

- ``slew/func/SS`` and ``slew/shift/SS``: 2 pins over 90 ps, worst
  ``_55968_/A1`` and ``_55101_/A`` at 92.9 ps;
- ``record``: ``touched_pct`` 1.8318 against 1.9761 recorded from run eco-r3.

The own checks passed here, the clock check included (``clk`` insertion
348.2 ps at SS, 3.5 ps over the base's), as did the frozen macros and the
scan flush. Hold was +3.0 ps at its worst corner, setup +33.3 ps at SS.

Neither round stopped on DRT-1231 in this run, where the same commit on the
other machine stopped in round 2 and routed every signal net again; each
round here routed only its own nets. The metal against this run's base
(``scripts/check_eco_metal.tcl``): 1,529 signal nets with other wires and 923
new, and 121 of the 2,272 clock nets with other wires; cells 923 added, 229
resized (143 of them also moved), none removed. The clock nets changed
because the router rips up whatever net lies in a worker with a marker.

The same two sign-off items fail as on the other machine, with other
figures (there: 4 pins, worst 97.9 ps; touched share 1.8276%).
``signoff/pending`` listed them until the incremental ECO of run eco-r4
replaced this flow.

Views
-----

The views of both revisions were built and their checks passed: the LEF of
each, and the Liberty at SS, TT and FF against the layout (worst difference
0.59 ps in the base and 0.58 ps in the ECO against 3.0 ps, shortest clock to
output up to 5.6% below the model against 6%). make then ended with the ECO sign-off's
error.

