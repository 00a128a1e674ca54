Beluga-STM specification
========================

Beluga-STM is the stream-triggered tag matcher of one port of a GPU-attached 800G
NIC. It holds receives and sends that GPU kernels post against 256 stream
counters, releases them when a counter reaches their threshold, and matches every
arriving message header against the active receives. The block is one flat hard
macro, ``beluga_stm``, in ASAP7 at 900 MHz with nine single-port SRAMs. The NIC
has two of them, one per port.

What is seen at the ports and registers is in the Beluga-STM interface note. This
document gives the inside: units, memories, pipeline, the ordering rules, clocks,
resets, floorplan, power and the sizes and margins behind them.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 14 30 38

   * - unit
     - instance
     - memories
     - function
   * - ``bstm_intake``
     - ``u_intake``
     - ``u_pool_hi`` (256x128), ``u_pool_lo`` (256x64)
     - decodes commands, allocates a pool entry from a 256-bit free map, writes the
       post, hands the append to the counter unit
   * - ``bstm_counter``
     - ``u_counter``
     - ``u_cnt_value``, ``u_cnt_thresh``, ``u_cnt_list`` (256x32)
     - one operation pipeline for updates, appends and counter reads. Compares
       with the cached head threshold and walks the counter's list on a crossing
   * - ``bstm_order``
     - ``u_order``
     - none
     - the sequence point: header FIFO, slow path, activations, result FIFO,
       credits
   * - ``bstm_window``
     - ``u_order/u_window``
     - none (flops)
     - WINDOW_DEPTH slots, masked compare, first match by age, invalidate
   * - ``bstm_spill``
     - ``u_order/u_spill``
     - ``u_spill_hi`` (256x128), ``u_spill_lo`` (256x64)
     - active receives younger than the window, as a list in age order
   * - ``bstm_unexp``
     - ``u_order/u_unexp``
     - ``u_unexp_bank0``, ``u_unexp_bank1`` (256x128)
     - ring of 512 stored headers, searched two a cycle, compacted in age order
   * - ``bstm_tx``
     - ``u_tx``
     - none
     - FIFO of released sends to the TX port
   * - ``bstm_regs``
     - ``u_regs``
     - none
     - AXI4-Lite slave on ``clk_axi``, statistics and sticky errors on ``clk``

Every SRAM, clock gate and reset synchronizer sits behind a wrapper
(``bstm_sram_256x128``, ``bstm_sram_256x64``, ``bstm_sram_256x32``,
``bstm_clock_gate``, ``bstm_reset_sync``). The SRAM wrapper registers the
request (valid, write, address, data) in staging flops behind one clock gate, so
every macro input comes straight from a register. A request presented in cycle t
is sampled by the macro at the end of cycle t+1, and its read data is valid during
cycle t+2 only.

Every data and valid input is registered at the port, and every output comes from
a register. ``hdr_ready``, ``cmd_ready`` and ``cnt_ready`` are registers in front of
two-entry skid buffers. ``res_ready``, ``tx_ready``, ``s_axi_bready`` and
``s_axi_rready`` pop their output stage in the same cycle, because a registered
ready would halve the result rate.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - word
   * - ``u_pool_hi``
     - fakeram_256x128
     - post high word: match bits, ignore bits
   * - ``u_pool_lo``
     - fakeram_256x64
     - post low word: threshold, initiator, handle, link, kind
   * - ``u_spill_hi``
     - fakeram_256x128
     - active receive: match bits, ignore bits
   * - ``u_spill_lo``
     - fakeram_256x64
     - active receive: initiator, handle (41 bits spare)
   * - ``u_unexp_bank0``, ``u_unexp_bank1``
     - fakeram_256x128
     - stored header, positions 2k and 2k+1 at address k
   * - ``u_cnt_value``
     - fakeram7_256x32
     - counter value
   * - ``u_cnt_thresh``
     - fakeram7_256x32
     - threshold of the counter's head post
   * - ``u_cnt_list``
     - fakeram7_256x32
     - head and tail pool index of the counter's queue, and a non-empty bit

Posts are queued per counter as a linked list through the link field of the pool
low word. Appending rewrites the old tail's low word, which is a read, modify and
write because the macros have no write mask.

Matching and ordering
---------------------

