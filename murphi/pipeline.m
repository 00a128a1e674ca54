const
  TAGS: 2;
  WINDOW: 2;
  SPILL: 3;
  APPEND: 1;
  UNEXP: 4;
  HDR_FIFO: 3;
  RES_FIFO: 3;
  RECEIVES: 6;                  -- WINDOW + SPILL + APPEND
  ACT_PARKS: true;
  FREEZE_MOVES: true;
  LINKS_IN_FLOPS: true;

type
  Tag: 0..TAGS;                 -- TAGS is the wildcard of a receive
  HeaderTag: 0..TAGS-1;
  Rank: 0..RECEIVES-1;          -- post-order index, stands in for a handle
  HeaderSlot: 0..HDR_FIFO-1;    -- place among unresolved headers

  Receive: record
    rank: Rank;
    tag: Tag;
  end;

  Position: record
    valid: boolean;
    tag: HeaderTag;
  end;

  Broadcast: record
    valid: boolean;
    replay: boolean;
    slot: HeaderSlot;
    tag: HeaderTag;
  end;

  WindowResult: record
    valid: boolean;
    hit: boolean;
    replay: boolean;
    slot: HeaderSlot;
  end;

  OrderState: enum { Idle, SlowWait, SlowReplay, SlowSpill, SlowFifo, SlowStore };
  ActState: enum { ActNone, ActWait, ActSearch, ActMove, ActLate };

  State: record
    -- header port and header FIFO
    hdr_ready: boolean;
    port_valid: boolean;
    port_tag: HeaderTag;
    headers: array[HeaderSlot] of HeaderTag;
    header_count: 0..HDR_FIFO;
    issued: 0..HDR_FIFO;

    -- compare pipeline
    broadcast: Broadcast;
    result: WindowResult;

    -- slow path
    order: OrderState;
    search_position: 0..SPILL;

    -- window slots in age order, and the write register
    window: array[0..WINDOW-1] of Receive;
    window_count: 0..WINDOW;
    write_valid: boolean;
    write: Receive;

    -- spill in list order, refill reads from its head
    refill1: boolean;
    refill2: boolean;
    spill: array[0..SPILL-1] of Receive;
    spill_count: 0..SPILL;

    append_fifo: array[0..APPEND-1] of Receive;
    append_count: 0..APPEND;

    -- unexpected list from its head, holes included
    unexpected: array[0..UNEXP-1] of Position;
    used: 0..UNEXP;
    live: 0..UNEXP;
    compacting: boolean;
    compact_read: 0..UNEXP;
    compact_write: 0..UNEXP;

    -- activation register
    act_ready: boolean;
    act: ActState;
    act_tag: Tag;
    act_position: 0..UNEXP-1;
    act_parked: boolean;        -- searched and missed without room, nothing stored since

    result_count: 0..RES_FIFO;

    -- reference post order and stored headers
    posted: array[Rank] of Tag;
    posted_count: 0..RECEIVES;
    stored: array[0..UNEXP-1] of HeaderTag;
    stored_count: 0..UNEXP;
  end;

var
  q: State;
  drain: boolean;

-- HELPERS

function matches(receive_tag: Tag; header_tag: HeaderTag): boolean;
begin
  return receive_tag = TAGS | receive_tag = header_tag;
end;

function in_flight(s: State): 0..2;
begin
  return (s.refill1 ? 1 : 0) + (s.refill2 ? 1 : 0);
end;

function pending(s: State): 0..HDR_FIFO+1;
begin
  return (s.port_valid ? 1 : 0) + s.header_count;
end;

procedure renumber(var entry: Receive; gone: Rank);
begin
  if entry.rank > gone then
    entry.rank := entry.rank - 1;
  end;
end;

