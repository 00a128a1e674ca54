Runs floorplan-m53 and floorplan-m54: the outline after the capacity mends
==========================================================================

What was run
------------

Synthesis, scan insertion and the floorplan stage (``make floorplan``, 14
threads) on three trees: the RTL of release 1.1, the tree with the mends of
the window refill, the append FIFO and the counter read merged (commit
1494818, 53% utilization), and the tree with the ordering unit's mend as
well (commit dfc1d59, 54% utilization). Each mend was also synthesized on
its own branch, on the RTL of release 1.1.

Results
-------

.. list-table::
   :header-rows: 1

   * - tree
     - synthesized area (um2, with macros)
     - scan netlist cells (um2)
     - die (um)
     - die area (um2)
   * - release 1.1 RTL, 53%
     - 16,305.7
     - 9,545
     - 212.112 x 164.160
     - 34,820
   * - append FIFO mend alone
     - 16,348.5
     - not run
     - not run
     - not run
   * - counter read mend alone
     - 16,325.8
     - not run
     - not run
     - not run
   * - window refill mend alone
     - 16,701.1
     - not run
     - not run
     - not run
   * - 1494818, 53% (floorplan-m53)
     - 16,985.1
     - 10,277
     - 215.136 x 168.480
     - 36,246
   * - dfc1d59, 54% (floorplan-m54)
     - 16,953.0
     - 10,245
     - 213.840 x 166.320
     - 35,566

Diagnosis
---------

The window compares the spill's four read-ahead entries (608 bits of
entries, a fifth broadcast register and their compare), which makes most
of the growth. Together the mends add 7.7% to the scan netlist's cells. At
53% the outline grows with them to 36,246 um2, over the specification's
outline limit of 35,700 um2, which sign-off holds.

Fix
---

The floorplan sizes the core at 54%. The die is then 35,566 um2 at 1.29
to 1, inside the outline limits, and the floorplan's utilization is one
point over the 53% that the requirements name. No smaller change of the
mends was tried.
