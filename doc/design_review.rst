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

The changes that mended the four port defects of release 1.1 (parked
activations and the credit count, the spill's read-ahead buffer, the append
FIFO's free places and the counter read's bypass) were reviewed the same
way, from the requirements and the documents alone. The review found no fault
in the append FIFO. Its other findings follow. ``C4`` to ``C7`` are open and
not fixed.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - With the list empty and no room, a released receive A (tag X) is
       neither parked nor searching, so a header H1 with tag X misses and is
       stored. If A then never searched, H1 and A would never meet.
     - high (documents)
     - The RTL starts a search whenever the list is not empty and the
       activation is not parked, so A searches once H1 is stored. The
       specification (Activations) now says so.
     - not yet a bench case
   * - C2
     - Window full, spill and read-ahead buffer empty. A receive A that came
       through the append FIFO becomes one of the oldest WINDOW_DEPTH when a
       hit frees a slot, but its refill read is still in flight. A header
       that matches only A misses, waits for the read and reaches
       ``res_valid`` 8 or more cycles after its transfer, against the 6 that
       the window-hit definition promises.
     - high
     - Fixed. A move that finds no entry unread in the SRAM, no read in
       flight and a free buffer place skips the SRAM and is written straight
       into the buffer, compared from the next cycle. It lands as the
       youngest spill entry, so the order holds. A move behind a read in
       flight still goes through the SRAM.
     - bench ``refill_empty_spill`` (by name, not among sign-off's runs),
       which passes at WINDOW_DEPTH 24 and 40: a header 6 to 13 cycles
       after its receive's update gets its result 4 cycles after its
       transfer (the bench's count)
   * - C3
     - The specification had every counter read wait in transfer order, and
       behind any walk, against the interface note's 13-cycle bound; the read
       path was not described.
     - high (documents)
     - The specification (Counter unit) now describes the read's path, the
       walk's registers as its source on the walking counter, and the 11 and
       13 cycles.
     - bench ``counter_read``
   * - C4
     - A walk on another counter can stop because the activation input is
       busy with a list search or a search waiting for result entries while
       ``res_ready`` is low. The interface note's exceptions to the 13-cycle
       bound do not say whether a read waits for it.
     - low
     - Open: name these stops in the interface note or let the read pass
       them.
     - none
   * - C5
     - The mends add 7.7% of cells. No outline at 53% fits under 35,700 um2
       (at most about 9,966 um2 of cells against 10,245).
     - high
     - The outline limits are derived again from the mended scan netlist at
       53% (35,400 to 37,200 um2), and the floorplan is sized at 53%
       (Floorplan).
     - run release-r12
   * - C6
     - The size table gives the same synthesized cell count (61,303) at
       WINDOW_DEPTH 24 and 32 although the flops differ by 1,452.
     - low
     - Open: synthesize again at 24, 32 and 40.
     - none
   * - C7
     - A buffer place or a window slot freed by a hit in cycle c could be
       refilled at the end of c, so that the result stage in c + 1 reads the
       new entry's handle.
     - low
     - Open: the documents do not say from which edge a freed place is
       refilled, or when the winner's handle is captured.
     - none
   * - C8
     - A header stored while an activation is parked can make a new list
       search and a compaction due in the same cycle.
     - low (documents)
     - The compaction starts first and the search waits for it; the
       specification (Unexpected list) now says so.
     - none
   * - C9
     - A full list of unmatched headers, a full active set and a parked
       activation that matches none of them wait for ever, which the
       specification's "until a window hit makes room" hid.
     - low (documents)
     - Open as a limit of the rule: the specification (Activations) now says
       plainly that only a core reset ends that wait.
     - none