Active receives are one list in post order: the window holds the oldest
WINDOW_DEPTH, the spill the next ones, and the append FIFO (8 entries in flops)
the youngest. Every window entry is older than every spill entry, and every spill
entry older than every append FIFO entry.

Window
~~~~~~

Window slots never move. An age matrix, one bit for each pair of slots, records
which is older. The first match is the matching slot that no older matching slot
precedes. Compare, first match and clearing the winner's valid bit close in one
cycle, so a header one cycle later cannot take the same receive. The header is
copied into five broadcast registers. Four are placed each beside a quarter of
the slots, and the fifth beside the write register and the spill's read-ahead
buffer, so that no net of the compare crosses the whole window. Each slot has its
own clock gate, enabled only when the slot is written.

One write register fills a free slot each cycle, either from the head of the
read-ahead buffer (refill) or from a new activation. In the cycle after it is
loaded it is compared like a slot, and at the end of that cycle it is written
into a free slot, unless it won that compare, in which case it is consumed. The
buffer head is loaded whenever the window has a free slot, that is, while the
slots and the write register together hold fewer than WINDOW_DEPTH receives.

The four entries of the read-ahead buffer are compared with every header in the
same cycle as the slots. The slots are older than the write register, and the
write register older than every buffer entry, so the first match is the oldest
matching slot, else the write register, else the oldest matching buffer entry.
A buffer entry that wins frees its place at once, as a slot does. If the buffer
head wins in the cycle it is loaded, the write register stays empty.

Spill
~~~~~

The spill keeps its entries as a linked list in age order, with the 256 next
pointers and the 256-bit free map in flops. The next address is then known in
the cycle of a read, so refills and searches read one entry a cycle. With the link
in the SRAM word, each read would wait for the previous one's data, and the list
could be walked only every second cycle (about 0.57 hits a cycle in a long
burst). A search hit unlinks the entry from the middle and frees it at once, so
removals never cost capacity. Refill reads win the spill port over moves from the
append FIFO.

Refill reads run ahead of the window into a read-ahead buffer of four entries in
flops, kept in age order by a small age matrix. An entry is stored in the
mask form that the compare uses: the bits that must be one, the bits that must
be zero, the initiator, an any-initiator bit and the handle (152 bits). A
read is made whenever the buffer will have a place for it, counting the reads in
flight and the entry that leaves in that cycle. Four entries cover the three
stages of an SRAM read and the head, so a burst of hits keeps one refill a cycle.
A move from the append FIFO skips the SRAM when no entry there is unread, no read
is in flight and the buffer has a free place. The receive is then written
straight into the buffer and compared from the next cycle, four cycles sooner
than after a write and a read. Every older spill entry is already in the buffer,
so it lands as the youngest and the age order holds.
The SRAM word of an entry read is freed when the entry lands in the buffer, but the
receive stays in the spill count (STATUS) until it leaves the buffer, for the
write register or by a hit, and moves from the append FIFO stop at 256. The
capacity of the active set is therefore unchanged.

Append FIFO
~~~~~~~~~~~

The append FIFO holds the youngest active receives in eight places of flops,
each with a live bit. A new receive goes into the lowest free place, and one flop
for each pair of places (28) records which of the two is older, so the head is
the oldest live entry. A hit in the slow path or a move to the spill frees its
place at once. Room and empty come from the live bits.

Header path
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - stage
     - cycle
     - work
   * - port
     - 0
     - port register behind the registered ``hdr_ready``
   * - header FIFO
     - 1
     - eight entries, with an issue pointer and a commit pointer. The entry at
       the issue pointer is loaded into the broadcast registers
   * - compare
     - 2
     - masked compare of every slot, the write register and the read-ahead
       buffer entries, first match, clear of the winner's valid bit, winner
       registered, miss flag registered
   * - result
     - 3
     - handle of the registered winner (slot or buffer entry), result word
       written into the result FIFO
   * - output
     - 4
     - ``res_valid``, ``res_data`` from the output register

A window hit is a header whose first match is among the oldest WINDOW_DEPTH
active receives, including those being refilled from the spill. It reaches
``res_valid`` 5 cycles after its transfer, within the 6 cycles allowed. A
header leaves the header FIFO (commit pointer) only when it is resolved. The result FIFO is a 16-entry ring behind the output register. Results
are always written into the ring, and a result that goes straight to the empty
output register is skipped by the read pointer, so ``res_ready`` only drives the
pop. When a header's result and a late match are decided in one cycle, the
header's is written first.