-- A receive leaves. It is checked against the reference, and the ranks behind it close up.
procedure take(var n: State; header_tag: HeaderTag; entry: Receive);
var first: 0..RECEIVES;
begin
  first := RECEIVES;
  for i := 0 to RECEIVES-1 do
    if first = RECEIVES & i < n.posted_count & matches(n.posted[i], header_tag) then
      first := i;
    end;
  end;
  if first = RECEIVES then
    error "hit on a receive that is not active";
  end;
  if first != entry.rank then
    error "hit does not name the first matching receive in post order";
  end;
  if n.posted[first] != entry.tag then
    error "receive changed on its way";
  end;

  for i := 0 to RECEIVES-1 do
    if i >= first & i + 1 < n.posted_count then
      n.posted[i] := n.posted[i+1];
    end;
  end;
  n.posted_count := n.posted_count - 1;
  undefine n.posted[n.posted_count];

  for i := 0 to WINDOW-1 do
    if i < n.window_count then renumber(n.window[i], first); end;
  end;
  if n.write_valid then
    renumber(n.write, first);
  end;
  for i := 0 to SPILL-1 do
    if i < n.spill_count then renumber(n.spill[i], first); end;
  end;
  for i := 0 to APPEND-1 do
    if i < n.append_count then renumber(n.append_fifo[i], first); end;
  end;
end;

procedure post(var n: State; tag: Tag);
begin
  for i := 0 to UNEXP-1 do
    if i < n.stored_count & matches(tag, n.stored[i]) then
      error "receive becomes active while a stored header matches it";
    end;
  end;
  n.posted[n.posted_count] := tag;
  n.posted_count := n.posted_count + 1;
end;

-- oldest header resolved
procedure commit(var n: State);
begin
  for i := 0 to HDR_FIFO-1 do
    if i + 1 < n.header_count then
      n.headers[i] := n.headers[i+1];
    end;
  end;
  n.header_count := n.header_count - 1;
  undefine n.headers[n.header_count];
  n.issued := n.issued - 1;
  if n.result.valid then
    n.result.slot := n.result.slot - 1;
  end;
end;

procedure remove_window(var n: State; position: 0..WINDOW-1);
begin
  for j := 0 to WINDOW-1 do
    if j >= position & j + 1 < n.window_count then
      n.window[j] := n.window[j+1];
    end;
  end;
  n.window_count := n.window_count - 1;
  undefine n.window[n.window_count];
end;

procedure remove_spill(var n: State; position: 0..SPILL-1);
begin
  for j := 0 to SPILL-1 do
    if j >= position & j + 1 < n.spill_count then
      n.spill[j] := n.spill[j+1];
    end;
  end;
  n.spill_count := n.spill_count - 1;
  undefine n.spill[n.spill_count];
end;

procedure remove_append(var n: State; position: 0..APPEND-1);
begin
  for j := 0 to APPEND-1 do
    if j >= position & j + 1 < n.append_count then
      n.append_fifo[j] := n.append_fifo[j+1];
    end;
  end;
  n.append_count := n.append_count - 1;
  undefine n.append_fifo[n.append_count];
end;

-- head past holes
procedure advance_head(var n: State);
begin
  while n.used > 0 & !n.unexpected[0].valid do
    for j := 0 to UNEXP-1 do
      if j + 1 < n.used then
        n.unexpected[j] := n.unexpected[j+1];
      end;
    end;
    n.used := n.used - 1;
    undefine n.unexpected[n.used];
  end;
end;

procedure late_match(var n: State; position: 0..UNEXP-1);
var k: 0..UNEXP;
var first: 0..UNEXP;
begin
  k := 0;
  for i := 0 to UNEXP-1 do
    if i < position & n.unexpected[i].valid then
      k := k + 1;
    end;
  end;
  first := UNEXP;
  for i := 0 to UNEXP-1 do
    if first = UNEXP & i < n.stored_count & matches(n.act_tag, n.stored[i]) then
      first := i;
    end;
  end;
  if first != k then
    error "late match does not name the oldest matching stored header";
  end;
  for i := 0 to UNEXP-1 do
    if i >= k & i + 1 < n.stored_count then
      n.stored[i] := n.stored[i+1];
    end;
  end;
  n.stored_count := n.stored_count - 1;
  undefine n.stored[n.stored_count];

  n.unexpected[position].valid := false;
  undefine n.unexpected[position].tag;
  n.live := n.live - 1;
  advance_head(n);
