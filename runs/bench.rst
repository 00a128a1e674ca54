Testbench, coverage and the workload figure
===========================================

The bench's nine runs were run by sign-off (``signoff run
signoff/beluga_stm.toml --only lock,design,bench,mutants``) on the RTL at
WINDOW_DEPTH 24. Lock, design (14 of 14) and bench (9 of 9 runs) passed.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - limit
   * - ``bench_window_gbps``
     - 806.5 (1.000 hits a cycle over 256 hits, window 24 and 232 in the spill)
     - at least 800
   * - ``bench_release_burst_gbps``
     - 806.5 (8 releases during a 256-hit burst)
     - at least 800 by the envelope
   * - ``bench_hit_latency_cycles``
     - 4
     - at most 6
   * - ``bench_crossing_cycles``
     - 4
     - at most 7
   * - ``bench_cycles``
     - 26,986
     -

Coverage (``--only coverage``, all nine runs) reached 99.6% of lines (1,055 of
1,059) and 99.0% of branches (412 of 416). Not reached: an unused case arm of the
AXI slave's state decode (``bstm_regs_axi.sv`` 231 and 232), the spill's
free-entry allocation when the spill is full (``bstm_spill.sv`` 270 and 271), one
branch of the counter unit's walk (``bstm_counter.sv`` 851) and the test-mode
bypass of the reset synchronizer, which functional runs never select.

The mutant check first failed to start, because its own build of the RTL as
Yosys reads it failed every bench run at the first AXI access. Once that was
mended, the check passed its bars.

Surviving mutants
-----------------

The mutant check left four survivors. Two of them were answered with new tests and
the other two were found equivalent at the ports. Both tests look only at the ports,
so they can also run on the netlists.

* ``test=registers`` now holds a release walk open by queueing 16 sends on one
  counter with ``tx_ready`` low, then writes STAT_HIT and CNT_VALUE. Only a read
  of CNT_VALUE waits for the counter unit, so the CNT_VALUE write must be
  answered as fast as the statistic write (8 ``clk_axi`` cycles each on the
  RTL). A CNT_VALUE read in the same state takes 212 cycles, which shows that the
  walk really holds the counter unit. Mutant 91 turns the write into a counter
  read, which waits for the walk and is not answered while ``tx_ready`` stays low.
* ``test=second`` now fills the unexpected list to 502 headers with one dead
  entry. A header that misses searches the spill while the receive for the oldest
  stored header waits behind it. When the header is stored, the receive starts its
  search first, so the compaction that is now due starts in the cycle after the
  head is freed. Mutant 94 lets the head move during that compaction, and two
  stored headers fall behind it and are never late-matched.

Mutant 18 inverts the reset value of ``staged_valid`` in ``u_unexp_bank1``. That
bank is then enabled during a core reset and in the cycle after it, and it
repeats its last staged request. The same reset clears the valid map, and every
position is written again before its data is used, so no port sees the change.
Mutant 106 keeps ``threshold_request`` high, which adds reads of
``u_cnt_thresh`` in idle cycles. The read data is used only in stage S3 of an
issued operation, and that read is unchanged. Both fit sign-off's rule for idle
RAM pins and unused reads, but sign-off did not set them aside, so they stay
listed as survivors.

.. list-table::
   :header-rows: 1

   * - mutants caught
     - before
     - after
   * - all (bar 26 of 30)
     - 29 of 30
     - 29 of 30, survivor 18
   * - control (bar 14 of 20)
     - 17 of 20
     - 19 of 20, survivor 106

The nine runs pass on the RTL. ``scripts/bench.sh`` took 24.1 s for them on a
shared machine, and sign-off measured 12.9 s of simulation. Coverage is unchanged
at 99.6% of lines and 99.0% of branches. The new tests have not yet been run on
the netlists (sign-off's gatesim check).

Survivors after the capacity mends
----------------------------------

On the RTL of commit dfc1d59 (``make function``) the draw changed with the
RTL, and three mutants survive. Each mutant was built into a scratch copy of
the RTL and all twelve runs passed on it.

* Survivor 10 inverts leaf 403 of the spill allocator's tree (entry 147). That
  entry is then never allocated, so the SRAM has 255 usable entries. A move
  needs the read-ahead buffer full or the unread entries gone, and the spill
  count stops moves at 256, so at most 254 entries of the SRAM are ever in
  use. The only difference, ``alloc_ready`` low for one cycle at 254, falls in
  a cycle where ``move_room`` is low in both designs.
* Survivor 18 is the ``staged_valid`` reset value in ``u_unexp_bank1`` above.
* Survivor 105 is the ``threshold_request`` mutant above (106 in the earlier
  draw).

.. list-table::
   :header-rows: 1

   * - mutants caught, dfc1d59
     - result
   * - all (bar 26 of 30)
     - 28 of 30 (1 proved equivalent, 1 set aside), survivor 10
   * - control (bar 14 of 20)
     - 19 of 20 (1 proved equivalent), survivor 105

No port test can tell these three from the design, so none was added.