Slow path
~~~~~~~~~

A header that misses holds every later header. The compare of the next header,
already issued, is squashed by a registered flag, so it takes nothing, and the
issue pointer returns to the missing header. Then:

1. The header waits until no refill read is in flight, the write register is empty,
   no activation is being processed and no compaction runs. From then until it is
   resolved, refill reads, loads from the read-ahead buffer, append FIFO moves and
   activations are frozen.
2. It is compared again against the slots and the read-ahead buffer. A receive
   that was in transit from the spill when it first missed (design review R1) is
   now in one of them.
3. On a second miss it searches the spill entries not yet read into the buffer,
   in list order, one entry a cycle.
4. Then it searches all append FIFO entries at once. The oldest match wins.
5. On a miss everywhere it is written to the tail of the unexpected list and gives
   an unexpected result.

A hit in steps 2 to 4 removes that receive and gives a hit result. Because every
move of receives is frozen from step 1, a receive cannot pass the search from the
append FIFO to the spill, and the search sees the active list in order.

Activations
~~~~~~~~~~~

Activations are processed one at a time, in release order, and only while no
header is in the slow path. A header's turn at the sequence point is the cycle
after its first compare, when its miss flag is set. An activation that starts in
the cycle of that compare goes first, and the header finds the receive when it is
compared again.

With the unexpected list empty, the receive is placed. It goes to the write
register if the spill (read-ahead buffer included) and the append FIFO are empty
and the window has a free slot, and otherwise to the tail of the append FIFO.
Placement waits until one of the two has room. A receive that waits for room
with the list empty does not count as in progress, as a parked one does not,
and it searches the list as soon as a header is stored there. With the list not empty, the
receive first searches it from the oldest entry, two entries a cycle, with or
without room in the active set, because a late match takes no place there. A hit
gives a late-match result, removes the header, and the receive is done. On a miss
the receive is placed in the same cycle if there is room. While an activation
searches, headers that hit the window keep flowing. The first header that misses
waits for the search to end (slow path step 1), so a header that misses is always
in the list before a later activation searches it.

An activation that misses the list without room is parked (``act_parked``). It
stays held, so the releases behind it wait, but it no longer counts as in
progress, and a header that misses meanwhile drains and goes through the slow
path. Without parking, the activation would wait for a window hit while the
header that would give the hit waits for the activation (see Model checking). A
parked activation is placed without another search once there is room. A header
stored in the list clears the flag, and the activation searches the list again,
so it late-matches a stored header that matches it even while the active set
stays full.

The rule has two known weaknesses:

* A parked activation that matches no stored header holds every release behind
  it, including releases that would late-match, until a window hit makes room.
  With the list full of headers that no active or held receive matches, no
  header reaches the window and no room comes, and the releases that could
  late-match wait behind the parked one, so only a core reset ends the wait.
* Every header stored while an activation is parked starts a new list search.
  Over a full list that takes about 260 cycles (one pair of positions a cycle
  and three read stages), and a header that misses meanwhile waits for it.

Unexpected list
~~~~~~~~~~~~~~~

The list is a ring of 512 positions over the two banks, with a 512-bit valid map
and a live count in flops. A late match clears the valid bit and the head moves
past invalid positions. When the free positions fall below the ``hdr_ready``
threshold while the live count shows dead positions, the list is compacted in age
order: live entries are copied towards the head, order kept. Compaction runs
while no header is in the slow path and no activation searches, and window hits
continue during it. When a compaction and a list search become due in the same
cycle, the compaction starts first and the search waits for it to end. Compaction starts when the free positions drop below the header FIFO depth
plus two (10), and moves one pair of positions every two cycles, so a compaction of
the whole list takes up to about 512 cycles. Starting on the credit threshold, not
on a full ring, means that intake never stops for good with dead positions in the
list. A header that misses during a compaction waits for it to end. With a full
list whose oldest entry is never matched, a stream of late matches starts one
compaction after another, which is correct but slow. Results carry the
header's message id and never a list position, since compaction moves entries.

Credits
~~~~~~~

