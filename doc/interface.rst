Beluga-STM interface
====================

Beluga-STM sits between a NIC port's RX parser, its RX DMA, its TX engine and the
GPU's command path. GPU kernels post receives and sends (commands) that wait on one
of 256 stream counters. Counter updates raise the counters. When a counter reaches
a post's threshold the post is released: a send goes out on the TX port, and a
receive becomes active and is matched against arriving message headers. Every
header gives one result to RX DMA.

This note gives what is seen at the ports and registers. The plan (Beluga-STM
specification) gives the inside of the block.

Conventions
-----------

* A transfer takes place at a rising edge of its clock where both valid and ready
  are high. Valid never waits for ready. Once valid is high, data holds until the
  transfer.
* A figure of n cycles after an event at a rising edge e means that the output is
  first sampled high at edge e + n. For a reset, e is the first edge that samples
  the pin released.
* Every port but the AXI4-Lite slave is on ``clk``. The AXI4-Lite slave is on
  ``clk_axi``.
* Numbers are unsigned. Bit 0 is the least significant bit.
* Reserved and spare fields are zero on output. On input they must be zero where
  this note says so, and are ignored elsewhere.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - port
     - dir
     - bits
     - function
   * - ``clk``
     - in
     - 1
     - core clock, 1.111 ns (900 MHz)
   * - ``clk_axi``
     - in
     - 1
     - AXI4-Lite clock, ``clk`` divided by two outside the block; its rising edges
       coincide with every other rising edge of ``clk``
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, may be asserted at any time
   * - ``axi_rst_n``
     - in
     - 1
     - register-block reset, active low, may be asserted at any time
   * - ``hdr_valid``, ``hdr_data``, ``hdr_ready``
     - in, in, out
     - 1, 128, 1
     - message headers from the RX parser
   * - ``res_valid``, ``res_data``, ``res_ready``
     - out, out, in
     - 1, 64, 1
     - results to RX DMA
   * - ``cmd_valid``, ``cmd_data``, ``cmd_ready``
     - in, in, out
     - 1, 256, 1
     - post commands from the GPU
   * - ``cnt_valid``, ``cnt_data``, ``cnt_ready``
     - in, in, out
     - 1, 64, 1
     - counter updates from the GPU
   * - ``tx_valid``, ``tx_data``, ``tx_ready``
     - out, out, in
     - 1, 128, 1
     - released sends to the TX engine
   * - ``s_axi_aw*``, ``s_axi_w*``, ``s_axi_b*``, ``s_axi_ar*``, ``s_axi_r*``
     - 
     - 
     - AXI4-Lite slave, 12-bit address, 32-bit data, ``wstrb``, no ``prot``
   * - ``test_mode``
     - in
     - 1
     - 0 in functional operation. 1 in scan test, where it routes the reset pins
       past their synchronizers
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - scan chains (sixteen)

Field layouts
-------------

Header (``hdr_data``)
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [63:0]
     - match bits
   * - [75:64]
     - initiator
   * - [99:76]
     - message id
   * - [119:100]
     - length
   * - [127:120]
     - opcode

Only the match bits and the initiator are compared. Message id and length are
carried into the header's result. The opcode is not used by the block.

Post
~~~~

A post is 192 bits, held as a high word of 128 bits and a low word of 64 bits.

