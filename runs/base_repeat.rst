Base built twice: where two builds part
========================================

Three builds of one base flow at 14 threads (runs release-r4, release-r5
and release-r6, flow files unchanged between them) gave base figures up to
0.8 ps apart. We compared the written results of each stage, first as
files and then as DEF, to find the first stage whose results differ.

Where they part
---------------

.. list-table::
   :header-rows: 1

   * - stage result
     - release-r4, release-r5, release-r6
   * - ``synth.v``, ``1_scan.odb``, ``2_floorplan.odb``, ``3_place.odb``
     - byte-identical in all three (md5 of ``3_place.odb`` 7edeb322...)
   * - ``4_cts.odb``
     - three different files
   * - ``5_1_grt.odb`` and every later result
     - three different files

The clock-tree stage's logs of the three runs are identical line for line
up to the last step before the reports, ``optimize_mirroring``:

::

   release-r4  [INFO DPL-0020] Mirrored 26282 instances
               [INFO DPL-0022] HPWL after           427611.5 u
   release-r6  [INFO DPL-0020] Mirrored 26280 instances
               [INFO DPL-0022] HPWL after           427610.8 u

DEFs written from the three ``4_cts.odb`` differ only in the orientation of
four to six port input buffers and their hold buffers in the column at
x = 2.268 um, for example ``input22180`` S in one run and FS in another.
Placement, sizes and nets are the same. release-r5 and release-r6 have
identical logs yet still differ in four orientations.

Cause
-----

``optimize_mirroring`` is not threaded, and run on one database file in
five separate processes (two with the address layout fixed by ``setarch
-R``) it gave one result. Inside the stage it does not:

- It keeps the nets' boxes in a hash map keyed by the net's address and
  sorts them by length with an unstable sort, so nets of equal length are
  tried in the order of their addresses (OpenROAD's ``OptMirror.cpp``, as
  read). A flip that leaves the length unchanged is kept, so the order
  decides. The port buffers at the core's west edge sit on short two-pin
  nets of equal length.
- The stage's database before mirroring is not the same from run to run
  either. Two runs of ``cts.tcl`` cut before mirroring, at 4 threads, wrote
  databases whose DEFs are identical but whose files differ: 22 hold
  buffers and their 44 nets took reused low ids in one run and new ids in
  the other. Mirroring then gave 26,280 and 26,279 flips. The step that
  numbers them differently was not found; it lies before mirroring in the
  tree builder's or the repair's steps.
- With gaps made in the heap before reading the same file, mirroring gave
  another result again, so its order follows the memory layout.

Both differences seen lie in tool steps (the hold buffers' ids and the
mirroring's order). The stage's own scripts were not read loop by loop for
an order that depends on the run; the DEF before mirroring was identical
in the two cut runs, so no such order reached the layout there.

Fix
---

Mirroring runs in a process of its own (``flow/beluga_stm/cts_mirror.tcl``)
on the stage's layout written as DEF, which names every object and is read
without threads, with the address layout fixed, and the stage copies its
orientations back (``flow/beluga_stm/cts.tcl``, commit dddf836). The
stage's reports then time the mirrored layout as before.

Two builds of the stage with the fix, from the same ``3_place.odb`` at 14
threads (run side by side):

.. list-table::
   :header-rows: 1

   * - result
     - build 1
     - build 2
   * - ``cts_mirror.log``
     - Mirrored 26277, HPWL 434276.1 to 427610.1 um
     - the same
   * - orientations written
     - md5 1b90c5c3...
     - the same
   * - ``4_cts.odb``
     - md5 8103f5c8...
     - the same

The two files are byte-identical, so this pair also numbered its hold
buffers alike. Since the id order before mirroring was seen to differ
between runs, a later build may still write a different ``4_cts.odb`` with
the same DEF; the orientations no longer depend on it.

The next stage
--------------

The two builds above went on through ``global_route.tcl`` (global route
and the repair on its estimate, 14 threads, run side by side with other
work). Both logs are identical line for line but for run times, and both
end on "global route: no overflow, worst setup slack -26.9 ps". The DEFs
and route guides written from the two ``5_1_grt.odb`` are identical (md5
1f50b50c... and 0438a454...), but the files are not (2ee4e00a... against
60ad915d...): the repair numbered its objects differently, as the tree's
repair did before mirroring.

What was not established
------------------------

Detailed routing, the repair on extracted routes and the clean-up were not
run twice from identical input, so whether the numbering that still
differs reaches the routed layout is not known.