Let P be the headers past the port and not yet resolved: the port register and
the header FIFO up to its commit pointer. ``hdr_ready`` is a register. While it is
high, a header transferred in the current cycle is not yet in P, and one more can
be transferred before a lowered ``hdr_ready`` takes effect. While it is low, no
header is transferred in the current cycle, and one can follow in the next. Every
resource is therefore counted for C headers, with C = P + 1 while ``hdr_ready`` is
low and C = P + 2 while it is high. ``hdr_ready`` is high in the next cycle only
while

* the core is ready (its memories are cleared);
* C is at most the header FIFO depth (8), so P never exceeds 8;
* the unexpected list has at least C free positions;
* the result FIFO has at least C free entries, and one more while an activation
  is held (from its transfer until it is placed or late-matched).

The count is exact so that a single free position reopens intake. On a full list
with no header past the port, C is 1, so the position freed by one late match
raises ``hdr_ready`` again.

An activation starts its list search only while the result FIFO has at least C
free entries. The ``hdr_ready`` check already keeps one more entry while the
activation is held, so the late match always finds an entry behind every header
let in. The counter unit's release walk stops while the TX queue or the
activation input cannot take a post. Every header past the port is therefore
resolved, and no stop waits on another.

Envelope of refills and appends
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The spill has one port. During an unbroken burst of window hits with a spill
backlog, refills take it every cycle and receives released meanwhile wait in the
append FIFO, where a header that misses the window still finds them. The hit rate
stays at one header a cycle for any burst, and the 7-cycle crossing figure holds
for up to 8 receives released during one burst. A ninth waits for the append
FIFO, which moves one receive to the spill in every cycle without a refill.

Counter unit
------------

Updates, appends and AXI counter reads pass through one operation pipeline, so an
append always sees the counter's current value. A transfer-order FIFO, one bit per
accepted update or command, decides which operation goes next. An update and a
command transferred in one cycle are taken update first. A command passes intake
(checks, pool allocation, pool write) before it reaches the counter pipeline, and
a rejected command keeps its place in the order.

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - S0
     - read of the three counter memories
   * - S2
     - data arrives. The value is forwarded from an update two ahead. The pool
       read is sent (the head post for an update, the tail for an append to a
       non-empty list, the new post for an append to an empty one)
   * - S3
     - add (carry-select, 8-bit blocks), saturation, crossing test, value write
   * - S4
     - pool data arrives. Release, or the decreasing-threshold check
   * - S5
     - list and threshold writes, and the link write into the old tail's low word

Issue is held while an operation sits in S1 or S3 or S5 is writing, so each
memory sees one access a cycle, and an operation on a counter waits while an
append to it is in S2 or S4. Updates run at one every two cycles, also to one
counter. A walk releases one post every two cycles. A post appended to a
non-empty list uses the pool port three times and takes about 3.3 cycles.

An update transferred at edge u that crosses a threshold offers the receive to
the ordering unit from edge u + 5 when the pipeline is idle. The receive enters
the write register at the next edge and is compared from the following cycle, so
a header transferred at u + 7 sees it.

A crossing in S3 starts the release walk in S4, which releases the head and takes
the younger operation in S2 back into a one-entry replay register. During a walk
the counter's value, head, head threshold, tail and non-empty bit live in
registers, and updates and appends to that counter act on them, so no post is
released twice and no link is lost (design review R2). An append during a walk is
taken once nothing more can be released. An update or command on another counter
waits for the walk to end, when the walk writes the three memories back. The release
order is thus the order of crossings. An append whose threshold the value has
already reached is released at once (R3).

A counter read from the AXI side does not take its place in the transfer
order. It enters the pipeline ahead of every queued update and command, waiting
only for the operations already in it, and returns the value that the counter
holds then. A read of the walking counter is answered from the walk's registers
at once. A read of another counter enters the pipeline while the walk waits for
room in the activation input, since a read touches neither the pool nor the
release buffers. It waits for a walk that is releasing posts or waiting for
``tx_ready``. With the unit idle the read takes 11 ``clk_axi`` cycles, and the
longest wait for operations already in the pipeline is 4 ``clk`` cycles (a
release that reaches S4 one cycle after the read arrives, its walk and the
write-back), so the read takes at most 13.

An update that would pass ``32'hFFFFFFFF`` saturates and flags SATURATE, so the
threshold check never sees a wrapped value. ``cmd_ready`` is given only while the
free pool entries exceed the commands already accepted, so an accepted command
never waits for a release. A pool entry is freed once its released post has been
read, and a post rejected for a decreasing threshold is freed at once.