end;

procedure store(var n: State; tag: HeaderTag);
begin
  if n.used = UNEXP then
    error "no unexpected-list position for a header past the port";
  end;
  for i := 0 to RECEIVES-1 do
    if i < n.posted_count & matches(n.posted[i], tag) then
      error "header stored while an active receive matches it";
    end;
  end;
  n.unexpected[n.used].valid := true;
  n.unexpected[n.used].tag := tag;
  n.used := n.used + 1;
  n.live := n.live + 1;
  n.stored[n.stored_count] := tag;
  n.stored_count := n.stored_count + 1;
end;

-- START

startstate "reset"
begin
  undefine q;
  q.hdr_ready := true;
  q.port_valid := false;
  q.header_count := 0;
  q.issued := 0;
  q.broadcast.valid := false;
  q.result.valid := false;
  q.order := Idle;
  q.window_count := 0;
  q.write_valid := false;
  q.refill1 := false;
  q.refill2 := false;
  q.spill_count := 0;
  q.append_count := 0;
  q.used := 0;
  q.live := 0;
  q.compacting := false;
  q.act_ready := true;
  q.act := ActNone;
  q.act_parked := false;
  q.result_count := 0;
  q.posted_count := 0;
  q.stored_count := 0;
  drain := false;
end;

-- After this rule only the block and RX DMA move, so each liveness property must hold without new input.
rule "inputs stop"
  !drain
==>
begin
  drain := true;
end;

-- CLOCK

-- header_in = TAGS and act_in = TAGS + 1 mean no transfer.
ruleset header_in: 0..TAGS; act_in: 0..TAGS+1; res_ready: boolean do
rule "cycle"
  (header_in = TAGS | (q.hdr_ready & !drain))
  & (act_in = TAGS + 1 | (q.act_ready & !drain))
  & (!res_ready | q.result_count > 0)
