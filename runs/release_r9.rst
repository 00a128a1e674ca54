Run release-r9: the mended RTL, first layout
=============================================

What was run
------------

``make signoff NUM_THREADS=14 SIGNOFF_FLAGS=--release`` in a fresh clone of
commit dfc1d59, with ``build`` a link to an empty folder, from 16:46:02. The
commit carries the mends of the four port defects (full list, counter read,
append FIFO room, refill hits), the ECO's own locked limits, the 30 ps clock
pin offset in every constraint file, the floorplan at 54% and the ECO's
clean-up fix. Beside it ran, at the lowest CPU priority and set to be the
first to go if memory ran out, run offset-trial (below), and the test
command on a clone of 5b35822 (19:21 to 19:33, "ci: 3 passed, 0 failed").

.. list-table::
   :header-rows: 1

   * - part
     - time
     - result
   * - base stages, synthesis to stream
     - 16:46 to 18:48 (122 min)
     - built
   * - base sign-off and own checks
     - 18:48 to 19:19
     - **SIGNOFF FAIL**: slack, clocks, electrical and record fail;
       the own clock check fails; cell mix, floorplan and scan flush pass
   * - ECO round 1
     - 18:48 to 19:20, beside the base's sign-off
     - built; see below
   * - ECO round 2
     - 19:20 to 19:43
     - **stopped by hand** in its detailed route, so that the clean-up of
       run offset-trial kept the memory; the ECO's clean-up, sign-off and
       views were not run
   * - views of the base and their checks
     - 19:19 to 20:01
     - written and checked: LEF 796 pins, 213.840 x 166.320 um; Liberty
       at SS, TT and FF within 0.70, 0.64 and 0.63 ps of flat timing (3.0 ps
       allowed); make ended with status 2 at 20:01 for the base's sign-off
       and the stopped ECO

Base revision
-------------

.. code-block:: text

   FAIL  electrical   7 of 13 items passed
           fail slew/func/SS: 22 pins over; worst _069032_/A1 0.2274 ns (at most 0.12)
   FAIL  slack        34 of 36 items passed
           fail hold/func/FF: -0.007703 ns (at least 0), scan_in[11] to u_order.u_unexp.even_data[2]$_DFF_P_/SI; 2 of 33886 endpoints miss
   FAIL  clocks       14 of 16 items passed
           fail slew/func/TT: 97.561 ps (at most 60), u_order.u_append.entry[251]$_DFF_P_/CLK; 6 of 16516 pins over
   FAIL  record       14 of 21 items passed
   SIGNOFF FAIL beluga_stm (not signed off): 25 passed; failed: slack, clocks, electrical, record

   func SS clk: 4888 tree pins, 16420 register clock pins, insertion 406.2 ps, skew 101.2 ps,
     worst slew 168.8 ps at clkbuf_3_5_0_u_order.u_spill.u_spill_hi.staging_clk/A

.. list-table::
   :header-rows: 1

   * - figure
     - release-r8 (RTL of release 1.1)
     - release-r9 (mended RTL)
   * - synthesized cells
     - 55,549
     - 60,782
   * - placed cells, cell area
     - 70,694, 11,306 um2
     - 78,214, 12,252 um2
   * - die
     - 212.1 x 164.2 um, 34,820 um2
     - 213.8 x 166.3 um, 35,566 um2
   * - utilization, floorplan and routed
     - 53.6%, 58.9%
     - 54.5%, 60.4%
   * - setup, SS
     - +39.0 ps
     - +17.3 ps
   * - hold, SS / TT / FF
     - +14.5 / +6.8 / +3.1 ps
     - +15.3 / +1.4 / -7.7 ps
   * - worst data slew, SS
     - 113 ps
     - 227.4 ps (22 pins over 120 ps)
   * - ``clk`` insertion and skew, SS
     - 344.6 ps, 57.0 ps
     - 406.2 ps, 101.2 ps
   * - ``clk`` tree pin slew, SS
     - 71.5 ps
     - 168.8 ps
   * - ``clk_axi`` insertion and skew, SS
     - 307.0 ps, 15.4 ps
     - 314.8 ps, 16.0 ps
   * - hold buffers
     - 3,966 (2.56%)
     - 4,691 (2.79%)
   * - SLVT share
     - 3.0%
     - 2.9%
   * - static IR drop
     - 2.11%
     - 1.75%
   * - window hit rate, ``bench_window_gbps``
     - 806.5 Gb/s with every hit on the oldest receive; the spread-hit
       workload gives 374.7 Gb/s on that RTL
     - 806.5 Gb/s with the hits spread over the oldest WINDOW_DEPTH

