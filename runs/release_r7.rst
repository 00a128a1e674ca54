Run release-r7: release 1.2, cut off
====================================

What was run
------------

``make signoff NUM_THREADS=14 SIGNOFF_FLAGS=--release`` in a fresh clone of
commit aa2f64f, with ``build`` a link to an empty folder, from 23:18:31,
one uninterrupted ``make``. For its first 20 minutes the last steps of
trial ko-b (clean-up, slew, finish) and a layout picture ran beside it;
afterwards only single-threaded timing and DEF reads of its own results.

.. list-table::
   :header-rows: 1

   * - part
     - time
     - result
   * - base stages, synthesis to stream
     - 23:18 to 00:19 (61 min)
     - built
   * - base sign-off and own checks
     - 00:19 to 00:35
     - **SIGNOFF PASS**, 29 passed; every own check passed
   * - ECO rounds 1 and 2
     - 00:35 to 01:17
     - built; detailed route 928 s in round 1 and 685 s in round 2, no
       stop on a pin without access point
   * - ECO clean-up, slew, finish, stream
     - 01:17 to 02:12
     - built; clean-up 51 minutes (three clearance passes)
   * - ECO sign-off, own checks, views
     - not run
     - the machine was shut down during the ECO's sign-off; the build
       folder and its logs were lost with it

Base revision
-------------

Sign-off: setup +34.8 ps at SS; hold +15.4 ps SS, +7.3 ps TT, +3.9 ps FF
(5 ps uncertainty); worst data slew 113.6 ps at SS (limit 120 ps); register
clock pins 41.4 ps; 70,697 placed cells, 11,307 um2; IR drop 2.10%; power
73.5 mW. Own checks: ``clk`` insertion 344.5 ps at SS (271.5 TT, 232.2 FF),
skew 57.0 / 46.5 / 41.0 ps; ``clk_axi`` 307.0 ps, skew 15.6 ps; hold
buffers 3,967 (289.2 um2, 2.56%); SLVT 3.0%; floorplan 53.6%, routed
58.9%; every scan chain shifts.

The base's flow differs from release 1.1's only in the clock-tree stage's
mirroring (``runs/base_repeat.rst``). Its results against the two builds of
that record:

.. list-table::
   :header-rows: 1

   * - stage result
     - release-r7 against the two builds
   * - ``synth.v`` to ``3_place.odb``
     - byte-identical (and to those of release-r4 to release-r6)
   * - ``4_cts.odb``
     - other file (md5 85aec9ca... against 8103f5c8...), same DEF
       (4e908714...), 26,277 mirrored in ``cts_mirror.log``
   * - ``5_1_grt.odb``
     - other file, same DEF (1f50b50c...) and route guides (0438a454...),
       same last line "global route: no overflow, worst setup slack -26.9 ps"

Detailed routing was not run a second time, so the spread that the base
still has after global routing is not measured here.

ECO revision
------------

The figures below were read from the stage logs while the run went on;
the logs were lost with the machine, and no sign-off of the ECO revision
was run.

- Round 1 added 1,215 cells and resized 84; 2,269 signal nets lost their
  wires (54 for a wire end on a pin's M2 bar at a grid line), beside 29,085
  keep-outs (145 dropped where they touched a pin's access). Round 2 added
  413 and resized 10, 761 nets rerouted beside 29,230 keep-outs.
- Round 2 repaired hold to 6.01 ps, and its routed extraction gave 3.12 ps
  on ``u_counter.s4_counter[2]`` to ``s5_counter[2]``: the round had split
  the launching flop's QN net, whose load fell from 5.72 fF to 1.99 fF once
  routed, so the data arrived 10 ps earlier than the repair had estimated.
- The clean-up's clearance check found 3 markers between a clock net and a
  signal net, and three passes left 2 (an end-of-line keep-out on M3
  between a leaf of ``clknet_4_15`` and ``match_q[17]``, and a corner
  spacing on M3 between a ``clknet_3_0_0`` branch and ``_20361_``, at a
  place that earlier bases also have).
- Slew stage: 25 data pins over 81 ps; 10 drivers swapped to SLVT left 7,
  the worst 93.94 ps at ``_55103_/A``, behind the repeater ``wire29716``
  that drives a long M6 route. That is over the second stepping's 90 ps,
  so the ECO's sign-off would have failed on slew.

Cause and fix
-------------

The second round repairs against the first round's extraction, and the
wires of every net that it changes are estimated. The estimate missed by
2.9 ps of hold, and after the clean-up 25 data pins were over the 81 ps
aim against 6 in release-r6, whose ECO had no keep-outs. With the two
tracks beside each clock wire kept clear on M3 to M7, four tracks along
every trunk and branch are closed to the ECO's nets; that they detour
round them is our reading of the long M6 route, not a measurement. Commit 0a2901e adds a third round, which repairs on the
second round's routed extraction, where it changes few nets, and keeps
the ECO's nets off the nearest track only (trial ko-a, one track, read
``clk`` at 345.8 ps in round 1 over a 345.1 ps base, against 345.5 ps with
two; ``runs/eco_keepout.rst``).
