ECO run eco-r3: the second stepping on the signoff-r3 base, SIGNOFF PASS
=========================================================================

Run eco-r3 is ``make eco`` and ``make eco-signoff SIGNOFF_FLAGS=--record`` in
the clone and build folder of run signoff-r3, on that run's routed base
(``runs/signoff_r3.rst``). The base's stages were not run again: their input
hashes were unchanged. The two rounds ran at commit 5bc2474 (10 threads,
round 1 20:54 to 21:52, round 2 to 22:39). The clean-up and slew stages were
added after the rounds (commits 4c0ff2c to fba1195, which change no input of
the rounds) and ran at 12 threads; the accepted clean-up ran 23:46 to 00:09,
the slew stage, finish and stream to 00:11, sign-off and the own checks to
00:29.

The sign-off command's verdict, with ``signoff/beluga_stm_eco.toml`` (the
second stepping's constraints, ``[frozen]`` against the base's routed
database, the touched-share goal)::

    SIGNOFF PASS beluga_stm_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The project's own checks on the ECO layout passed: clocks at every corner and
mode, cell mix and hold buffers, the frozen macros (place, orientation and
status against the base) and the scan flush through all 16 chains.
``make eco-checks-bad`` showed the frozen-macro check failing on a layout with
one macro moved and one mirrored.

Before: the base under the second stepping
------------------------------------------

The base layout timed with the ECO's constraints, by
``signoff run signoff/beluga_stm_eco.toml -D eco=build/beluga_stm --only timing``
(the ECO configuration pointed at the base database; sign-off's own figures):

.. list-table::
   :header-rows: 1

   * - corner
     - hold, func and shift (ps)
     - data pins over 90 ps, func and shift
     - worst data slew (ps)
   * - SS
     - +10.6
     - 889
     - 113.9
   * - TT
     - +2.6
     - 38
     - 96.6
   * - FF
     - -2.9 (14 endpoints, -12.6 ps in all)
     - 20
     - 94.5

Setup was unchanged from the base: +39.9 ps at SS.

Stages
------

Each round locks every placed cell, repairs slew (``repair_design``, 10%
margin) and hold (``repair_timing -hold``, 3 ps margin) with the test controls
freed, legalizes only the cells it added or resized, and reroutes the nets whose
pins changed. The flow's own figures (OpenROAD on the round's starting
extraction, all corners):

.. list-table::
   :header-rows: 1

   * - stage
     - start
     - repair
     - route
     - end
   * - round 1
     - 889 slew pins, hold -2.96 ps
     - 751 slew buffers in 523 nets, 113 hold buffers, 240 resized; 10 slew
       pins left, hold +3.03 ps
     - DRT-1231 at ``u_order.g_header[5].stored[98]$_DFF_P_/SE``; all 68,273
       signal nets routed again from their guides, clock nets kept; the router
       stalled at 437 markers
     - 32 slew pins, hold +0.14 ps, setup +32.7 ps
   * - round 2
     - 32 slew pins, hold +0.14 ps
     - 104 slew buffers in 73 nets, 25 hold buffers, 16 resized; 0 slew pins,
       hold +3.00 ps
     - DRT-1231 at ``u_order.u_append.entry[169]$_DFF_P_/SE``; all 70,323
       signal nets routed again; 752 markers, unchanged from the 4th to the
       64th iteration (383 shorts, 166 of them on M6 between long buffered
       nets)
     - 10 slew pins, hold +2.24 ps, setup +33.7 ps
   * - clean-up (``eco_clean.tcl``)
     - 752 markers on 348 nets (a clock net kept its wires where a signal net
       shared its marker)
     - 
     - the 348 nets routed again, global and detailed: 991 markers at the
       first iteration, 0 at the end
     - 10 slew pins at 90.8 to 100.1 ps, hold +2.23 ps
   * - slew swap (``eco_slew.tcl``)
     - 10 slew pins on 5 nets
     - 4 BUFx2 drivers LVT to SLVT, 1 SDFHx2 RVT to SLVT; macros given the
       base's LOCKED status back
     - none
     - 0 slew pins, hold +2.23 ps, setup +33.7 ps

Touched instances
-----------------

Sign-off's counts against the base's routed database:

