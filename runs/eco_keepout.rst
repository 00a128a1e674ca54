ECO trials: keep-outs beside the clock wires
=============================================

The ECO keeps every clock wire of the base, so the only way it moves the
clock insertion delay is through the coupling of its own new and rerouted
wires to the tree. In release 1.1 ``clk`` insertion at SS rose 4.0 ps over
the base (349.1 ps against 345.1 ps), and in run eco-r5 6.7 ps. Double
spacing on every ECO net (``runs/release_r5.rst``) cut round 1's rise but
tripled the router's time and did not finish round 2 in the machine's
memory.

The new means: while an ECO route runs, the track on either side of each
clock wire is blocked by an obstruction on that layer, and the
obstructions are removed after the route (``clock_keepouts`` in
``flow/lib/eco_edit.tcl``). The detailed router honours them as it routes,
at no cost beyond the blocked tracks. Each keep-out stops short of the
metal that stays (other wires, vias, straps, other keep-outs, and the
macros on their own layers), where that metal comes within the spacing
across the track or has a line end on the next track, since the line-end
and corner rules reach there. The router's own check in a session of its
own (``check_keepouts``) then finds the few keep-outs that still break a
rule against kept metal, and those are dropped before the route.

Check on the base
-----------------

On release 1.1's base, with M4 to M7, the first geometric version (cut only
where metal came within the spacing) gave 1,868 markers in the router's
check, 1,600 of them against a keep-out (line-end keep-out, end-of-line
spacing, and spacing where two keep-outs merged into a wide shape). With
the cuts around line ends on the next track and earlier keep-outs counted
as kept metal, 330 remained; dropping the 108 keep-outs that those touch
left none on a second check (75 s a check at 8 threads). The keep-outs
covered 7.2 mm of M4, 10.3 mm of M5 and 1.2 mm of M6 beside 20 mm of clock
wire on those layers.

Round 1 trials on the base of rebuild-r1
----------------------------------------

Each is round 1 of ``eco.tcl`` alone, timed with its own extraction by the
clock check at ``func`` SS. The base reads 344.7 ps.

.. list-table::
   :header-rows: 1

   * - trial
     - keep-outs
     - cells added
     - nets rerouted
     - detailed route
     - ``clk`` insertion, SS
   * - eco-r5, round 1 (no keep-out)
     - none
     - 1,272
     - 2,247
     - 502 s (14 threads)
     - 349.8 ps
   * - double spacing (``runs/release_r5.rst``)
     - none, twice the spacing on M4 to M7 for every ECO net
     - 1,224
     - 2,247
     - about 3 times eco-r5's CPU time
     - 345.8 ps
   * - ko-1 (12 threads)
     - 8,954 on M4 to M7
     - 1,311
     - 2,480
     - 660 s, markers 6,913 / 426 / 330 / 13 / 5 to 0
     - 347.6 ps
   * - ko-2 (14 threads, second-round slew aim in both rounds)
     - 15,533 on M3 to M7
     - 1,619
     - 2,948
     - 728 s, markers 8,216 / 589 / 404 to 0
     - 348.5 ps

Neither trial stopped on a pin without an access point. Keep-outs on M3
next to the leaf wires did not either. Trials ko-1 and
ko-2 also carried the hold and slew aims of the second round (6 ps, 12%)
in round 1, which added 141 hold buffers and, in ko-2, 309 slew buffers;
those aims now apply to round 2 only.

What was left
-------------

A script over ko-1's layout and both extractions (clock–signal pairs whose
coupling grew by more than 0.05 fF, with the parallel runs of the two nets
on each layer) put about 17 fF of added coupling on these layers and gaps:
4.5 fF on M6 next to the ``clk_regs`` trunk (one new net, 36 um alongside),
4.1 fF on M3 and 2.0 fF on M2 at the adjacent track, 2.3 fF on M5 two
tracks away, the rest below 1 fF a layer. The trunk's neighbour was open
because the keep-out treated a macro's outline as metal on every layer,
and the trunk runs on M6 over two macros whose obstructions end at M4.
Keep-outs now count a macro only on the layers of its pins and
obstructions.

Trials on release 1.1's base
----------------------------

With the macro fix, two full ECO runs (``make eco`` on release-r6's base,
7 threads each, side by side) tried one and two tracks on either side of
each clock wire on M3 to M7. Release 1.1's own round 1 on that base,
without keep-outs, is the reference. Insertion is at ``func`` SS with each
layout's own extraction; the base reads 345.1 ps for ``clk`` and 307.1 ps
for ``clk_axi``.

.. list-table::
   :header-rows: 1

   * - run
     - keep-outs after the check
     - round 1 ``clk``
     - round 2 ``clk``
     - final ``clk``, ``clk_axi``
   * - release-r6 (release 1.1)
     - none
     - 349.8 ps
     - 
     - 349.1 ps, 307.1 ps (sign-off's own check)
   * - ko-a, one track
     - 15,395 in round 1
     - 345.8 ps
     - not run
     - not run
   * - ko-b, two tracks
     - 29,122 in round 1, 29,167 in round 2
     - 345.5 ps
     - 345.4 ps
     - 345.4 ps, 307.2 ps

ko-a's first attempt stopped in round 1 when the kernel ended the
router's check process (``child killed: kill signal``) for want of memory,
with both trials and a global route running; it was started again and
ended by hand after its round 1 so that the release run had the machine.

ko-b in full, against release 1.1 on the same base:

.. list-table::
   :header-rows: 1

   * - item
     - release 1.1
     - ko-b
   * - coupling, clock to signal nets (base 352.6 fF)
     - 366.5 fF, 37.5 added, 23.5 removed
     - 351.1 fF, 18.6 added, 20.1 removed
   * - most added on one clock net
     - 5.6 fF (``clk_gate_feed_023750``)
     - 1.4 fF (``clknet_leaf_195_clk_regs``)
   * - cells added, resized
     - 1,272, 87
     - 1,612, 87
   * - round 2: cells added; hold after its route
     - 78; +4.80 ps
     - 418; +5.44 ps
   * - detailed route, rounds 1 and 2
     - 502 s, 411 s (14 threads)
     - 945 s, 915 s (7 threads, beside another run)
   * - clean-up
     - 5 clock markers to 0 in one pass
     - 7 to 0 in one pass
   * - data pins over 81 ps after the clean-up; left after the swap
     - 6; 0 (worst 81.0 ps at sign-off)
     - 10; 4 (worst 82.8 ps in the stage's timing)

Two tracks went into the flow (commit aa2f64f). Round 2's 6 ps and 12%
aims cost 340 more cells than release 1.1's round 2. The slew left over
after the swap is on nets that the rounds' repeaters drive over a long
route; its drivers are SLVT already, and the slew stage moves no cell.