ECO revision
------------

Round 1 on the failing base, on its own extraction:

.. code-block:: text

   eco round 1, start: 1391 data pins over the slew or capacitance limit
   eco round 1: 1576 cells added, 109 resized, 0 moved, 0 removed, 2817 nets to reroute
   eco round 1: 17091 keep-outs beside the clock wires
   eco round 1: 2482 clock nets hold their wires
   eco round 1: detailed route 1130 s, 0 stops on a pin without access point
   eco round 1, routed: 102 data pins over the slew or capacitance limit
   worst slack max -5.78
   worst slack min -2.76

The ECO keeps the base's clock tree, so it cannot mend the tree's
insertion, skew and pin slew, and its sign-off would fail on them whatever
the rounds did. Round 1 left setup at -5.8 ps and 102 data pins over 90 ps,
against +34.4 ps and 12 pins in run offset-trial's first round on the old
RTL. Round 2 was stopped.

Diagnosis
---------

These are readings of the layout and the logs. No fix was run.

* Clock tree. At the clock-tree stage the latest branches were already the
  append FIFO's entry gates (``g_entry[3]`` at 356 ps against a target of
  330 ps). After routing, the gated subtree of the spill's write staging
  (``u_spill_hi.staging_clk``, 137 flops) has its root buffer drive eight
  BUFx12 spread from x = 101 to 160 um on one net, with 158 to 169 ps of
  slew at their inputs, and the append FIFO's entry trees reach 97.6 ps at
  their flops at TT. These late and slow branches set the insertion
  (406.2 ps) and the skew (101.2 ps). The staging flops are spread
  between the spill's macros and the append FIFO and read-ahead logic that
  feeds them, which in release-r8 sat closer together.
* Both worst nets run about 50 to 60 um from the spill's macros (x near
  105 um) east to the counter's activation buffer (x near 150 um): the
  staging tree's root net carries 31.9 fF of wire and 9.6 fF of pins, and
  net26071 27.9 fF of wire, so their slew at SS comes from the routed
  resistance of the long span rather than from a detour. The write-data
  staging flops of ``u_spill_hi`` lie at x = 94 to 165 um in release-r9
  against 72 to 107 um in run offset-trial, while the macro spans x = 110 to
  127 um with its pins on its west edge: placement has drawn part of them
  across the macro, towards the logic that feeds them, so their gated tree
  and their pin nets both cross it. Which fan-in pulls them was not traced.

  .. code-block:: text

     offset-trial: u_order.u_spill.u_spill_hi: 128 flops, x 72..107 (median 105), y 32..77
     release-r9:   u_order.u_spill.u_spill_hi: 128 flops, x 94..165 (median 108), y 45..89

* Data slew. The route-repair stage fixed 32 slew violations, rerouted 183
  nets and then read 22 pins over 120 ps on its own extraction
  ("route repair: 22 pins over the slew or capacitance limit"), which the
  stage reports but does not repair again. The worst, net26071 from
  ``wire26092`` (BUFx6f at x = 109 um) to three loads at x = 152 um, has
  27.9 fF of wire for about 60 um between its pins.
* Hold at FF. Two scan-input paths (``scan_in[11]`` to the SI pin of
  ``u_order.u_unexp.even_data[2]``) miss by 7.7 ps at FF. The flow's own
  last report read +1.93 ps of hold, so its port budget or hold margin
  does not hold at sign-off for these port paths.
* Record. runs/signoff.csv holds release 1.1's figures; the mended RTL
  changes the cell counts, the outline and the endpoints, so the record
  must be renewed with ``--record`` from a run that passes.

Next: place the staging flops of each SRAM wrapper beside their macro (or
give their gate its own tree limits), repeat the route repair until no
pin is over its limit, and add margin for the scan-input hold paths; then
run the release again with ``--record``.

Run offset-trial: the RTL of release 1.1 with the new constraints and flow
--------------------------------------------------------------------------

``make signoff NUM_THREADS=14`` in a clone of commit ec1483f, which has the
RTL of release 1.1 with the clock pin offset, the ECO's locked limits, the
clean-up fix and the last ECO round without keep-outs, started at 15:58 at
the lowest CPU priority. Its base gave **SIGNOFF PASS** (29 passed) and
passed every own check, so the offset constraints and the outline at 53%
serve the old RTL:

