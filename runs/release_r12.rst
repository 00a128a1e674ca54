Run release-r12: both revisions at 53% utilization
==================================================

What was run
------------

``make signoff-base NUM_THREADS=14 SIGNOFF_FLAGS=--record`` in a fresh
clone of commit be78cbd, with ``build`` a link to an empty folder, from
03:47. The commit sizes the core at 53% utilization again, under the
outline limits that the specification now derives from the mended RTL at
53% (35,400 to 37,200 um2). Global routing stopped at its gate (below).
With the fix (39ddbf4) the same command went on from the clock tree's
database, since every earlier stage's inputs were unchanged, and the
commit of the ECO changes below (972586c) changed no base stage's input.

.. list-table::
   :header-rows: 1

   * - part
     - time
     - result
   * - synthesis to clock tree
     - 03:47 to 04:06
     - floorplan 53.5%, die 215.568 x 168.480 um (36,319 um2, 1.28 to 1)
   * - global route, first
     - 04:06 to 04:29
     - stopped at the gate: no overflow, setup -30.8 ps
   * - global route to stream, with the fix
     - 04:33 to 05:33
     - built; one route repair pass, 0 router violations
   * - sign-off with ``--record``
     - 05:33 to 05:52
     - **SIGNOFF PASS**, 28 passed
   * - own checks
     - 05:52 to 06:00
     - clocks, cell mix and hold buffers, floorplan and scan flush pass

Global routing
--------------

The first global route ended without overflow but 30.8 ps short of setup,
past the 30 ps that the stage lets detailed routing make up:

::

   global route: no overflow, worst setup slack -30.8 ps
   Error: global_route.tcl, 80 global route: setup slack below -30 ps

