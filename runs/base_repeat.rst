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

Detailed routing and the later stages
-------------------------------------

Release-r7 and release-r8 built the base of one flow (commits aa2f64f and
0a2901e differ only in ECO settings) on two machines of the same kind.
Their written results agree through global routing as DEF, and their
database files do not:

.. list-table::
   :header-rows: 1

   * - result
     - release-r7
     - release-r8
   * - ``3_place.odb``
     - md5 7edeb322...
     - the same
   * - ``4_cts.odb``, its DEF, orientations
     - 85aec9ca..., 4e908714..., 26,277 mirrored
     - 8231b0fe..., the same DEF, the same orientations (1b90c5c3...)
   * - ``5_1_grt.odb``, its DEF and guides
     - other file, 1f50b50c... and 0438a454...
     - f7472c70..., the same DEF and guides
   * - base sign-off: setup at SS, hold at SS / TT / FF
     - +34.8 ps; +15.4 / +7.3 / +3.9 ps
     - +39.0 ps; +14.5 / +6.8 / +3.1 ps
   * - placed cells, hold buffers, ``clk`` insertion at SS
     - 70,697; 3,967; 344.5 ps
     - 70,694; 3,966; 344.6 ps

So the layouts part after global routing although the layouts going in
are the same. To find the step, release-r8's own ``5_1_grt.odb`` was
copied to a folder of its own and the base's later scripts were run on it
at 14 threads (``route.tcl``, ``route_repair.tcl``, ``route_clean.tcl``,
``route_vt.tcl``, 04:05 to 05:01, beside release-r8's ECO rounds at a
lower CPU priority). Every database written matched release-r8's byte for
byte (``5_2_droute.odb`` bf9067f9..., ``5_2_route.odb`` a44fbb87...,
``5_3_repair.odb`` b3f8b2ba..., ``5_4_setup.odb`` 228c9cb5...), and the
route log matched line for line but for run times.

The detailed router, the repair on the extracted routes and the
threshold swap therefore repeat from one database file. What they do not
see in a DEF is the order of the objects in the file: the tree's and the
global-route stage's repairs number their new buffers and nets
differently from run to run (section "Cause"), and we infer that the
router or the repair after it follows that order. Release-r7's files were
lost with its machine, so the first later stage whose results part was
not seen. The step lies in the tool, in the
repairs of ``cts.tcl`` and ``global_route.tcl``, which take no seed. The
spread left between two builds is the table's last two rows: 4.2 ps of
setup and 0.8 ps of hold at FF.

Not yet tried: each of those two stages writing its result as DEF and
reading it into a new database, which would number the objects in the
DEF's order, as the mirroring step does with its orientations.