.. list-table::
   :header-rows: 1

   * - figure
     - offset-trial
   * - setup, SS
     - +40.1 ps
   * - hold, SS / TT / FF
     - +10.6 / +4.0 / +1.4 ps
   * - placed cells
     - 70,810
   * - ``clk`` insertion and skew, SS
     - 346.6 ps, 58.2 ps
   * - hold buffers
     - 4,085 (2.63% of cell area)

Its ECO rounds, each on its own extraction:

.. list-table::
   :header-rows: 1

   * - round
     - added, resized
     - keep-outs
     - detailed route
     - routed: setup, hold
     - data pins over 90 ps after route
   * - 1
     - 1,185, 86
     - 15,403
     - 1,666 s
     - +34.4, -3.90 ps
     - 12
   * - 2
     - 454, 11
     - 15,548
     - 1,349 s
     - +34.5, +4.29 ps
     - 2 (worst 97.9 ps at ``place15719/A``)
   * - 3
     - 36, 1
     - none
     - 897 s
     - +34.7, +6.04 ps
     - 0

The third round, routed without the clock keep-outs, left no data pin over
90 ps. The clean-up was then stopped twice by the kernel for memory
("Out of memory: Killed process ... openroad.bin ... oom_score_adj:1000"),
while release-r9's ECO, the test command and probes of release-r9's layout
shared the machine, and was started again from the round-3 layout at 19:40
(``make eco-signoff``). That run of the clean-up, with its marker
obstructions now made after the incremental global route, left every net
routed and every clock net with its wire, so the stop of release-r8 did not
recur. Its clearance passes did not clear every marker between clock and
signal wires:

.. code-block:: text

   eco clean: clearance check 1, 10 markers between a clock net and a signal net
   eco clean: clearance check 2, 7 markers between a clock net and a signal net
   eco clean: clearance check 3, 7 markers between a clock net and a signal net
   eco clean: clearance check 4, 7 markers between a clock net and a signal net
   eco clean: Corner Spacing on M3 between clknet_3_0_0_u_order.u_results.g_entry\[0\].entry_clk and _20361_
   eco clean: Short on M2 between clknet_4_8__leaf_u_order.u_window.g_slot\[16\].slot_clk and net29535
   eco clean: 7 markers between a clock net and a signal net are left
   eco slew: 1 drivers swapped to SLVT, 0 data pins over 81 ps, hold 6.04 ps

The seven are three corner spacings (one of them the one that release-r7
and release-r8 also left) and four shorts on M2 to M4 between a leaf clock
wire and a signal net. The slew stage then left no data pin over 81 ps.

The ECO's finish and its sign-off with the ECO's own locked limits then ran
(20:35 to 20:51):

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   FAIL  lvs          6 of 7 items passed
           fail shorts: 2 shorts: _13057_ to clknet_4_3__leaf_u_counter.u_act_buffer.tail_clk to net29562, ...
   FAIL  routing      3 of 8 items passed
   FAIL  record       21 of 22 items passed
           fail touched_pct: 2.607, recorded as 2.0157 (within 0.0403)
   SIGNOFF FAIL beluga_stm_eco (not signed off): 27 passed; failed: routing, lvs, record

.. list-table::
   :header-rows: 1

   * - figure
     - offset-trial base
     - offset-trial ECO
   * - setup, SS
     - +40.1 ps
     - +39.5 ps
   * - hold, SS / TT / FF
     - +10.6 / +4.0 / +1.4 ps (5 ps uncertainty)
     - +22.7 / +12.7 / +5.3 ps (10 ps uncertainty)
   * - ``clk`` insertion and skew, SS (own check)
     - 346.6 ps, 58.2 ps
     - 345.3 ps, 55.7 ps
   * - coupling between clock and signal nets
     - 344.4 fF
     - 351.4 fF (24.5 fF added, 17.4 fF removed)
   * - cells added, resized, moved; touched
     -
     - 1,675, 95, 76; 2.61%
   * - clock nets with other wires
     -
     - 0 of 2,272

Every own check of the ECO passed (clocks at each mode and corner, cell mix
and hold buffers, macros frozen, every clock net keeps its wires, every scan
chain shifts). With its own limits the ECO met timing and transition at every corner, and
``clk`` insertion came out 1.3 ps under its base. It fails only where the
clean-up's last markers stand (the shorts and one corner spacing between a
leaf clock wire and a signal net) and on the record, which holds release
1.1's touched share. The base is the RTL of release 1.1, so none of this is
a release.