Its own repair had made it so. Before the repair the worst path was
-8.5 ps. The stage ran its setup repair first and its slew repair after
it, and the slew repair put two buffers in series (``load_slew30206``,
``load_slew30205``, absent from the clock tree's database) on the enable
tree that ``res_ready`` drives to the 64 result registers, where the
setup repair never saw them:

::

   place18240/Y (BUFx6f_ASAP7_75t_L)       10   13.6   35.2   34.4 1055.3
   load_slew30206/Y (BUFx16f_ASAP7_75t_R)  13   17.6   28.4   41.6 1103.7
   load_slew30205/Y (BUFx16f_ASAP7_75t_R)  12   17.9   29.0   39.1 1149.5
   ...
   res_data[36]$_DFFE_PP_/D                                    -30.8 slack

The slew repair now runs first and the setup repair after it (39ddbf4).
The second global route gave -6.8 ps after its repair, and the route
repair and threshold swap brought the flow's figure to +9.7 ps.

Base results
------------

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  electrical   13 of 13 items passed
   PASS  routing      5 of 5 items passed
   PASS  goals        5 of 5 items passed
   SIGNOFF PASS beluga_stm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   func SS clk: 4614 tree pins, 16420 register clock pins, insertion 330.9 ps, skew 54.9 ps,
     worst slew 61.5 ps at clkbuf_leaf_112_clk_regs/A
   func SS clk_axi: 66 tree pins, 96 register clock pins, insertion 291.4 ps, skew 14.0 ps
   cells 78659, cell area 12310 um2, taps 170 um2, macros 8076 um2, core 34678 um2, utilization 59.3%
   hold buffers 5887, 429.2 um2, 3.49% of cell area (limit 8%)
   floorplan utilization 53.5% (18563 um2 of cells, taps and macros)
   FLOORPLAN CHECK PASSED

.. list-table::
   :header-rows: 1

   * - figure
     - release-r11 (54.5%)
     - release-r12 (53%)
   * - die
     - 212.544 x 166.320 um, 35,350 um2
     - 215.568 x 168.480 um, 36,319 um2
   * - utilization, floorplan and routed
     - 55.0%, 60.8%
     - 53.5%, 59.3%
   * - placed cells, cell area
     - 78,106, 12,255 um2
     - 78,659, 12,310 um2
   * - setup, SS
     - +13.8 ps
     - +9.7 ps (``u_counter.s3_value[10]`` to the counter value macro's
       staged write data)
   * - setup in the flow: placement, tree, global route, final
     - +29.7, +11.2, -12.7, +4.3 ps
     - +26.5, +15.2, -6.8, +9.7 ps
   * - hold, SS / TT / FF
     - +19.3 / +9.6 / +2.5 ps
     - +20.5 / +11.3 / +2.1 ps
   * - worst data slew, SS
     - 112.2 ps
     - 112.5 ps
   * - ``clk`` insertion, skew and tree pin slew, SS (own check)
     - 336.5, 64.4, 66.4 ps
     - 330.9, 54.9, 61.5 ps
   * - ``clk_axi`` insertion and skew, SS
     - 316.6, 23.6 ps
     - 291.4, 14.0 ps
   * - hold buffers
     - 5,410 (3.22%)
     - 5,887 (3.49%)
   * - static IR drop
     - 1.23%
     - 1.29%
   * - power, TT, ``test=workload``
     - 73.8 mW
     - 74.2 mW

The floorplan check, run by hand on release-r11's placed and floorplan
databases with the 53% setting, fails as it must:

::

   floorplan utilization 55.0% (18562 um2 of cells, taps and macros)
   FAIL floorplan utilization 55.0% lies outside 53% +/- 1
   FLOORPLAN CHECK FAILED: 1 findings

ECO revision
------------

``make eco NUM_THREADS=14`` ran in the same build folder from 05:36,
beside the base's sign-off, at commit 972586c, whose ECO changes are:

- each round moves every changed cell whose signal pins come within one
  M2 pitch of clock M2 metal to the nearest clear place, since the router
  takes a pin's access via from the cell alone and had put such vias into
  held clock wires (four shorts in release-r10's clean-up);
- the clean-up's whole-layout check runs on two route-cell sizes (2.43
  and 3.0 um), and a marker between a clock net and a signal net counts
  only when both report it, since the checker's false markers lie along
  its tiles' edges.

Both were tried first on a copy of release-r10's third-round layout, whose
clean-up had read 14 markers between clock and signal wires and had been
stopped for memory. With the two sizes, 8 of the 14 were reported by both:
four shorts at new buffers under clock wires on M2, whose cells moved, and
four markers at one more such pin, which became a short at the second
check and moved then. The third check found none, sign-off's routing
check passed on the result (5 of 5 items), and the ECO metal check
passed (every clock net keeps its wires). That working copy moved cells at
shorts alone; the committed stage moves them at every marker between a
clock and a signal net that both sizes report.

.. list-table::
   :header-rows: 1

   * - round
     - cells added, resized
     - cells moved off the clock wires
     - setup, hold on its own extraction
     - data pins over the limit after its route
   * - 1
     - 1,446, 73
     - 316 (1 without a clear place)
     - +5.24, +0.91 ps
     - 28
   * - 2
     - 409, 11
     - 99 (1 without a clear place)
     - +5.97, +3.06 ps
     - 17
   * - 3
     - 34, 7
     - 11
     - +5.97, +6.00 ps
     - 2

The clean-up's first check found 52 markers on one route-cell size and 68
on the other, three and two of them naming a clock net, and none that both
reported:

::

   eco clean: clearance check 1, 0 markers between a clock net and a signal net, 0 nets in the markers of ...

The slew stage swapped four drivers to SLVT and left five data pins over
its 81 ps target, and ``make eco-signoff SIGNOFF_FLAGS=--record`` (06:43
to 07:12) failed on two of them alone; routing, DRC and LVS passed, and
so did every own check:

::

   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 2 pins over; worst wire33748/A 0.1057 ns (at most 0.09), wire34055/Y 0.09975 ns (at most 0.09)
   SIGNOFF FAIL beluga_stm_eco (not signed off): 28 passed; failed: electrical
   metal: 1779 signal nets with other wires, 1889 new, 0 gone; 0 of 2342 clock nets with other wires
   PASS: every clock net keeps its wires

``wire34055``, a BUFx2 that the third round had added, drives 48 um
across the south macros to ``wire33748``, 99.8 ps at its own output. Its
SLVT twin was not enough. A first fix ran the resizer's slew repair on the
slew stage's misses, on a copy of the layout: it put its new buffers
beside the drivers, since none can stand over the macros, and without the
flow's list of cells not to use it chose an HB1xp67, which left 210.6 ps
at ``wire33748/A``; with that list it still left 113.7 ps. The stage now
takes the smallest stronger SLVT buffer that meets the target on the same
wires (8529dab): both drivers took BUFx3.

With that commit the same build folder redid the slew stage and the
finishing stage alone (08:00 to 08:17): the swap left the same five pins,
the sizing step brought them to none over 81 ps, and hold stayed at
+6.00 ps on the stage's own extraction:

::

   eco slew: wire34055 to BUFx3_ASAP7_75t_SL, 0 of its pins left over 81.0 ps
   eco slew: wire34057 to BUFx3_ASAP7_75t_SL, 0 of its pins left over 81.0 ps
   eco slew: 0 cells added, 2 resized, 0 moved, 4 nets to reroute, 0 cells moved off the clock wires
   eco slew: 0 router markers left
   eco slew: after sizing, 0 data pins over 81 ps, hold 6.00 ps

``make eco-signoff NUM_THREADS=14 SIGNOFF_FLAGS=--record`` (08:17 to
08:53) then gave **SIGNOFF PASS**, 29 passed, and every own check of the
ECO passed; ``make views`` for the ECO ran beside it and passed its
checks.

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  frozen       6 of 6 items passed
   PASS  routing      5 of 5 items passed
   PASS  goals        6 of 6 items passed
   SIGNOFF PASS beluga_stm_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

   cells 80548, cell area 12464 um2, taps 170 um2, macros 8076 um2, core 34678 um2, utilization 59.7%
   hold buffers 6118, 446.1 um2, 3.58% of cell area (limit 8%)
   coupling: clock nets to signal nets 256.8 fF in the base, 264.3 fF in the ECO layout, 23.4 fF added, 16.0 fF removed
   metal: 1779 signal nets with other wires, 1889 new, 0 gone; 0 of 2342 clock nets with other wires
   PASS: every clock net keeps its wires

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - ECO
   * - cells added, resized, moved, removed
     -
     - 1,889, 75, 56 (all among the resized), 0: 2.57% against 3%
   * - setup, SS
     - +9.7 ps
     - +6.0 ps (``u_counter.s3_operand[0]`` to the counter value macro's
       staged write data)
   * - hold, SS / TT / FF
     - +20.5 / +11.3 / +2.1 ps (5 ps uncertainty)
     - +21.1 / +12.7 / +6.0 ps (10 ps uncertainty)
   * - worst data slew, SS
     - 112.5 ps (limit 120 ps)
     - 80.9 ps (limit 90 ps)
   * - ``clk`` insertion, skew, tree pin slew, SS
     - 330.9, 54.9, 61.5 ps
     - 330.0, 54.3, 61.6 ps
   * - hold buffers
     - 5,887, 3.49%
     - 6,118, 3.58%
   * - SLVT share
     - 2.9%
     - 3.3%
   * - static IR drop, power at TT
     - 1.29%, 74.2 mW
     - 1.29%, 74.2 mW

The ECO's ``clk`` insertion at SS is 0.9 ps under the base's, although
its wires add 7.5 fF of coupling to the clock nets in all; the cause was
not traced.

Release run
-----------

The record of both revisions and the empty pending list were committed as
171a6c1, and ``make signoff NUM_THREADS=14 SIGNOFF_FLAGS=--release`` ran
in the same build folder at that commit from 08:53. It found every stage's
inputs unchanged and rebuilt nothing, and ran both revisions' sign-off,
own checks and views:

.. code-block:: text

   PASS  record       21 of 21 items passed
   SIGNOFF PASS beluga_stm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       22 of 22 items passed
   SIGNOFF PASS beluga_stm_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every own check of both revisions passed again (clocks at every corner
and mode, cell mix and hold buffers, floorplan, scan flush, frozen macros,
clock wires), and the views of both passed their checks (LEF 796 pins,
215.568 x 168.480 um; Liberty within 0.90, 0.86 and 0.87 ps of flat timing
at SS, TT and FF). The target ended at 09:35 without an error.

Beside it, ``make checks-bad`` and ``make eco-checks-bad`` ran on this
run's layouts, and each check failed on its bad input:

::

   FAIL: clk: insertion 368.4 ps over 350 ps
   FAIL: SLVT share 32.1% over 28%
   FAIL: the chains do not hold every scan flop exactly once
   FAIL: u_counter.u_cnt_thresh.u_macro stands at 185760 124320 MX, was 185760 124320 R0
   FAIL: clock net clk_pin25657 has other wires in the ECO layout
   Error: eco_clock_wire_lost.tcl, 13 clock net clk_pin25657 has lost its wire

After it, ``make views-bad`` ran on the views of both revisions, and the
view checks failed on the bad LEF (size and pin faults) and on the SS model
read as the FF one (2,557 and 2,558 faults), as they must. The test command (``.ci/run``) passed on
a clean clone of 8529dab and again on one of c76aa4a, the commit of the
documents ("ci: 3 passed, 0 failed" both times).
