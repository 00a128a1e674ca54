Run release-r8: release 1.2
===========================

What was run
------------

``make signoff SIGNOFF_FLAGS=--release`` (14 threads, the default) in a
fresh clone of commit 0a2901e, with ``build`` a link to an empty folder,
from 02:23:18, one uninterrupted ``make`` on a machine of the same kind as
release-r7's. Beside it ran, at a lower CPU priority and set to be the
first to go if memory ran out: the test command on a clone of 0a2901e
(02:23 to 02:36, "ci: 3 passed, 0 failed") and the repeat of the base's
later stages from this run's ``5_1_grt.odb`` (04:05 to 05:01,
``runs/base_repeat.rst``).

.. list-table::
   :header-rows: 1

   * - part
     - time
     - result
   * - base stages, synthesis to stream
     - 02:23 to 03:42 (79 min)
     - built
   * - base sign-off and own checks
     - 03:42 to 04:07
     - **SIGNOFF PASS**, 29 passed; every own check passed
   * - ECO rounds 1, 2 and 3
     - 04:07 to 05:21 (74 min)
     - built; detailed route 1,186 s, 1,051 s and 900 s, no stop on a pin
       without access point
   * - ECO clean-up
     - 05:21 to 06:18
     - **stopped**: "Error: eco_clean.tcl, 328 eco clean: unrouted nets
       remain"
   * - ECO slew stage, finish, sign-off, own checks
     - not run
     - make went on to the views
   * - views of the base and their checks
     - 06:18 to 06:45
     - all written; LEF 796 pins, 212.112 x 164.160 um, pass; Liberty SS /
       TT / FF 2,824 figures, worst difference 0.59 / 0.56 / 0.57 ps, pass
   * - views of the ECO revision
     - 06:45
     - not written: make began the failed clean-up again for them, and
       that process was ended by hand; make ended with status 2 at 06:45:28

Base revision
-------------

Sign-off: setup +39.0 ps at SS; hold +14.5 ps SS, +6.8 ps TT, +3.1 ps FF
(5 ps uncertainty); worst data slew 113 ps at SS (``place20376/A``, limit
120 ps); register clock pins 42.4 ps; 70,694 placed cells, 11,306 um2; IR
drop 2.11%; power 73.5 mW. Own checks: ``clk`` insertion 344.6 ps at SS
(271.6 TT, 232.2 FF), skew 57.0 / 46.4 / 40.9 ps, tree pin slew 71.5 /
64.3 / 62.4 ps; ``clk_axi`` 307.0 ps, skew 15.4 ps; hold buffers 3,966
(289.1 um2, 2.56%); SLVT 3.0%; floorplan 53.6%, routed 58.9%; every scan
chain shifts.

Its ``3_place.odb`` is byte-identical to those of release-r4 to
release-r7, and its clock tree and global route give the same DEF and
route guides as release-r7's; its signed-off figures are not release-r7's
(``runs/base_repeat.rst``).

ECO revision
------------

.. list-table::
   :header-rows: 1

   * - round
     - cells added, resized
     - nets rerouted (for a wire end on a pin)
     - keep-outs (dropped at a pin's access)
     - hold after repair, routed
     - data pins over 90 ps, routed
   * - 1
     - 1,215, 90
     - 2,290 (65)
     - 15,361 (121)
     - +5.00 ps, -1.33 ps
     - 6, worst 108.6 ps at ``_87670_/A``
   * - 2
     - 427, 6
     - 779 (36)
     - 15,573 (118)
     - +6.01 ps, +5.46 ps
     - 3, worst 94.4 ps at ``place20408/A``
   * - 3
     - 27, 5
     - 80 (24)
     - 15,570 (117)
     - +6.01 ps, +6.01 ps
     - 4, worst 92.2 ps at ``place20364/A``

Each round times its own extraction at every corner; the hold figures are
the worst over the corners (10 ps uncertainty). The third round did what it
was added for on hold: its repair held through its route. On slew it did
not: its four pins over 90 ps are none of the second round's three. We
read this as each route pushing a few nets that sat just under the limit
over it, through their neighbours' new wires; that was not traced.

``clk`` insertion at SS on the third round's layout and extraction (own
clock check, run by hand on ``5_route.odb`` and ``5_route.spef``): 346.0 ps,
1.4 ps over this run's base (344.6 ps); ``clk_axi`` 307.1 ps over 307.0 ps.
With one keep-out track the aim of 2 ps held through three rounds.

