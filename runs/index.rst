Runs
====

One row for each flow run that decided something. Slack is at the slow corner
(SS, 0.63 V, 100 C) with 5% OCV and 33 ps setup uncertainty, with ideal clocks
before the tree. Hold before the tree is at the fast corner with ideal clocks and
is not a sign-off figure. Cells are placed cells without taps and fill.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - placed cells
     - cell area (um2)
     - record
   * - place-d32-hang
     - before f47ad10
     - global placement, stopped
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - ``place_hang.rst``
   * - place-d32
     - f47ad10
     - detailed placement
     - +57.4
     - 0
     - -12.0
     - not routed
     - not routed
     - 67,844
     - 
     - ``place_depth.rst``
   * - place-d24
     - 65854a0
     - detailed placement
     - +55.6
     - 0
     - -12.1
     - not routed
     - not routed
     - 63,678
     - 18,734 (with macros and taps)
     - ``place_depth.rst``
   * - cts-d32-trial
     - before f47ad10
     - clock tree, stopped
     - 
     - 
     - -271
     - 
     - 
     - 
     - 
     - ``cts_trial.rst``
   * - route-d24
     - 65854a0
     - GDS, whole sign-off started
     - +34.7
     - 0
     - -1.9 (FF, extracted)
     - 0
     - 1 router marker, 1,407 DRC markers
     - 77,723
     - 11,749 (cells)
     - ``route_d24.rst``
   * - cts-gate-tree
     - 5012a6d
     - clock tree steps on the place-d24 inputs
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - ``cts_gate_tree.rst``
   * - signoff-d24
     - 5012a6d
     - GDS, whole sign-off with a verdict
     - +19.3
     - 0
     - -7.3 (SS, extracted)
     - 0
     - 1 router marker, no deck marker in the 75 windows drawn
     - 76,460
     - 11,704 (cells)
     - ``signoff_d24.rst``
   * - route-tree5
     - 7b4e7d3
     - finish, sign-off not run
     - +8.3
     - 0
     - +0.69
     - none
     - 1 marker
     - 75,465
     - 11,632
     - ``route_tree5.rst``
   * - slew-ctl, slew-l40, slew-l60
     - 7499d98 with the changes in the record
     - clock tree, then an estimate-only global route
     - +6.0 (slew-l60, global route)
     - 
     - 
     - 
     - not routed
     - 
     - 
     - ``route_repair.rst``
   * - route-repair-d24
     - 7499d98 with ``route_repair.tcl``
     - repair on a copy of the signoff-d24 routed database
     - +19.2
     - 0
     - +2.0 (SS, extracted)
     - none
     - 1 marker
     - 46 cells added
     - 19,949 (with the macros)
     - ``route_repair.rst``
   * - scan-reorder-d24
     - 7499d98 with ``scan_reorder.tcl``
     - global route
     - -1.4
     - 
     - 
     - none
     - not routed
     - 
     - 
     - ``scan_reorder.rst``
   * - feed-reach
     - 0d13168
     - clock tree without repair, on the signoff-d24 placement
     - 
     - 
     - 
     - 
     - not routed
     - 
     - 
     - ``scan_reorder.rst``
   * - signoff-r1
     - ecb6f8d, 22c9d19
     - route repair, stopped on DRT-1231
     - -26.9 (global route)
     - -378.0
     - -7.5 (extracted route)
     - none
     - 0 markers before the repair
     - 
     - 
     - ``signoff_r1_r2.rst``
   * - signoff-r2
     - ad15a73 to b81f160
     - finish; probe sign-off failed equiv from the tree stage
     - +39.5 (sign-off, SS)
     - 0
     - +2.8 (sign-off, FF)
     - none
     - 35 markers, routed again by ``route_clean.tcl``
     - 70,697
     - 11,307
     - ``signoff_r1_r2.rst``
   * - signoff-r3
     - 8f8d764 (flow), 8b1b26c
     - GDS, whole sign-off: SIGNOFF PASS
     - +39.9
     - 0
     - +2.1 (FF, extracted)
     - none
     - none
     - 70,694
     - 11,306
     - ``signoff_r3.rst``
   * - eco-r3
     - 5bc2474 (rounds), fba1195 (clean-up, slew swap)
     - ECO revision on signoff-r3, GDS, sign-off: SIGNOFF PASS
     - +36.6
     - 0
     - +2.2 (FF, 10 ps uncertainty)
     - none
     - none after the clean-up (752 markers after round 2)
     - 71,687
     - 11,393
     - ``eco_r3.rst``
   * - release-r3
     - 1877945
     - ``make signoff SIGNOFF_FLAGS=--release``: both revisions SIGNOFF PASS, views checked
     - +39.9 / +36.6
     - 0
     - +2.1 / +2.2 (FF)
     - none
     - none
     - 70,694 / 71,687
     - 11,306 / 11,393
     - ``release_1_0.rst``
   * - rebuild-r1
     - 54734f8 (release 1.0's flow files), 14 threads, empty build folder
     - ``make signoff SIGNOFF_FLAGS=--release``: base SIGNOFF PASS; ECO SIGNOFF FAIL (slew at SS, record); views checked
     - +35.0 / +33.3
     - 0
     - +3.5 / +3.0 (FF)
     - none
     - none
     - 70,694 / 71,617
     - 11,306 / 11,386
     - ``rebuild_r1.rst``
   * - eco-r4
     - 65f0942 (rounds), 3d20ae5 (clean-up), 14 threads
     - incremental ECO on rebuild-r1's base, GDS, sign-off: SIGNOFF FAIL (routing, drc, record)
     - +32.2
     - 0
     - +4.3 (FF, 10 ps uncertainty)
     - none
     - 52 router markers at held clock wires
     - 71,975
     - 11,410
     - ``eco_r4.rst``, ``eco_drt1231.rst``
   * - eco-r5
     - bc7a5ea (rounds), 1be6be2 (clean-up), 14 threads
     - incremental ECO with the clock wires held FIXED, on rebuild-r1's base, GDS, sign-off: every check passed but the three stale pending rows (removed at 55d0c4b); own clock check FAIL (``clk`` insertion 351.4 ps at SS)
     - +32.7
     - 0
     - +5.0 (FF, 10 ps uncertainty)
     - none
     - none (sign-off)
     - 71,966
     - 11,410
     - ``eco_r5.rst``
   * - release-r4
     - 55d0c4b (checkout moved from bc7a5ea while the base ran), 14 threads, empty build folder
     - ``make signoff SIGNOFF_FLAGS=--release``: base SIGNOFF PASS, views of both checked; ECO round 1 killed for want of memory, ECO built by the views part, then ``make eco-signoff``: ECO SIGNOFF PASS, every own check passed
     - +35.4 / +35.9
     - 0
     - +2.8 / +4.85 (FF)
     - none
     - none
     - 70,695 / 71,991
     - 11,307 / 11,411
     - ``release_1_1.rst``
   * - release-r5
     - 7e3531a (flow files of 55d0c4b), 14 threads, empty build folder
     - one ``make signoff SIGNOFF_FLAGS=--release``, uninterrupted: base SIGNOFF PASS, every own check of both passed, views of both checked; ECO SIGNOFF FAIL on one router marker (corner spacing on M3 between a clock net and a rerouted scan-enable net)
     - +37.4 / +39.0
     - 0
     - +3.8 / +4.37 (FF)
     - none
     - 1 routing marker (ECO)
     - 70,697 / 71,995
     - 11,307 / 11,411
     - ``release_r5.rst``
   * - release-r6
     - 96f2c5a, 14 threads, empty build folder
     - release 1.1: one ``make signoff SIGNOFF_FLAGS=--release``, uninterrupted: base and ECO SIGNOFF PASS, every own check of both passed, views of both checked
     - +37.1 / +35.7
     - 0
     - +2.6 / +4.80 (FF)
     - none
     - none
     - 70,694 / 71,966
     - 11,306 / 11,410
     - ``release_r6.rst``
   * - repeat-cts
     - dddf836 (two clock-tree stages from release-r6's ``3_place.odb``), 14 threads
     - clock tree and global route, each twice: identical ``4_cts.odb``; global route's DEF and guides identical, files not
     - -26.9 at global route
     - 
     - 
     - none
     - 
     - 
     - 
     - ``base_repeat.rst``
   * - ko-1, ko-2
     - trials before aa2f64f, on rebuild-r1's base
     - ECO round 1 with keep-outs on M4 to M7 (ko-1) and M3 to M7 (ko-2): ``clk`` 347.6 and 348.5 ps at SS against 349.8 ps without
     - +31.8 / +32.2
     - 
     - -1.51 / -1.26 (round's own)
     - 
     - 0 markers
     - 
     - 
     - ``eco_keepout.rst``
   * - ko-a, ko-b
     - trials of aa2f64f's flow, on release-r6's base, 7 threads
     - ECO with keep-outs, one track (round 1 only) and two tracks (whole ECO): ``clk`` 345.8 and 345.4 ps at SS over a base at 345.1 ps
     - +33.9 (ko-b)
     - 0
     - +5.44 (ko-b, its own extraction)
     - 
     - 0 markers
     - 
     - 
     - ``eco_keepout.rst``
   * - release-r7
     - aa2f64f, 14 threads, empty build folder
     - candidate release 1.2, cut off when the machine was shut down during the ECO's sign-off: base SIGNOFF PASS, every own check of the base passed; ECO built, its slew stage leaving 93.94 ps against 90 ps; ECO sign-off and views not run
     - +34.8 / not signed off
     - 0
     - +3.9 (base FF) / +3.12 (ECO, its own extraction)
     - none
     - 2 clock-signal markers left by the ECO's clean-up
     - 70,697 / not counted
     - 11,307 / not counted
     - ``release_r7.rst``
   * - release-r8
     - 0a2901e, 14 threads, empty build folder
     - candidate release 1.2: base SIGNOFF PASS, every own check of the base passed; ECO rounds 1 to 3 built (``clk`` 346.0 ps at SS over a 344.6 ps base after round 3), clean-up stopped with 4 clock nets left without wires and 3 clock-signal markers left; ECO not signed off
     - +39.0 / not signed off
     - 0
     - +3.1 (base FF) / +6.01 (ECO round 3, its own extraction)
     - none
     - 3 clock-signal markers left by the ECO's clean-up
     - 70,694 / not counted
     - 11,306 / not counted
     - ``release_r8.rst``
   * - repeat-route
     - 0a2901e, release-r8's ``5_1_grt.odb``, 14 threads
     - base stages after global route run again: every database byte-identical to release-r8's
     - 
     - 
     - 
     - none
     - 
     - 70,694
     - 
     - ``base_repeat.rst``
   * - floorplan-m53
     - 1494818, 14 threads
     - floorplan of the mended RTL at 53%: die 215.1 x 168.5 um, 36,246 um2, over the outline limit
     - 
     - 
     - 
     - not routed
     - not routed
     - 
     - 10,277 (scan netlist)
     - ``floorplan_mends.rst``
   * - floorplan-m54
     - dfc1d59, 14 threads
     - floorplan at 54%: die 213.8 x 166.3 um, 35,566 um2
     - 
     - 
     - 
     - not routed
     - not routed
     - 
     - 10,245 (scan netlist)
     - ``floorplan_mends.rst``
   * - offset-trial
     - ec1483f (RTL of release 1.1), 14 threads, empty build folder
     - base SIGNOFF PASS with the clock pin offset; ECO rounds 1 to 3 (round 3 without keep-outs: 0 data pins over 90 ps, hold +6.04 ps); clean-up stopped twice for memory, then every net routed with 7 clock-signal markers left; ECO SIGNOFF FAIL on routing, LVS (those shorts) and record, slack and electrical passed at the ECO limits
     - +40.1 / +39.5 (ECO)
     - 0
     - +1.4 (base FF) / +5.3 (ECO FF)
     - none
     - none (base) / 7 clock-signal markers (ECO)
     - 70,810 / 72,485
     - 
     - ``release_r9.rst``
   * - release-r9
     - dfc1d59 (mended RTL), 14 threads, empty build folder
     - base SIGNOFF FAIL: clock insertion 406.2 ps and skew 101.2 ps, 22 data pins over 120 ps, hold -7.7 ps at FF on two scan inputs, record
     - +17.3
     - 0
     - -7.7 (FF)
     - none
     - none
     - 78,214
     - 12,252
     - ``release_r9.rst``
   * - release-r10
     - bab2f65 (mended RTL with C2's direct landing, staging strips), 14 threads, empty build folder; finished at d120a46
     - base SIGNOFF FAIL on the die area alone (35,710 um2 against 35,700); own clock check fails on four tree pins at 84.4 ps; ECO rounds 1 to 3 beside it
     - +36.2
     - 0
     - +2.3 (FF)
     - none
     - none
     - 78,032
     - 12,255
     - ``release_r10.rst``
   * - eco-clear-trial
     - uncommitted stage on offset-trial's cleaned ECO layout
     - the clock and signal nets of 282 check markers routed again in a session of their own; the check then read 78,644 markers on 16,129 nets; not committed
     - 
     - 
     - 
     - 
     - 78,644 (whole-layout check)
     - 
     - 
     - ``release_r10.rst``
   * - release-r11
     - ce55db3 (floorplan at 54.5%), 14 threads, empty build folder
     - base SIGNOFF PASS (28 passed) and every own check passed; no ECO
     - +13.8
     - 0
     - +2.5 (FF)
     - none
     - none
     - 78,106
     - 12,255
     - ``release_r11.rst``
   * - clean-trial-r10
     - a working copy of 972586c's clean-up (cells moved at shorts only), on a copy of release-r10's third ECO round
     - clean-up: 8 of 14 check markers between clock and signal wires reported on both route-cell sizes, 0 after two passes; sign-off's routing check passed on the result
     - 
     - 
     - 
     - 
     - 0 (sign-off's routing check)
     - 
     - 
     - ``release_r12.rst``
   * - release-r12
     - be78cbd (floorplan at 53%), then 39ddbf4 (global route: slew repair before setup repair), 972586c (ECO clean-up and cells off clock M2) and 8529dab (ECO slew stage sizing), 14 threads, empty build folder
     - base SIGNOFF PASS (28 passed) and every own check passed; first global route stopped at its gate (-30.8 ps); ECO first SIGNOFF FAIL on two data pins over 90 ps, then SIGNOFF PASS (29 passed, with --record) and every own check passed; release run at 171a6c1 with --release: SIGNOFF PASS for both (29 and 30 passed)
     - +9.7 / +6.0
     - 0
     - +2.1 / +6.0 (FF)
     - none
     - none
     - 78,659 / 80,548
     - 12,310 / 12,464
     - ``release_r12.rst``