.. list-table::
   :header-rows: 1

   * - word
     - bits
     - field
   * - high
     - [63:0]
     - match bits
   * - high
     - [127:64]
     - ignore bits (a 1 excludes that match bit from the compare)
   * - low
     - [31:0]
     - threshold
   * - low
     - [43:32]
     - initiator (``12'hFFF`` matches any initiator)
   * - low
     - [54:44]
     - handle, returned in results and TX sends
   * - low
     - [62:55]
     - link, owned by the block (ignored on input)
   * - low
     - [63]
     - kind: 1 receive, 0 send

A receive R matches a header H when
``((H.match ^ R.match) & ~R.ignore) == 0`` and R's initiator is ``12'hFFF`` or
equals H's initiator.

Command (``cmd_data``)
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [63:0]
     - post low word
   * - [191:64]
     - post high word
   * - [199:192]
     - counter index
   * - [251:200]
     - spare, must be zero
   * - [255:252]
     - opcode: ``4'h1`` queues the post on its counter

Counter update (``cnt_data``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [31:0]
     - increment
   * - [39:32]
     - counter index
   * - [59:40]
     - spare, must be zero
   * - [63:60]
     - opcode: ``4'h1`` adds the increment

Result (``res_data``)
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [1:0]
     - kind: 1 hit, 2 unexpected, 3 late match (0 is never sent)
   * - [12:2]
     - handle of the receive (zero for unexpected)
   * - [36:13]
     - message id of the header
   * - [56:37]
     - length of the header
   * - [63:57]
     - zero

A hit means that an arriving header matched an active receive. Unexpected means
that it matched none and was stored in the unexpected list. A late match means that
a receive, when it became active, matched a stored header, which leaves the list.
RX DMA keys a stored message by its message id. The unexpected list reorders its
storage when it compacts, so no list position is ever given out. The sender must
keep the message id unique among the headers that can be stored at one time.

TX send (``tx_data``)
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [63:0]
     - match bits of the send post
   * - [75:64]
     - initiator
   * - [86:76]
     - handle
   * - [94:87]
     - counter index
   * - [127:95]
     - zero

Normal operation
----------------

Posts and counters
~~~~~~~~~~~~~~~~~~

A command with opcode 1 queues its post on its counter. Posts on one counter are
released in the order their commands were accepted. A counter starts at zero after
the core reset. An update with opcode 1 adds its increment to its counter. After
each update or command, every post at the front of the counter's queue whose
threshold is at most the counter's value is released, in queue order. A post whose
threshold the counter has already reached when its command arrives, on an empty
queue, is released at once.

Released sends leave on the TX port in release order. Released receives become
active in release order. Releases of all counters form one order, the release
order.

The block holds at most 256 queued posts. ``cmd_ready`` is low while all 256 are
in use or reserved for commands already transferred, and while the register
CTRL.cmd_enable is 0.

Rejected commands and updates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each of these is accepted at the port, does nothing else, and sets one sticky bit
in ERROR:

* a command with an opcode other than 1 or a spare bit set (ERROR.COMMAND);
* a post whose threshold is lower than the threshold of the last post still queued
  on its counter (ERROR.THRESHOLD), because thresholds never decrease within a
  counter;
* an update with an opcode other than 1 or a spare bit set (ERROR.UPDATE).

An update that would carry a counter past ``32'hFFFFFFFF`` leaves it at
``32'hFFFFFFFF`` and sets ERROR.SATURATE. It releases posts as any other update.

Matching
~~~~~~~~

Active receives are kept in post order, the order in which they became active.
Headers are resolved in arrival order. A header takes the first receive in post
order that matches it, and that receive leaves the active set at once, so no two
headers take the same receive. The header's result is a hit with that receive's
handle. A header that matches no active receive is stored in the unexpected list
and gives an unexpected result.

A receive that becomes active while the unexpected list holds headers first
searches the list, oldest first. If a stored header matches, the header leaves the
list, the receive never becomes active, and a late-match result gives the receive's
handle with the header's message id and length. Otherwise the receive joins the
active set as its youngest member.

Headers and activations meet at one sequence point. Results leave in the order
the sequence point decides them. When a header and an activation arrive at the
sequence point in the same cycle, the header goes first.

Capacities
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - resource
     - capacity
     - when it is exhausted
   * - queued posts
     - 256
     - ``cmd_ready`` low
   * - active receives
     - WINDOW_DEPTH (24) in the window, 256 in the spill, 8 in the append FIFO
     - releases of receives wait, and updates behind them wait
   * - unexpected list
     - 512 headers
     - ``hdr_ready`` low
   * - results
     - 16 in the result FIFO
     - ``hdr_ready`` low

A header that has passed the port is always resolved: ``hdr_ready`` falls early
enough that every header past the port finds room in the unexpected list and in
the result FIFO, with one result entry kept for a late match. Removal from the
middle of the active set or of the unexpected list never costs capacity. If the
unexpected list is full of headers that no receive matches, ``hdr_ready`` stays low
until receives match them. One free position is enough to raise it again.

A late match needs no place in the active set, so a released receive that a
stored header matches is late-matched even while the active set is full. A
released receive that matches no stored header waits for a place, and later
releases wait behind it, including those that a stored header matches. A header
stored while it waits can still be late-matched by it.

Rates and latencies
~~~~~~~~~~~~~~~~~~~

A window hit is a header whose first match is among the oldest WINDOW_DEPTH
active receives, including those being refilled from the spill. Both window-hit
figures below hold for every such header.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - window hits
     - one header a cycle sustained, with ``res_ready`` high, also while the window
       refills from the spill
   * - header to result, window hit
     - ``res_valid`` at most 6 cycles after the header's transfer, with the result
       FIFO empty and ``res_ready`` high
   * - threshold crossing to visible receive
     - a header transferred 7 or more cycles after the update that released the
       receive can match it, when the unexpected list is empty, every earlier
       header has been resolved and the counter unit was idle when the update
       arrived. An update that arrives behind a walk or a list search waits for
       it, and the figure counts from the end of that wait. A header transferred earlier may match it, or may
       be stored and then late-matched by it. Both outcomes are correct.
   * - crossing during a hit burst
     - a receive released while the window refills from the spill waits in the
       append FIFO, where arriving headers still find it. The 7-cycle figure holds
       for up to 8 receives released during one unbroken burst of window hits,
       each from an update that finds the counter unit idle
   * - counter updates
     - one update every two cycles to different counters

Registers
---------

The AXI4-Lite slave serves one transaction at a time, reads and writes together,
and takes a write when AW and W are both valid. A request that is valid while
another is in progress is taken once that one's response has transferred, and its
latency counts from that edge. When a read and a write are both pending in one
cycle, the write is served first. A register is written only when ``wstrb`` is
``4'hF``. A write with any other strobe completes with OKAY and changes nothing.
Of two writes to one register, the later one wins. A write to a read-only
register completes with OKAY and changes nothing. The AXI side answers a write to
CTRL, CNT_INDEX, ID, STATUS or an unmapped address itself, and ``s_axi_bvalid``
follows 4 ``clk_axi`` cycles after AW and W are valid. Every read, and every write
to ERROR, a statistic or CNT_VALUE, passes to the core side. Each of these is
answered 8 ``clk_axi`` cycles after the request is valid, except a read of
CNT_VALUE, which also waits for the counter unit and can be held by a release
walk. With the counter unit idle, a read of CNT_VALUE is answered 11 ``clk_axi``
cycles after the request is valid. It does not wait for updates or commands
transferred before it, nor for a walk or a replayed operation whose releases
wait for room in the active set, so it is answered at most 13 ``clk_axi``
cycles after the request is valid unless a walk on another counter is
releasing posts or waiting for ``tx_ready``. A write to CNT_VALUE is answered
without waiting for the unit.

.. list-table::
   :header-rows: 1
   :widths: 10 20 10 60

   * - offset
     - name
     - access
     - fields
   * - 0x000
     - ID
     - RO
     - ``32'h4253_544D``
   * - 0x004
     - CTRL
     - RW
     - [0] cmd_enable, reset 0. Other bits read 0
   * - 0x008
     - STATUS
     - RO
     - [0] core_ready (core out of reset and its memories cleared), [1]
       cmd_enable as seen by the core, [10:2] active receives in the spill,
       [25:16] headers in the unexpected list
   * - 0x00C
     - ERROR
     - RW1C
     - [0] COMMAND, [1] THRESHOLD, [2] UPDATE, [3] SATURATE. Sticky. Writing 1
       clears a bit
   * - 0x010
     - STAT_HIT
     - RO
     - hit results, 32 bits, wrapping
   * - 0x014
     - STAT_UNEXPECTED
     - RO
     - unexpected results
   * - 0x018
     - STAT_LATE
     - RO
     - late-match results
   * - 0x01C
     - STAT_RELEASE
     - RO
     - released posts, sends and receives, counted when the counter unit takes
       the post off its counter's queue, before it reaches the TX port or the
       active set
   * - 0x020
     - CNT_INDEX
     - RW
     - [7:0] counter read by CNT_VALUE, reset 0
   * - 0x024
     - CNT_VALUE
     - RO
     - value of counter CNT_INDEX, read through the core. The read response waits
       for it

Every other byte address, unaligned ones included, answers SLVERR, and reads of
it return zero. ERROR, the statistics and CNT_VALUE are core state. An access to
them while the core is in reset or clearing its memories (STATUS.core_ready 0)
completes with SLVERR and no effect, whatever the strobes. A write to a statistic
or to CNT_VALUE while the core is ready completes with OKAY and changes nothing.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - a header and an activation reach the sequence point in one cycle
     - the header is sequenced first
   * - a header and the release of a matching receive close together at the ports
     - order free within the crossing latency. The pair always meets, as a hit, or
       as an unexpected result followed by a late match
   * - a command and an update for one counter transferred in one cycle
     - the update is applied first
   * - a command and an update for one counter in different cycles
     - applied in transfer order
   * - an update to a counter during its release walk
     - applied to the walking counter. Every post is released exactly once, in
       queue order
   * - a command appended to a counter during its release walk
     - queued behind the posts still queued, and released when its threshold is
       reached
   * - CNT_VALUE read during the core's memory clear
     - SLVERR
   * - CNT_VALUE read while updates to that counter are in flight
     - order free. The value is one that the counter held between the read's
       address transfer and its data transfer
   * - two AXI writes to one register
     - the later one wins
   * - a read and a write pending in one cycle
     - the write is served first
   * - writing 1 to an ERROR bit in the cycle its error occurs again
     - the bit stays set
   * - writing 1 to an ERROR bit while an operation with that error waits in the
       counter unit
     - order free. The bit is set again if the unit rejects the operation after
       the clear

Resets
------

Both resets are active low and may be asserted at any time. Each is synchronized
in its own domain and then registered once in each unit, so it acts within four
cycles of its own clock after the pin changes.

.. list-table::
   :header-rows: 1
   :widths: 15 45 20 20

   * - reset
     - clears
     - minimum length
     - ports held off
   * - ``rst_n``
     - every queue, list, counter, statistic and sticky error bit. After release
       the block clears its counter memories and free maps in 256 cycles
     - 8 ``clk`` cycles
     - ``hdr_ready``, ``cmd_ready``, ``cnt_ready`` low, ``res_valid`` and
       ``tx_valid`` low, from at most four ``clk`` cycles after the pin falls until
       the clear ends (STATUS.core_ready). ``hdr_ready`` and ``cnt_ready`` are
       first high 260 cycles after the release
   * - ``axi_rst_n``
     - the AXI4-Lite slave and CTRL, CNT_INDEX. CTRL.cmd_enable returns to 0, which
       stops command intake. Matching state, counters, statistics and errors stay
     - 4 ``clk_axi`` cycles
     - ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``, ``s_axi_bvalid``,
       ``s_axi_rvalid`` low, from at most four ``clk_axi`` cycles after the pin
       falls until its release has passed the synchronizer

A reset of one domain alone is seen by the other as follows. During a core reset
an AXI access to core state completes with SLVERR, including a CNT_VALUE read
already waiting for the core. During an AXI reset the core keeps matching, and no
AXI action reaches the core twice or spuriously. Headers, commands and updates
offered during a reset are not transferred. After a core reset the block has no
active receives, stored headers, queued posts or pending sends, and every counter
is zero.