==>
var n: State;
var fast_miss: boolean;
var occupancy: 0..WINDOW+1;
var reads: 0..2;
var waiting: 0..HDR_FIFO+1;
var result_write: boolean;
var slow_start: boolean;
var frozen: boolean;
var winner: 0..WINDOW+1;
var fifo_winner: 0..APPEND;
var write_won: boolean;
var read_issue: boolean;
var write_room: boolean;
var compact_start: boolean;
var place: boolean;
var found: 0..UNEXP;
var result_room: 0..RES_FIFO;
var credit: 0..HDR_FIFO+3;
begin
  n := q;
  fast_miss := q.result.valid & !q.result.hit & !q.result.replay;
  occupancy := q.window_count + (q.write_valid ? 1 : 0);
  reads := in_flight(q);
  waiting := pending(q);
  credit := waiting + (q.hdr_ready ? 1 : 0) + 1;
  result_write := false;
  slow_start := false;

  -- WINDOW COMPARE
  -- The compare in the cycle after a fast miss is squashed and takes nothing.
  undefine n.result;
  n.result.valid := false;
  write_won := false;
  if q.broadcast.valid & !(fast_miss & !q.broadcast.replay) then
    winner := WINDOW + 1;
    for i := 0 to WINDOW-1 do
      if winner = WINDOW + 1 & i < q.window_count & matches(q.window[i].tag, q.broadcast.tag) then
        winner := i;
      end;
    end;
    if winner = WINDOW + 1 & q.write_valid & matches(q.write.tag, q.broadcast.tag) then
      winner := WINDOW;
    end;
    n.result.valid := true;
    n.result.replay := q.broadcast.replay;
    n.result.slot := q.broadcast.slot;
    n.result.hit := winner != WINDOW + 1;
    if winner < WINDOW then
      take(n, q.broadcast.tag, n.window[winner]);
      remove_window(n, winner);
    elsif winner = WINDOW then
      take(n, q.broadcast.tag, n.write);
      write_won := true;
    end;
  end;

  if q.write_valid & !write_won then
    if n.window_count = WINDOW then
      error "write register written with no free slot";
    end;
    n.window[n.window_count] := n.write;
    n.window_count := n.window_count + 1;
  end;
  n.write_valid := false;
  undefine n.write;

  -- WINDOW RESULT
  if q.result.valid then
    if q.result.slot != 0 then
      error "window result for a header that is not the oldest";
    end;
    if q.result.hit then
      if !(q.order = Idle | (q.order = SlowReplay & q.result.replay)) then
        error "hit result in a state that does not expect it";
      end;
      commit(n);
      result_write := true;
      if q.result.replay then
        n.order := Idle;
      end;
    elsif q.result.replay then
      if q.order != SlowReplay then
        error "replay result in a state that does not expect it";
      end;
      n.order := SlowSpill;
      n.search_position := 0;
    else
      if q.order != Idle then
        error "miss result in a state that does not expect it";
      end;
      n.order := SlowWait;
      n.issued := 1;
    end;
  end;

  -- SLOW PATH
  switch q.order
  case SlowWait:
    if reads = 0 & !q.write_valid & (q.act = ActNone | q.act = ActWait) & !q.compacting then
      slow_start := true;
      n.order := SlowReplay;
      n.broadcast.valid := true;
      n.broadcast.replay := true;
      n.broadcast.slot := 0;
      n.broadcast.tag := n.headers[0];
    end;
  case SlowSpill:
    if q.search_position = q.spill_count then
      n.order := SlowFifo;
      undefine n.search_position;
    elsif matches(q.spill[q.search_position].tag, q.headers[0]) then
      take(n, q.headers[0], n.spill[q.search_position]);
      remove_spill(n, q.search_position);
      commit(n);
      if result_write then error "two result writes in one cycle"; end;
      result_write := true;
      n.order := Idle;
      undefine n.search_position;
    else
      n.search_position := q.search_position + 1;
    end;
  case SlowFifo:
    fifo_winner := APPEND;
    for i := 0 to APPEND-1 do
      if fifo_winner = APPEND & i < q.append_count & matches(q.append_fifo[i].tag, q.headers[0]) then
        fifo_winner := i;
      end;
    end;
    if fifo_winner = APPEND then
      n.order := SlowStore;
    else
      take(n, q.headers[0], n.append_fifo[fifo_winner]);
      remove_append(n, fifo_winner);
      commit(n);
      if result_write then error "two result writes in one cycle"; end;
      result_write := true;
      n.order := Idle;
    end;
  case SlowStore:
    store(n, q.headers[0]);
    n.act_parked := false;
    commit(n);
    if result_write then error "two result writes in one cycle"; end;
    result_write := true;
    n.order := Idle;
  else
  endswitch;

  frozen := slow_start | q.order = SlowReplay | q.order = SlowSpill
            | q.order = SlowFifo | q.order = SlowStore;

  -- ISSUE
  if q.order = Idle & !fast_miss & n.issued < n.header_count then
    n.broadcast.valid := true;
    n.broadcast.replay := false;
    n.broadcast.slot := n.issued;
    n.broadcast.tag := n.headers[n.issued];
    n.issued := n.issued + 1;
  elsif !slow_start then
    undefine n.broadcast;
    n.broadcast.valid := false;
  end;

  -- HEADER PORT
  if q.port_valid then
    if n.header_count = HDR_FIFO then
      error "header FIFO overflow";
    end;
    n.headers[n.header_count] := q.port_tag;
    n.header_count := n.header_count + 1;
  end;
  if header_in < TAGS then
    n.port_valid := true;
    n.port_tag := header_in;
  else
    n.port_valid := false;
    undefine n.port_tag;
  end;

  -- REFILL
  if q.refill2 then
    if frozen then
      error "refill data lands while a header searches";
    end;
    n.write := n.spill[0];
    n.write_valid := true;
    remove_spill(n, 0);
  end;
  read_issue := !frozen & q.spill_count > reads & occupancy + reads < WINDOW
                & (LINKS_IN_FLOPS | reads = 0);
  n.refill2 := q.refill1;
  n.refill1 := read_issue;

  -- APPEND FIFO TO SPILL
  -- A move needs the spill port, which refill and search reads take first.
  if (!FREEZE_MOVES | !frozen) & !read_issue & !(q.order = SlowSpill & q.search_position < q.spill_count)
     & q.append_count > 0 & q.spill_count < SPILL then
    n.spill[n.spill_count] := n.append_fifo[0];
    n.spill_count := n.spill_count + 1;
    remove_append(n, 0);
  end;

  -- COMPACTION
  -- One position is read each cycle, and a live entry is written down to the next free one.
  compact_start := false;
  if q.compacting then
    if q.compact_read = q.used then
      for i := 0 to UNEXP-1 do
        if i >= q.compact_write then
          undefine n.unexpected[i];
          n.unexpected[i].valid := false;
        end;
      end;
      n.used := q.compact_write;
      n.compacting := false;
      undefine n.compact_read;
      undefine n.compact_write;
    else
      if q.unexpected[q.compact_read].valid then
        if q.compact_write != q.compact_read then
          n.unexpected[q.compact_write] := q.unexpected[q.compact_read];
          undefine n.unexpected[q.compact_read];
          n.unexpected[q.compact_read].valid := false;
        end;
        n.compact_write := q.compact_write + 1;
      end;
      n.compact_read := q.compact_read + 1;
    end;
  elsif UNEXP - q.used < waiting + 2 & q.live < q.used & q.order = Idle & !fast_miss
        & q.act != ActSearch then
    compact_start := true;
    n.compacting := true;
    n.compact_read := 0;
    n.compact_write := 0;
  end;

  -- ACTIVATION
  -- A list search needs no room. Placement does, and a parked activation is
  -- placed without a search while no header has been stored since its miss.
  write_room := q.spill_count = 0 & q.append_count = 0 & occupancy + reads < WINDOW;
  result_room := RES_FIFO - q.result_count;
  place := false;
  switch q.act
  case ActWait:
    if q.order = Idle & !fast_miss & !q.compacting & !compact_start then
      if q.live = 0 | q.act_parked then
        if q.append_count < APPEND then
          place := true;
        end;
      elsif result_room >= credit then
        n.act := ActSearch;
        n.act_position := 0;
      end;
    end;
  case ActSearch:
    found := UNEXP;
    for i := 0 to UNEXP-1 do
      if found = UNEXP & i >= q.act_position & i < q.act_position + 2 & i < q.used
         & q.unexpected[i].valid & matches(q.act_tag, q.unexpected[i].tag) then
        found := i;
      end;
    end;
    if found < UNEXP then
      late_match(n, found);
      n.act := ActLate;
      undefine n.act_position;
    elsif q.act_position + 2 >= q.used then
      n.act := ActMove;
      undefine n.act_position;
    else
      n.act_position := q.act_position + 2;
    end;
  case ActMove:
    place := true;
  case ActLate:
    -- A header result has the write port first, so the late match can wait here.
    if !result_write & (q.result_count < RES_FIFO | res_ready) then
      result_write := true;
      n.act := ActNone;
      undefine n.act_tag;
    end;
  else
  endswitch;

  if place then
    if write_room then
      n.write.rank := n.posted_count;
      n.write.tag := q.act_tag;
      n.write_valid := true;
      post(n, q.act_tag);
      n.act := ActNone;
      undefine n.act_tag;
    elsif n.append_count < APPEND then
      n.append_fifo[n.append_count].rank := n.posted_count;
      n.append_fifo[n.append_count].tag := q.act_tag;
      n.append_count := n.append_count + 1;
      post(n, q.act_tag);
      n.act := ActNone;
      undefine n.act_tag;
    elsif ACT_PARKS then
      n.act := ActWait;
      n.act_parked := true;
    else
      n.act := ActMove;
    end;
  end;
  if n.act = ActNone then
    n.act_parked := false;
  end;

  if act_in <= TAGS then
    n.act := ActWait;
    n.act_tag := act_in;
    n.act_parked := false;
  end;

  -- RESULT FIFO
  if res_ready then
    n.result_count := n.result_count - 1;
  end;
  if result_write then
    if n.result_count = RES_FIFO then
      error "result FIFO overflow";
    end;
    n.result_count := n.result_count + 1;
  end;

  -- CREDITS
  -- From the registers before this edge. A header transferred at this edge
  -- counts while hdr_ready is high, and a held activation keeps a result entry
  -- for its late match.
  n.hdr_ready := credit <= HDR_FIFO
                 & UNEXP - q.used >= credit
                 & RES_FIFO - q.result_count >= credit + (q.act != ActNone ? 1 : 0);
  n.act_ready := n.act = ActNone;

  q := n;