After the core reset the counter unit writes value 0, threshold 0 and an empty
list into all 256 counters. ``core_ready`` rises as the clear ends, and
``hdr_ready`` and ``cnt_ready``, registered from it, are first high 260 cycles
after the first ``clk`` edge that samples ``rst_n`` high.

Clocks
------

``clk`` drives every unit but the AXI side of the register block. ``clk_axi`` is
the SoC's divide-by-two of ``clk``, on its own port, with its rising edges on every
other rising edge of ``clk`` at the pins. The constraints create both on their
ports with waveforms from zero, so every crossing between them is a synchronous
single-period path, with no logic in between and no exception. The core has no
phase reference, so no crossing depends on which core edge is shared:

* statistics and sticky error bits live on ``clk`` and are read across as held
  values;
* AXI actions (ERROR clear, counter read) cross as toggles. Values written from
  AXI are held for at least one ``clk_axi`` period before their toggle;
* answers from the core cross back as a toggle with a held value.

The two trees are balanced to each other, so crossings see no more skew than paths
within one clock. The pins themselves may be apart by the offset that the
integration notes allow (Clocks), about what a chip's divider and a balanced
top-level tree hold, and the constraints time every crossing at both ends of
that range. Insertion delay is at most 350 ps on ``clk`` and 420 ps on
``clk_axi``, skew at most 80 ps in each, and the slew at every pin of a tree at
most 80 ps.

Each tree starts at a buffer beside its pin. The tree builder makes the register
tree for the free registers and a subtree below each clock gate. Every leaf buffer,
and every buffer below a gate, is then placed at the centre of its loads, since
the builder's H-tree points can fall on a macro. The gates hang on a short tree of
their own from the register tree's root (BUFx24): a trunk buffer for each sixth of
the die, half way between the root and its gates, and a feed buffer for each group
of up to eight gates within 40 um, half way between its trunk and its gates, so
that neither wire is longer than about 45 um. Every branch (a gate with its subtree, or a free
leaf buffer with its registers) is brought level with the latest one by a chain
of delay buffers ahead of its head. Each SRAM clock is taken one buffer above the
leaf of the register that drives its chip enable, through a buffer of its own, for
the macro's 50 ps input hold, and the branches are balanced again after that and
once more after legalizing.

``clk_axi`` is delayed at its pin until its mean arrival is 12 ps below that of
``clk``. Routing takes more off the wire-heavy ``clk`` tree than off the buffer
chain of ``clk_axi`` (14.5 against 2.4 ps in run signoff-d24), so the two meet
after routing.

Resets
------

Each reset pin passes a two-stage ``bstm_reset_sync`` in its own domain and is
then registered once in each unit, which uses it as a synchronous reset. ASAP7's
scan flops have no asynchronous reset. In test mode the synchronizer is bypassed,
so capture sees the pin. The raw pins are bounded by a ``set_max_delay`` of one
core period.

A reset must cover the synchronizer (two cycles), the unit register (one) and one
cycle of reset at every register, four cycles of its own clock. That is doubled,
so that a reset pulse also spans two ``clk_axi`` cycles in the other domain's
view, which gives 8 ``clk`` cycles for ``rst_n`` and 4 ``clk_axi`` cycles for
``axi_rst_n``.

The register block's request and answer logic on ``clk`` is cleared by the AXI
reset (seen on ``clk`` through one register), not by the core reset, so it can
still answer SLVERR while the core is in reset. An AXI action whose toggle crosses
just as the AXI reset starts is dropped. A counter read left running by an AXI
reset is finished by the core, and the next CNT_VALUE read waits for it. Other
reads are answered meanwhile.

Modes
-----

* ``func``: ``scan_en`` 0, ``test_mode`` 0.
* ``shift``: ``scan_en`` 1, ``test_mode`` 1, both clocks at 10 ns. Sixteen chains are
  stitched by location at placement, one clock domain per chain, none ending on a
  synchronizer's first stage. Once the clock tree is built, each domain's leaves
  are dealt out whole to its chains and each chain is stitched again leaf by
  leaf, so that chain neighbours share a clock leaf and shift paths need few hold
  buffers.

Floorplan
---------

