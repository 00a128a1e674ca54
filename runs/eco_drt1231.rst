Why the ECO rounds stopped on DRT-1231
======================================

Both ECO rounds of run eco-r3, and the second round of the rebuild of
release 1.0 from an empty build folder, stopped in detailed routing with
DRT-1231 on the scan-enable pin of an SDFH flop and then routed every signal
net again. This record gives the router's lines, what the site shows, the
cause and the fix in the ECO stage.

The router's lines
------------------

Run eco-r3, round 1 (``eco_1.log``), on the base of run signoff-r3: the pin
access of all 77,266 instances, then::

    [INFO DRT-0195] Start 2nd optimization iteration.
        Completing 70% with 517 violations.
    [ERROR DRT-1231] Pin u_order.g_header\[5\].stored\[98\]$_DFF_P_/SE does not have access point

Run eco-r3, round 2 (``eco_2.log``), on round 1's layout::

    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 80% with 752 violations.
    [ERROR DRT-1231] Pin u_order.u_append.entry\[169\]$_DFF_P_/SE does not have access point

The rebuild of release 1.0 stopped in its second round on
``u_order.u_window.g_slot[13].handle[4]$_DFF_P_/SE``; that layout was not
kept here, so that site is not drawn.

What the site shows
-------------------

``scripts/pin_site.tcl`` draws a pin's cell row with its net's wires, the
other nets' wires on M1 to M3, the pin's preferred access point from the
database and the lines of the global-route grid (570 nm apart), each with its
index modulo 7.

.. image:: eco_drt1231_site_1.png

``u_order.g_header[5].stored[98]/SE`` in the base of run signoff-r3. The scan
enable of SDFHx1 is a 1 um M2 bar (hatched) joined to M1 at both ends. Its
access point (red) is at the right end. The net ``scan_enable_0_10`` reaches
the bar from the left on M2 (dark green), and its wire is cut exactly on the
grid line at x = 5.130 um, 5 nm inside the bar's left end. No cell next to
the flop is new: the instances within 0.6 um of it are the same, with the
same masters and places, in the base and in round 1's ``eco_1.odb``.

.. image:: eco_drt1231_site_2.png

``u_order.u_append.entry[169]/SE`` in round 1's layout (``eco_1.odb``): the
same shape, the wire cut on the grid line at x = 103.740 um, 11 nm inside
the bar's left end, the access point at the right end.

The cause
---------

The detailed router works in boxes of 7 by 7 grid cells whose edges, from
one iteration to the next, lie on the lines of index 0, 5 and 2 modulo 7
(box offsets 0, -2 and -5; this was inferred, not read from the router's
settings, and every wire cut on a pin found on the base lies on such a line:
67 sites, of index 2, 5 and 0 modulo 7). A worker cuts every wire it writes at its box's
edge. When a later worker of the same offset takes up that net, it finds the
cut end inside its box lying on the pin's metal, adds the pin as a term, and
then finds none of the pin's access points inside its box, since they lie on
the other side of the line: DRT-1231. The first stop lies on a line of index
9 (2 modulo 7) and came in iteration 2; the second on a line of index 182
(0 modulo 7) and came in iteration 0. Why the base's own routes never met such a cut
was not traced; a likely reason is that their later iterations run only
around markers, where an ECO round runs every worker near its new nets in
iteration 0 and leaves hundreds of markers for iterations 1 and 2.

So the sites show no new neighbour and no padding at work; the stop follows
a wire end that an earlier route left on a pin's M2 bar at a grid line.
Whether the router's pin access of the old instances was recomputed was not
examined. With those nets routed again, neither round of run eco-r4
stopped (``runs/eco_r4.rst``).

The fix
-------

Before the round's global route, ``pin_cut_nets`` (``flow/lib/eco_edit.tcl``)
lists every signal net with a wire end strictly inside an M2 shape of one of
its own pins, on a line of the grid. Those nets lose their wires with the
touched ones and are routed again. On the base of run signoff-r3 it lists 65
nets (67 sites; the SE, SI and D pins of SDFH flops); the two stopping pins
are among them (``scan_enable_0_10`` at x = 5.130 um, and in ``eco_1.odb``
``net23567`` at x = 103.740 um). A stop that is still left is answered where
it happens: the pin's own net loses its wires and the route starts again,
up to three times (four in a round), and the round's log and the run record
count the stops.