Clean-up: the first marker pass rerouted 2 nets. The clearance check in a
session of its own then found 9 markers between a clock net and a signal
net (3 shorts on M2 at cells under a clock wire, whose cells moved a site,
3 corner spacings and 3 end-of-line keep-outs on M3). The next checks found
3, 3 and 3, the same three each time, with the rerouted nets kept out of
their boxes:

::

   eco clean: Corner Spacing on M3 between clknet_3_0_0_u_order.u_results.g_entry\[0\].entry_clk and _20361_
   eco clean: Corner Spacing on M3 between clknet_4_10__leaf_u_counter.u_act_buffer.head_clk and _13244_
   eco clean: Lef58EolKeepOut on M3 between clknet_4_15__leaf_u_order.u_window.g_slot\[10\].slot_clk and u_order.u_window.g_copy\[1\].match_q\[17\]
   eco clean: 3 markers between a clock net and a signal net are left
   Error: eco_clean.tcl, 328 eco clean: unrouted nets remain

The first and third are the two that release-r7's clean-up left. The stage
checked for open nets only after the last pass and did not name them.

The open nets
-------------

The clean-up was run again by hand on a copy of this run's
``5_route.odb`` and round reports (06:20 to 07:19, 14 threads, with the
stage changed only to list open nets and keep the layout). It gave the
same lines, marker for marker, and then:

::

   [WARNING ODB-0232] Net clknet_4_6_0_u_order.u_window.g_slot\[23\].slot_clk is not routed.
   [WARNING ODB-0232] Net clknet_4_14_0_u_order.u_window.g_slot\[20\].slot_clk is not routed.
   [WARNING ODB-0232] Net clknet_3_0_0_u_order.u_append.g_entry\[6\].entry_clk is not routed.
   [WARNING ODB-0232] Net clknet_4_1__leaf_u_order.u_append.g_entry\[6\].entry_clk is not routed.
   Error: eco_clean.tcl, 330 eco clean: unrouted nets remain, layout in 5_clean_open.odb

The open nets are four clock nets, whose wires are there in
``5_route.odb`` and gone in the kept layout, with the same number of route
guides in both (35, 26, 16 and 23). One of them,
``clknet_4_1__leaf_u_order.u_append.g_entry[6].entry_clk``, is the clock
net of a short whose cell (``load_slew28938``) moved a site, and another is
its parent; the other two are named in no marker. The clock-wire hold
checks only the clock nets that have a wire when a route begins, so a
clock net that lost its wire between two routes was passed over. The
ECO's own metal check would have failed on it.

A third run of the clean-up on the same copy (07:26 to 07:43, ended by
hand once it had shown the step) counted the clock nets without a wire
after each step of its passes:

::

   PROBE before start_incremental: 0 clock nets without wire
   PROBE after wire destroy: 0 clock nets without wire
   PROBE after end_incremental: 0 clock nets without wire
   PROBE after route: 0 clock nets without wire
   eco clean: clearance check 1, 9 markers between a clock net and a signal net, ...
   PROBE before start_incremental: 0 clock nets without wire
   PROBE after wire destroy: 0 clock nets without wire
   PROBE after end_incremental: 4 clock nets without wire {clknet_4_6_0_u_order.u_window.g_slot\[23\].slot_clk} ...

So ``global_route -end_incremental`` of the first clearance pass removed
the four clock wires. That pass, unlike the rounds and the first marker
pass, creates its obstructions over the markers' boxes before
``global_route -start_incremental``. It also moves the cells of the three
shorts there, as the first marker pass moved one cell without losing a
clock wire. The four nets include the clock net of one short and its
parent; the other two are named in no marker, and where they run was not
looked at. The fix to try next: create the marker boxes after the global
route, as the rounds do with their keep-outs, and let the clock-wire hold
fail on any clock net of the base without a wire, so that such a loss
stops the stage where it happens.


What failed or was not checked
------------------------------

- The ECO revision was not finished, signed off or given views, so no
  figure of it here is a sign-off figure.
- Why the incremental global route removed those four clock wires was
  not traced into the tool; the fix above is untried.
- The three markers on M3 that came back through every clearance pass
  were not looked at in the layout.
- The slew stage did not run, so whether its threshold swap would have
  brought the third round's 92.2 ps under 90 ps is not known.