The core is sized from the scan netlist: core area = (standard-cell area +
8,076 um2 of macros) / 0.53, width to height 1.3 to 1, on the 0.432 um site grid
in x and the 2.16 um row and M4 pitch in y. At WINDOW_DEPTH 24 the scan netlist
has 10,318 um2 of cells (run release-r12), so the core is 211.2 x 164.2 um and
the macros take 23% of it. The die, with its 2.16 um margin, is 215.6 x 168.5 um
(36,319 um2, 1.28 to 1), inside the specification's outline limits of 35,400 to
37,200 um2.

The 53% is the floorplan's utilization, the one that sizes the outline: cells of
the scan netlist, taps and macros over the core, as the floorplan stage leaves
them. The floorplan check holds it to 53% within one point. Placement repair,
the clock tree and hold repair add cells afterwards, so the routed utilization
is reported beside it without a limit.

* Fakeram pins are all on the macro's left edge (M4), so each unit's macros face
  each other across a 21.6 um channel: the left one mirrored (MY), the right one
  upright (R0). The channel holds the owner's staging flops and the buffers that
  hold repair adds at macro inputs.
* The window takes the west third, directly behind the header and result pins.
  The spill pair (``u_spill_lo``, ``u_spill_hi``) and the unexpected-list pair
  (``u_unexp_bank0``, ``u_unexp_bank1``) stand on the south edge right of it, the
  pool pair (``u_pool_hi``, ``u_pool_lo``) and the counter macros
  (``u_cnt_value`` facing ``u_cnt_thresh`` stacked on ``u_cnt_list``) hang from
  the north edge. A tall macro (84 um) is never opposite a tall one, so every
  column keeps a corridor of at least 20 um (33.8 um over the pool and spill
  pairs).
* The ordering unit fills the corridor between the rows, between the window and
  the spill and unexpected pairs. The TX queue sits at the east edge, the register
  block at the south-east behind the AXI pins.
* Soft blockages, 6.5 um deep, keep the mouths of the four channels free for
  routing. A 1.08 um halo keeps cells off the macro edges. Taps stand every 25 um.
* Pins follow the data flow: results and headers on the west edge, commands and
  counter updates on the north edge over their pairs, TX sends on the east edge,
  AXI4-Lite on the south edge under the register block, and clocks, resets, test
  and scan along the rest of the south edge. Horizontal edges use M5, vertical
  edges M4. The north edge carries 324 pins on 208 um (1.6 pins per um).

The floorplan, macro orientations, pin sides, chains and layer settings are held
to these rules by ``scripts/check_floorplan.tcl`` in CI.

Power grid
----------

M1 and M2 followpins feed the rows. M5 straps (0.12 um, 5.4 um pitch) and M6
straps (0.288 um, 5.4 um pitch) spread the current over the core and reach the
macros' M4 supply bars. M7 straps (0.544 um, 21.6 um pitch) join M6 to the M8
straps (1.6 um, 10.8 um pitch), and M9 straps (1.6 um, 21.6 um pitch) carry the
block's supply pins with M8. A via stack straight from M6 to M9 is avoided,
because its M7 landings are wider than M7 allows. The via arrays from M6 up get
explicit cut pitches (0.08 um on V6 and V7, 0.114 um on V8), because the
generator's defaults break the deck's cut spacing. Static IR drop is limited to
3% per rail, with the macros at 6, 3.5 and 2 mW each.

Cell mix
--------

Synthesis maps to LVT, so flops are LVT. The clock tree and the clock gates are
SLVT, for a shorter insertion delay. Repair may use RVT and
SLVT cells. SLVT is limited to 28% of cells. Hold buffers are
limited to 8% of the cell area.

Flow margins
------------

The base revision is built to its own limits (hold uncertainty 5 ps, data
transition 120 ps), with margins only where a later step is known to move a
figure. Each margin and its reason:

