Design review
=============

The plan was reviewed before design work by reviewers who had no part in it. They
worked concrete cases through it and reported faults that they could show. A
second set of cases came from a later reading of the plan and the requirements.
Each case that held is listed here with its fix and the test or run that covers
it, and so does each fault that the Murphi models found later (``M1``, ``M2``).
Testbench sequences are named after the finding (``R1`` ... ``R10``, ``S1`` ...
``S5``, ``M1`` ... ``M4``) in the bench's messages. ``M3`` and ``M4`` repeat the
models' counterexamples for the squash behind a miss and for an activation during
a header's spill search.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A spill entry in transit to the window is invisible. A hit frees a slot,
       the refill read of the spill head lands in the write register two cycles
       later, and a header that matches only that entry misses in between. If the
       head pointer moved at the read, the receive was lost. If it waits, the
       receive could be taken twice.
     - high
     - Refill reads land in a read-ahead buffer that the window compares, and a
       receive stays in the spill count until it leaves the buffer. A header that
       misses waits for refill reads in flight, is compared again and only then
       searches the spill entries not yet read.
     - bench ``R1`` (header 0 to 3 cycles after the freeing hit), pipeline model
   * - R2
     - An update during a release walk releases the head again, and an append
       during the walk loses a link.
     - high
     - One operation pipeline. The walking counter's value, head, threshold and
       tail live in registers until the walk ends.
     - bench ``R2``
   * - R3
     - A post appended after its counter passed its threshold is never released.
     - high
     - Appends go through the counter pipeline and are released at once when the
       value has reached their threshold.
     - bench ``R3`` (command and update on one counter at offsets -8 to +8)
   * - R4
     - An activation races a header that missed. Both see empty lists and never
       meet.
     - high
     - An activation waits while a header is in the slow path, and a header that
       misses waits for an activation in progress and is compared again.
     - bench ``R4`` (offsets -3 to +3, spill empty and not), message model
   * - R5
     - Later hits overtake a waiting header, which then goes unexpected although
       its receive was active before it arrived.
     - high
     - Headers are resolved in arrival order. Headers behind a miss are squashed
       and replayed.
     - bench ``R5``, pipeline model
   * - R6
     - The single spill port cannot serve refills and appends together.
     - high
     - Refills win the port. Released receives wait in an 8-entry append FIFO,
       which missed headers search. The envelope is stated in the specification.
     - workload run: ``window_gbps`` and ``crossing_cycles``
   * - R7
     - A full unexpected list deadlocks the sequence point.
     - high
     - ``hdr_ready`` is credit based on the list's free positions and the result
       FIFO's free entries.
     - bench ``R7``, pipeline model
   * - R8
     - Holes make a ring full with one live entry, in the spill and in the
       unexpected list.
     - high
     - The spill is a linked list with a free map. The unexpected list compacts in
       age order.
     - bench ``R8``
   * - R9
     - Registered ready inputs halve the result rate.
     - high
     - ``res_ready``, ``tx_ready``, ``s_axi_bready`` and ``s_axi_rready`` pop their
       output stage in the same cycle.
     - workload run, bench ``R9`` (random ready with a duplicate check)
   * - R10
     - One-cycle core events are lost crossing to ``clk_axi``, and one-cycle AXI
       strobes act twice.
     - medium
     - Statistics and sticky errors live on ``clk`` and are read as held values.
       AXI actions cross as toggles.
     - bench ``R10``
   * - R11
     - The size table undercounted flops and cells, and did not say whether taps
       count.
     - low
     - Placed cells are counted as signoff's ``placed_cells``, without taps, end
       caps and fill.
     - first synthesis and placement (runs table)
   * - S1
     - With the spill's link in the SRAM word, each read waits for the previous
       read's data, so the window refills only every second cycle and a long burst
       averages about 0.57 hits a cycle.
     - high
     - The spill's next pointers and free map are held in flops, so the next
       address is known in the cycle of the read. Refill and search read one entry
       a cycle.
     - workload run (``window_gbps`` over 256 hits with a spill backlog), bench
       ``S1``
   * - S2
     - A receive moving from the append FIFO to the spill can pass a header's
       search, which looks at the spill and then the append FIFO, and the match is
       lost.
     - high
     - All refills and append FIFO moves land before the header's second compare,
       and every move is frozen until the header is resolved.
     - bench ``S2``, pipeline model
   * - S3
     - A late match needs a result entry that the ``hdr_ready`` credit did not
       count, so the last header's result could overflow.
     - high
     - One result entry is kept for a late match in the ``hdr_ready`` threshold,
       and a list search starts only while it is free.
     - bench ``S3``, pipeline model
   * - S4
     - Header intake stops with free positions below the ``hdr_ready`` threshold
       but not zero, so compaction on a full ring never starts and intake hangs.
     - high
     - Compaction starts when free positions fall below the ``hdr_ready``
       threshold while dead positions exist.
     - bench ``S4``
   * - S5
     - Compaction moves a stored header, so a list index given to RX DMA in the
       unexpected result names another message later.
     - high
     - Results carry no list index. RX DMA keys a message by its message id, which
       the sender keeps unique among stored headers.
     - bench ``S5``
   * - M1
     - Found by both Murphi models. An activation that holds the sequence point
       while it waits for room in the append FIFO waits for a window hit, while a
       header that missed waits for that activation, and nothing moves again.
     - high
     - A list search starts without room, because a late match takes no place in
       the active set. An activation that misses without room is parked. It stays
       held but no longer counts as in progress, so the missed header goes through
       the slow path. It is placed once there is room and searches the list again
       after every stored header.
     - bench ``M1`` and the ``full_list`` run, both models
   * - M2
     - Found by the pipeline model. With the credit counted from the headers past
       the port in the current cycle, a late match and two newly transferred
       headers overflow the result FIFO while ``res_ready`` is low.
     - high
     - Every resource is counted for the headers past the port plus one, and plus
       two while ``hdr_ready`` is high. A list search starts with that many result
       entries free, because ``hdr_ready`` keeps one more while an activation is
       held.
     - bench ``M2``, pipeline model