.. list-table::
   :header-rows: 1

   * - added
     - resized
     - moved
     - removed
     - touched share
   * - 993
     - 251
     - 153
     - 0
     - 1.98% (goal at most 3%)

The rounds' own counts give 993 added (855 slew buffers, 138 hold buffers) and
256 resized, and no cell moved against each round's start. Sign-off counts 153
moved against the base and 251 resized; which cells it counts as moved was not
traced here.

Hold buffers (instances named ``hold*``, ``scripts/check_cells.tcl``): the base
has 3,965 (289.0 um2, 2.56% of the cell area), the ECO revision 4,103 (299.2
um2, 2.63%). The ECO added 138 hold buffers, 10.2 um2. Its 855 slew buffers
are not hold buffers and are not counted there.

After: sign-off's figures by corner and mode
--------------------------------------------

.. list-table::
   :header-rows: 1

   * - corner
     - hold, func / shift (ps)
     - setup, func / shift (ps)
     - worst data slew, func and shift (ps)
   * - SS
     - +18.7 / +18.7
     - +36.6 / +920.1
     - 89.7 (0 pins over 90)
   * - TT
     - +8.5 / +8.5
     - +169.8 / +975.8
     - 76.8
   * - FF
     - +2.2 / +2.2
     - +240.5 / +1,006.1
     - 79.1

Other figures against the base (signoff-r3 / eco-r3): placed cells 70,694 /
71,687, cell area 11,306 / 11,393 um2, utilization 58.9% / 59.1%, SLVT 3.0% /
3.3%, IR drop 2.11% / 2.15% (VSS), power at TT 73.5 / 73.5 mW. Clocks (own
check, SS): ``clk`` insertion 343.8 / 349.3 ps, skew 56.0 / 57.9 ps, worst
tree-pin slew 71.9 / 71.6 ps; ``clk_axi`` insertion 306.9 / 307.0 ps. Register
clock-pin slew (sign-off, TT) 42.5 / 52.5 ps.

Attempts that failed
--------------------

* The first finish streamed round 2's layout directly: its 752 markers would
  have failed sign-off's routing and deck checks. The clean-up stage was added.
* The first clean-up wrote its database after extraction and swapped the slew
  drivers in the same session. Sign-off failed lvs (14 M2 shapes of the
  database missing from the GDS), drc (18,799 V1.M2.EN.2 and 1,363 M3.S.6
  among others) and routing (22,020 M2 minimum-area markers): the router's
  patches were lost. The clean-up now writes its database ahead of extraction,
  as the base's stages do, and the swap is a stage of its own on that
  extraction.
* In the same attempt the frozen-macro check failed: the rounds' legalization
  had set all nine macros from LOCKED to PLACED, without moving them. The slew
  stage gives them their LOCKED status back.

Weaknesses
----------

* ``clk`` insertion at SS rose 5.5 ps to 349.3 ps, 0.7 ps under the 350 ps
  limit, and the models' clock tree paths rose 3.3 to 5.5 ps at every corner.
  The tree's cells are the base's and the rounds destroyed no clock net's wires;
  the clean-up rerouted clock nets only where a marker named no signal net. Yet
  a comparison of the two revisions' DEF files (the ROUTED text of each net
  typed CLOCK) finds 150 of the 2,272 clock nets with other wires in the ECO:
  the detailed router also reroutes kept wires next to the nets it routes.
  Which of those changes, or of the extracted coupling to new neighbours,
  makes the 5.5 ps was not traced.
* The worst data slew at SS is 89.7 ps against the 90 ps limit.
* Each round stopped on DRT-1231 on a scan-enable pin and rerouted every signal
  net (about 50 minutes a round), and the full reroute stalled with markers
  that only the clean-up removed.
* ``eco_clean.tcl`` and ``eco_slew.tcl`` repeat the loading lines of
  ``eco.tcl`` and of each other (``duplicates`` lists the three pairs), and
  ``eco_clean.tcl`` the wire removal of ``route_clean.tcl``. ``eco.tcl`` and
  ``route_clean.tcl`` are inputs of signed-off stages and were left unchanged.
* The clean-up and slew stages are redone when their scripts' dates change
  (``eco.mk``), not their content as every other stage is.