.. list-table::
   :header-rows: 1

   * - stage
     - margin
     - reason
   * - placement repair
     - slew and capacitance 10%, longest wire 60 um
     - the placement estimate reads a long wire's slew about a third below
       extraction, so long nets get repeaters by length as well as by slew
   * - clock tree, hold repair
     - 2 ps
     - global route repairs hold again on routed parasitics, and each ps here
       costs hundreds of buffers
   * - clock tree, ``clk_axi`` balance
     - 12 ps ahead of ``clk``
     - routing takes more off the wire-heavy ``clk`` tree than off the buffer
       chain of ``clk_axi`` (14.5 against 2.4 ps in run signoff-d24)
   * - global route, setup
     - detailed routing may start up to 30 ps short
     - setup came out better after extraction than at global route in every
       routed run
   * - global route, hold
     - 10 ps
     - the global-route estimate and the extraction of the finished layout
       differ by up to that much at hold endpoints
   * - global route, slew
     - 20%
     - detailed-route detours lengthen the wires that global route repaired
   * - route repair on the extracted layout
     - hold 2 ps, slew 5%
     - it times its own extraction, which matched sign-off on signoff-d24; the
       margin covers the reroute of the nets that it changes
   * - ECO rounds and their threshold swap
     - hold 5 ps over the 10 ps uncertainty, slew 10% under 90 ps (81 ps);
       the second and third rounds 6 ps and 12%
     - each round times its own extraction, and sign-off's extraction of the
       final layout differs from it; the final worst data slew and hold keep
       that room for the extraction of the next stepping. The second round's
       route took back 0.2 ps of hold in release-r6 and 2.9 ps in
       release-r7, so a third round repairs on its routed extraction
   * - ECO routes, clock insertion delay
     - at most 2 ps over the base's, for ``clk`` and ``clk_axi`` at SS; the
       nearest track on either side of each clock wire on M3 to M7 is kept
       clear while the first two rounds' nets route. The last round's few
       nets route without it, because their detours round the keep-outs put
       data pins back over 90 ps in release-r8
     - the ECO keeps every clock wire, so it changes the insertion delay only
       by the coupling of its own wires to the tree: 4.0 ps in release 1.1
       and 6.7 ps in run eco-r5, against the specification's 350 ps over a
       base at about 345 ps

The second stepping (hold uncertainty 10 ps, data transition 90 ps) is met by
the ECO revision on the routed base, not by these margins. Its room is the
touch budget (3% of placed cells) and the hold-buffer limit (8% of cell area),
which the base keeps free by fixing hold at its cause: the scan chains are
stitched along the built tree, so that chain neighbours share a clock leaf, and
long nets get repeaters at placement.

ECO headroom
------------

The ECO revision may add, resize or move at most 3% of the placed standard
cells, and the hold buffers must stay under 8% of the cell area with the ECO's
own added. ``make eco-headroom`` (``scripts/eco_headroom.tcl``) counts on a
routed base what the ECO will face: endpoints with less than 5 ps of hold slack
at any corner and mode, and data pins over 90 ps at SS with their driving nets,
and it sets the instances to touch against 3% of the placed cells and the hold
buffers to add against 8% of the cell area.

The one ECO round run so far, on the routed layout of run route-tree5 (no
sign-off, 75,465 placed cells, hold buffers 5.75% of the cell area), gives the
scale:

.. list-table::
   :header-rows: 1

   * - figure
     - at the start
     - after the round's repair
   * - data pins over 90 ps or their capacitance limit, SS
     - 998
     - 12
   * - hold WNS / TNS at 10 ps uncertainty (ps)
     - -4.3 / -67.8
     - +3.0 / 0
   * - cells added / resized / moved
     -
     - 1,025 (774 slew buffers, 251 hold buffers) / 234 / 0
   * - touched share of the placed cells
     -
     - 1.67% against 3%
   * - hold-buffer area added
     -
     - about 18 um2, 0.16 points of the cell area

On the closed base of run signoff-r3 (70,694 placed cells, hold buffers 2.56%
of the cell area) the first ECO round, timing its start with the ECO's
constraints on the base's own extraction, met 889 data pins over 90 ps at SS
and hold -3.0 ps (TNS -29.0 ps, 128 endpoints) at 10 ps of uncertainty. Its
repair inserted 751 slew buffers in 523 nets and 113 hold buffers and resized
240 cells: 1,104 instances, 1.56% of the placed cells against 3%, and about
8 um2 of hold buffers, under 0.1 point of the cell area, against the 5.4 points
left under 8%. After the repair 10 data pins were still over and hold was
+3.0 ps; the second round is for what the reroute leaves.

So the touch budget is met with room, and the hold-buffer limit is not in
question: the base's hold buffers (5.75% there) are reduced further by the
scan restitch along the tree. The round's detailed route stopped on DRT-1231 at
scan-enable pins. The cause was not the new cells but wire ends that earlier
routes left on those pins' M2 bars at route-grid lines (the run record "Why
the ECO rounds stopped on DRT-1231"); the rounds now route those few nets
again with their own, and no longer route every signal net. ``make eco-headroom`` itself has not yet
run on the signoff-r3 database; the figures above are the ECO stage's own
reports of its start and repair.