end;
end;

-- PROPERTIES

function stored_match(s: State; tag: Tag): boolean;
begin
  for i := 0 to UNEXP-1 do
    if i < s.stored_count & matches(tag, s.stored[i]) then
      return true;
    end;
  end;
  return false;
end;

function act_waits_on_list(s: State): boolean;
begin
  return (s.act = ActWait | s.act = ActSearch | s.act = ActMove) & stored_match(s, s.act_tag);
end;

-- ranks 0, 1, 2 and on, from the window to the append FIFO
function stores_in_post_order(s: State): boolean;
var k: 0..RECEIVES;
begin
  k := 0;
  for i := 0 to WINDOW-1 do
    if i < s.window_count then
      if s.window[i].rank != k | s.window[i].tag != s.posted[k] then return false; end;
      k := k + 1;
    end;
  end;
  if s.write_valid then
    if s.write.rank != k | s.write.tag != s.posted[k] then return false; end;
    k := k + 1;
  end;
  for i := 0 to SPILL-1 do
    if i < s.spill_count then
      if s.spill[i].rank != k | s.spill[i].tag != s.posted[k] then return false; end;
      k := k + 1;
    end;
  end;
  for i := 0 to APPEND-1 do
    if i < s.append_count then
      if s.append_fifo[i].rank != k | s.append_fifo[i].tag != s.posted[k] then return false; end;
      k := k + 1;
    end;
  end;
  return k = s.posted_count;
