Run release-r11: the mended RTL's base revision, signed off
===========================================================

What was run
------------

``make signoff-base NUM_THREADS=14 SIGNOFF_FLAGS=--record`` in a fresh
clone of commit ce55db3, with ``build`` a link to an empty folder, from
00:26:46. The commit differs from release-r10's only in the floorplan,
sized at 54.5% utilization in place of 54%, which brings the die under its
outline limit. The base stages shared the machine with the test command
(00:29 to 00:43, "ci: 3 passed, 0 failed") and with release-r10's ECO
rounds at the lowest CPU priority, whose clean-up the kernel stopped for
memory at 01:40 as set up beforehand. ``make views`` then ran on the same
build folder, and sign-off again with ``--release`` once the record had
been committed (cc5dee7).

.. list-table::
   :header-rows: 1

   * - part
     - time
     - result
   * - base stages, synthesis to stream
     - 00:27 to 02:03 (96 min)
     - built; the route repair found nothing left after one pass
   * - sign-off with ``--record``
     - 02:04 to 02:22
     - **SIGNOFF PASS**, 28 passed
   * - own checks
     - 02:22 to 02:28
     - clocks, cell mix and hold buffers, floorplan and scan flush pass
   * - views and their checks
     - 02:05 to 02:31
     - written and checked: LEF 796 pins, 212.544 x 166.320 um; Liberty
       at SS, TT and FF within 0.63, 0.61 and 0.63 ps of flat timing (3.0 ps
       allowed)
   * - sign-off with ``--release``
     - 02:23 to 02:40
     - **SIGNOFF PASS**, 29 passed: the record check compared the
       committed figures (21 of 21 items)

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  electrical   13 of 13 items passed
   PASS  clocks       16 of 16 items passed
   PASS  routing      5 of 5 items passed
   PASS  lvs          7 of 7 items passed
   PASS  goals        5 of 5 items passed
   SIGNOFF PASS beluga_stm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   func SS clk: 4486 tree pins, 16420 register clock pins, insertion 336.5 ps, skew 64.4 ps,
     worst slew 66.4 ps at clkbuf_leaf_72_clk_regs/A
   func SS clk_axi: 76 tree pins, 96 register clock pins, insertion 316.6 ps, skew 23.6 ps
   PASS: clocks at func SS
   cells 78106, cell area 12255 um2, taps 168 um2, macros 8076 um2, core 33732 um2, utilization 60.8%
   hold buffers 5410, 394.4 um2, 3.22% of cell area (limit 8%)
   floorplan utilization 55.0% (18562 um2 of cells, taps and macros)

.. list-table::
   :header-rows: 1

   * - figure
     - release-r10 (floorplan at 54%)
     - release-r11 (floorplan at 54.5%)
   * - die
     - 214.704 x 166.320 um, 35,710 um2 (over)
     - 212.544 x 166.320 um, 35,350 um2, aspect 1.278
   * - placed cells, cell area
     - 78,032, 12,255 um2
     - 78,106, 12,255 um2
   * - utilization, floorplan and routed
     - 54.5%, 60.1%
     - 55.0%, 60.8%
   * - setup, SS
     - +36.2 ps
     - +13.8 ps (``res_ready`` to ``res_data[25]``)
   * - setup in the flow: placement, tree, global route, final
     - +68.5, +38.2, +12.5, +35.3 ps
     - +29.7, +11.2, -12.7, +4.3 ps
   * - hold, SS / TT / FF
     - +22.2 / +11.0 / +2.3 ps
     - +19.3 / +9.6 / +2.5 ps
   * - worst data slew, SS
     - 111.2 ps
     - 112.2 ps
   * - register clock pin slew, TT
     - 46.2 ps
     - 40.3 ps
   * - ``clk`` insertion, skew and tree pin slew, SS (own check)
     - 347.0, 57.3, **84.4** ps
     - 336.5, 64.4, 66.4 ps
   * - ``clk_axi`` insertion and skew, SS
     - 315.8, 26.8 ps
     - 316.6, 23.6 ps
   * - hold buffers
     - 5,228 (3.11%)
     - 5,410 (3.22%)
   * - SLVT share
     - 2.8%
     - 2.9%
   * - static IR drop
     - 1.62%
     - 1.23%
   * - power, TT, ``test=workload``
     - 74.0 mW
     - 73.8 mW

The half point of utilization took 2.16 um off the die's width and cost
setup margin: the worst path is now the ``res_ready`` port to the result
registers, 13.8 ps inside the period. The four tree pins over 80 ps of
release-r10 did not recur: the pool macros' clock branch came out shorter
in this placement (worst tree pin 66.4 ps at SS), though nothing in the
flow bounds it yet.

Not run: the ECO revision on this base. The ECO's clean-up leaves markers
between clock and signal wires (release-r10, offset-trial), and the
remaining time of the session did not allow its three rounds and
clean-up (about three hours with 32 GB at the clean-up's peak).