The ECO of release 1.2 (run release-r12) took three rounds, a clean-up that
found no marker between clock and signal wires, and a threshold swap in which two
buffers were sized up. Sign-off counts 1,889 cells added, 75 resized and 56 moved
(all 56 among the resized), 2.57% of the base's placed cells, and the ECO's 231
hold buffers take the hold buffers from 3.49% to 3.58% of the cell area.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - WINDOW_DEPTH
     - synthesized cells
     - flops
   * - 24
     - 61,303
     - 16,515
   * - 32
     - 61,303
     - 17,967
   * - 40
     - 64,738
     - 19,483

Synthesized cells include the nine macros. Placed cells are signoff's
``placed_cells``, without taps, end caps and fill. The plan's table counted
13,300 flops. The block has 16,515 at WINDOW_DEPTH 24, because of the spill's
2,048 next-pointer flops and its read-ahead buffer (624), the append FIFO
(1,252), the header FIFO (968), the result FIFO (928), the unexpected list's
valid map (512) and the TX queue (770). Window depth moves the count least of
these, so WINDOW_DEPTH is set to 24, the smallest value accepted and the one
nearest 50,000 placed cells.

Model checking
--------------

The ordering rules are model-checked in Murphi (``make model``, outside CI,
rumur with two threads and its C compiled at ``-O2 -mcx16``). Both models check:

* ownership (no receive or header is taken twice or lost);
* data (each result against a reference list of active receives in post order
  and of stored headers);
* order (every result belongs to the oldest unresolved header);
* header progress (from every state, with all input stopped, every header past
  the port is resolved);
* activation progress (every activation leaves, by a late match or a placement,
  unless the window, the spill and the append FIFO are all full and no stored
  header matches it).

The pipeline model also checks that ``hdr_ready`` rises again unless the list is
full of live headers that no held activation matches. It takes its credits from
the registers before the edge, as the RTL does.

.. list-table::
   :header-rows: 1

   * - model
     - sizes
     - states, rules fired, time
   * - ``messages.m``: every step is a message, fired in any order. A reply that a
       state does not expect is an error
     - 2 tags and a wildcard receive, window 2, spill 2, append FIFO 2, list 3,
       2 headers past the port
     - 6,412,168, 21,387,933, 140 s
   * - ``pipeline.m``: the ordering unit cycle by cycle, inputs and ``res_ready``
       free in every cycle. It has no read-ahead buffer, and a refill read lands
       in the write register two cycles after it issues
     - window 2 and the write register, spill 3, append FIFO 1, list of 4
       positions, header FIFO 3, result FIFO 3
     - 11,157,712, 35,642,632, 494 s

Covers show that the models reach the cases the rules are made for: refill reads
back to back, a header waiting for a refill in flight, an activation searching
while a hit result is written, a late match waiting for the result write port,
compaction moving a stored header, a late match while every store is full, and
(in both models) a parked activation letting a missed header through the slow
path.

What they found:

* An activation that waits for append FIFO room while it still counts as in
  progress can wait for a window hit while the header that would hit waits for
  the activation. Both models deadlock. A miss without room therefore parks the
  activation (see Activations).
* If the credit counts only the headers past the port, the result FIFO
  overflows when a late match and two newly transferred headers meet. The count
  C includes the header transferred in the current cycle and the one behind it
  (see Credits).
* Each of these, taken out of the model, gives a counterexample, which the
  testbench repeats as a sequence: the squash of the compare behind a miss, the
  wait for refill reads in flight, the freeze of receive moves during a header's
  search, the block of activations during the slow path, and a compaction
  threshold below the ``hdr_ready`` threshold.

Decisions the models fixed: only the compare in the cycle of a registered miss is
squashed; "being processed" for an activation means searching, waiting to be
placed after a search or holding a late result, and never parked; refill reads
may issue during the slow path's wait, and the freeze starts in the cycle the
wait ends. The models leave out bit-level matching, message ids and handles, the
SRAM latency of searches and compaction, bank pairing, ring wrap, the spill's
link and free-map mechanics, resets, the counter unit, TX and AXI, and all
throughput and latency figures.
