Run release-r10: the mended RTL with the staging strips
=======================================================

What was run
------------

``make signoff NUM_THREADS=14 SIGNOFF_FLAGS="--release --record"`` in a
fresh clone of commit bab2f65, with ``build`` a link to an empty folder,
from 21:56:58. The commit carries the mended RTL with the direct landing of
a move into an empty spill (review finding C2), and four flow changes
drawn from the layout of release-r9:

* The staging registers of each SRAM wrapper, with the inverters behind
  their inverted outputs, are set in a strip 2.7 um wide beside the pins
  that they drive and held there through global placement
  (``place.tcl``). A first try with the placer's fence regions diverged
  (GPL-0307, "RePlAce divergence detected") on the development build and
  was not used.
* Clock leaf clusters are at most 25 um across, from 40 (``cts.tcl``).
* Hold repair reads every input's earliest arrival 12 ps sooner
  (``port_hold.tcl``), since sign-off sets the input budgets from each
  corner's own mean clock arrival and the flow, with two corners loaded,
  does not.
* The route repair runs again on its own result while its extraction
  shows a pin over a limit, up to three passes.

The repair's pass loop stopped make after its first pass at 23:14
(``make: *** [Makefile:94: build/beluga_stm/5_route.odb] Error 1``): the
shell assignment took the failing test's status under ``set -e``, and make
then deleted ``5_route.odb``. The repair had written that file and
``5_3_repair.odb`` alike and found nothing left to repair ("route repair:
0 pins over the slew or capacitance limit"), so ``5_route.odb`` was copied
back from ``5_3_repair.odb``, the clone moved to d120a46 (the loop fixed
with an ``if``, and the base's four pending rows removed, which no stage
reads) and make went on from the finishing stage. The stage hashes were
unchanged, so no earlier stage ran again.

Sign-off refused the two flags together ("SIGNOFF ERROR: CI and releases
compare figures with the record; write it in a run of your own"), so the
base was signed off in a run of its own with ``--record`` (23:22 to 00:13,
``--out build/signoff/beluga_stm.record -j 8``).

.. list-table::
   :header-rows: 1

   * - part
     - time
     - result
   * - base stages, synthesis to stream
     - 21:57 to 23:19 (82 min, with the restart)
     - built
   * - base sign-off with ``--record``
     - 23:22 to 00:13
     - **SIGNOFF FAIL** on the goals alone: the die is 35,710 um2
       against at most 35,700; 27 checks passed
   * - own checks of the base
     - 23:21 to 23:40
     - clock check fails on four tree pins over 80 ps at SS; cell mix,
       hold buffers, floorplan and scan flush pass
   * - base views and their checks
     - from 23:40
     - LEF 796 pins, 214.704 x 166.320 um; Liberty at SS and TT within
       0.90 and 0.87 ps of flat timing (3.0 ps allowed)
   * - ECO rounds
     - from 23:21, at the lowest CPU priority after 00:25
     - see below

Base revision
-------------

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  electrical   13 of 13 items passed
   PASS  clocks       16 of 16 items passed
   PASS  routing      5 of 5 items passed
   PASS  lvs          7 of 7 items passed
   FAIL  goals        4 of 5 items passed, 0 s
           fail die_area_um2/max: 35710 (at most 35700)
   SIGNOFF FAIL beluga_stm (not signed off): 27 passed; failed: goals

   func SS clk: 4592 tree pins, 16420 register clock pins, insertion 347.0 ps, skew 57.3 ps,
     worst slew 84.4 ps at u_intake.u_pool_lo.u_macro_clock_buffer26006/A
   FAIL: clk: 4 clock pins over 80 ps of slew

.. list-table::
   :header-rows: 1

   * - figure
     - release-r9
     - release-r10
   * - synthesized cells
     - 60,782
     - 61,171
   * - placed cells, cell area
     - 78,214, 12,252 um2
     - 78,032, 12,255 um2
   * - die
     - 213.8 x 166.3 um, 35,566 um2
     - **214.7 x 166.3 um, 35,710 um2**
   * - setup, SS
     - +17.3 ps
     - +36.2 ps
   * - hold, SS / TT / FF
     - +15.3 / +1.4 / -7.7 ps
     - +22.2 / +11.0 / +2.3 ps
   * - worst data slew, SS
     - 227.4 ps (22 pins over 120 ps)
     - 111.2 ps (none over)
   * - register clock pin slew, TT
     - 97.6 ps
     - 46.2 ps
   * - ``clk`` insertion and skew, SS (own check)
     - 406.2 ps, 101.2 ps
     - 347.0 ps, 57.3 ps
   * - ``clk`` tree pin slew, SS (own check)
     - 168.8 ps
     - **84.4 ps** (four pins over 80 ps)
   * - ``clk_axi`` insertion and skew, SS
     - 314.8 ps, 16.0 ps
     - 315.8 ps, 26.8 ps
   * - hold buffers
     - 4,691 (2.79%)
     - 5,228 (3.11%)
   * - SLVT share
     - 2.9%
     - 2.8%
   * - static IR drop
     - 1.75%
     - 1.62%
   * - power, TT, ``test=workload``
     - 74.0 mW
     - 74.0 mW

The staging registers now stand in their strips beside each macro's pins
(``u_spill_hi``: x 107.0 to 109.5 um, y 41.3 to 85.6 um, against x 94 to
165 um in release-r9), the spill's staging tree is gone from the worst
slews, and the route repair found nothing to repair after its first pass
(8 hold buffers, 16 nets rerouted, "0 pins over the slew or capacitance
limit"). The scan inputs' hold at FF went from -7.7 to +2.3 ps, the worst
now on ``u_order.port_header[60]`` to the SI pin of
``u_order.g_header[7].stored[90]``.

Two misses are left. The direct landing of C2 added a 151-bit select, 389
synthesized cells more than release-r9's RTL, and the floorplan at 54%
utilization made the die 10 um2 larger than its limit. At 54.5%
(commit ce55db3) the floorplan stage gives 212.544 x 166.320 um, 35,350
um2, aspect 1.278; run release-r11 builds that. The other is the own
clock check: the two pool macros' clock buffers hang on one branch net,
``clknet_5_26_0_clk_regs``, with 14 leaf buffers, and its far end at the
top edge of the core (y = 163.9 um) sees 84.4 ps of slew at SS. The tree
builder balances the branch, but nothing limits the slew that the two
macro buffers add at its end. No fix has been run.

ECO revision
------------

The ECO rounds ran on this base while the base was signed off, each on its
own extraction (the ECO's limits: 10 ps of hold uncertainty, 90 ps of data
transition):

.. list-table::
   :header-rows: 1

   * - round
     - added, resized
     - keep-outs
     - detailed route
     - routed: setup, hold
     - data pins over 90 ps after route
   * - 1
     - 1,443, 81
     - 15,429
     - 1,541 s
     - +22.2, -1.50 ps
     - 28
   * - 2
     - 460, 9
     - 15,597
     - 1,010 s
     - +21.0, -1.50 ps
     - 15
   * - 3
     - 50, 6
     - none
     - 977 s
     - +20.8, +6.02 ps
     - 19

After round 3, 1,953 cells were added and 96 resized, 2.6% of the base's
cells against the touch budget of 3%. Its clean-up found 14 markers
between clock and signal wires at its first clearance check (offset-trial:
10) and was then stopped by the kernel for memory at 01:40 ("Out of
memory: Killed process 9121 (openroad.bin) ... oom_score_adj:1000"), as
set up beforehand, so that run release-r11's detailed route beside it
kept the memory. Since this base fails its die area, the ECO was not
started again; its slew stage, finish, sign-off and views were not run.

Clearance in a session of its own
---------------------------------

The clean-up's passes route signal nets beside the held clock wires, and
in run offset-trial the whole-layout check found the same seven markers
between clock and signal wires after each pass. A stage was written that
routes the clock net of each such marker again with the marker's signal
nets, in a new session, and tried on offset-trial's cleaned layout. It
rerouted the eight clock nets and 155 signal nets of the 282 markers that
the check reads on that layout, and the router ended with none of its own,
but the whole-layout check of the result read 78,644 markers on 16,129
nets (shorts, minimum area, "Rect Only" and spacing on M2 to M4, most of
them on nets that the stage did not touch), against 282 on the layout it
started from. The cause was not found, so the stage was not committed; the
ECO keeps the clean-up of release 1.1.