end;

function list_holds_stored(s: State): boolean;
var k: 0..UNEXP;
begin
  k := 0;
  for i := 0 to UNEXP-1 do
    if i < s.used & s.unexpected[i].valid then
      if k >= s.stored_count then return false; end;
      if s.unexpected[i].tag != s.stored[k] then return false; end;
      k := k + 1;
    end;
  end;
  return k = s.stored_count & k = s.live;
end;

invariant "every active receive is held once, in post order"
  stores_in_post_order(q);

invariant "the unexpected list holds the stored headers in arrival order"
  list_holds_stored(q);

invariant "refill reads only cover the spill"
  in_flight(q) <= q.spill_count;

liveness "every header past the port is resolved"
  pending(q) = 0;

liveness "an activation leaves unless every store is full and no stored header matches it"
  q.act = ActNone | (q.posted_count = RECEIVES & !stored_match(q, q.act_tag));

liveness "header intake reopens unless the list is full of live headers that no activation matches"
  q.hdr_ready | (q.live = UNEXP & !act_waits_on_list(q));

cover "refill reads back to back"
  q.refill1 & q.refill2;

cover "a late match waits for the result write port"
  q.act = ActLate;

cover "compaction moves a stored header"
  q.compacting & q.compact_write < q.compact_read;

cover "a header waits for a refill in flight"
  q.order = SlowWait & in_flight(q) > 0;

cover "an activation searches while a hit result is written"
  q.act = ActSearch & q.result.valid & q.result.hit;

cover "a parked activation lets a missed header through the slow path"
  q.act = ActWait & q.act_parked & q.order = SlowReplay;

cover "a late match while every store is full"
  q.act = ActLate & q.posted_count = RECEIVES;
