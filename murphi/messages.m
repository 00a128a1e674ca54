const
  TAGS: 2;
  WINDOW: 2;
  SPILL: 2;
  APPEND: 2;
  UNEXP: 3;
  PORT: 2;
  RECEIVES: 6;                  -- WINDOW + SPILL + APPEND
  WINDOW_QUEUE: 4;              -- PORT + WINDOW
  ACT_PARKS: true;
  FREEZE_MOVES: true;

type
  Tag: 0..TAGS;                 -- TAGS is the wildcard of a receive
  Rank: 0..RECEIVES-1;          -- post-order index, stands in for a handle
  Slot: 0..PORT-1;              -- place among unresolved headers

  Receive: record
    rank: Rank;
    tag: Tag;
  end;

  Header: record
    tag: Tag;
    issued: boolean;
  end;

  WindowKind: enum { Compare, Replay, Write };
  WindowMessage: record
    kind: WindowKind;
    slot: Slot;
    tag: Tag;
    entry: Receive;
  end;

  ReplyKind: enum { Hit, Miss, Squashed };
  ReplyMessage: record
    kind: ReplyKind;
    slot: Slot;
  end;

  OrderState: enum { Idle, SlowWait, SlowReplay, SlowSpill, SlowAppendFifo, SlowStore };
  ActState: enum { ActNone, ActWait, ActSearch, ActMove };

var
  -- headers past the port, oldest first
  headers: array[Slot] of Header;
  header_count: 0..PORT;

  -- sequence point
  order: OrderState;
  search_position: 0..SPILL;

  -- window and its input queue, which holds the write register
  window: array[0..WINDOW-1] of Receive;
  window_count: 0..WINDOW;
  squash: boolean;
  window_in: array[0..WINDOW_QUEUE-1] of WindowMessage;
  window_in_count: 0..WINDOW_QUEUE;
  replies: array[0..PORT-1] of ReplyMessage;
  reply_count: 0..PORT;

  -- Spill from its head. Refill reads are in flight for its first refill_count entries.
  spill: array[0..SPILL-1] of Receive;
  spill_count: 0..SPILL;
  refill_count: 0..SPILL;

  append_fifo: array[0..APPEND-1] of Receive;
  append_count: 0..APPEND;

  unexpected: array[0..UNEXP-1] of Tag;
  unexpected_count: 0..UNEXP;

  -- activation register
  act: ActState;
  act_tag: Tag;
  act_position: 0..UNEXP-1;
  act_parked: boolean;          -- searched and missed without room, nothing stored since

  -- reference post order
  posted: array[Rank] of Tag;
  posted_count: 0..RECEIVES;

  drain: boolean;

-- HELPERS

function matches(receive_tag: Tag; header_tag: Tag): boolean;
begin
  return receive_tag = TAGS | receive_tag = header_tag;
end;

function frozen(): boolean;
begin
  return order = SlowReplay | order = SlowSpill | order = SlowAppendFifo | order = SlowStore;
end;

function pending_writes(): 0..WINDOW_QUEUE;
var n: 0..WINDOW_QUEUE;
begin
  n := 0;
  for i := 0 to WINDOW_QUEUE-1 do
    if i < window_in_count & window_in[i].kind = Write then
      n := n + 1;
    end;
  end;
  return n;
end;

function window_room(): boolean;
begin
  return window_count + pending_writes() + refill_count < WINDOW;
end;

function unissued_header(): boolean;
begin
  for i := 0 to PORT-1 do
    if i < header_count & !headers[i].issued then
      return true;
    end;
  end;
  return false;
end;

-- REFERENCE ORDER

procedure post(tag: Tag);
begin
  for i := 0 to UNEXP-1 do
    if i < unexpected_count & matches(tag, unexpected[i]) then
      error "receive becomes active while a stored header matches it";
    end;
  end;
  posted[posted_count] := tag;
  posted_count := posted_count + 1;
end;

procedure renumber(var entry: Receive; gone: Rank);
begin
  if entry.rank > gone then
    entry.rank := entry.rank - 1;
  end;
end;

-- A receive leaves. It is checked against the reference, and the ranks behind it close up.
procedure take(header_tag: Tag; entry: Receive);
var first: 0..RECEIVES;
begin
  first := RECEIVES;
  for i := 0 to RECEIVES-1 do
    if first = RECEIVES & i < posted_count & matches(posted[i], header_tag) then
      first := i;
    end;
  end;
  if first = RECEIVES then
    error "hit on a receive that is not active";
  end;
  if first != entry.rank then
    error "hit does not name the first matching receive in post order";
  end;
  if posted[first] != entry.tag then
    error "receive changed on its way";
  end;

  for i := 0 to RECEIVES-1 do
    if i >= first & i + 1 < posted_count then
      posted[i] := posted[i+1];
    end;
  end;
  posted_count := posted_count - 1;
  undefine posted[posted_count];

  for i := 0 to WINDOW-1 do
    if i < window_count then renumber(window[i], first); end;
  end;
  for i := 0 to WINDOW_QUEUE-1 do
    if i < window_in_count & window_in[i].kind = Write then renumber(window_in[i].entry, first); end;
  end;
  for i := 0 to SPILL-1 do
    if i < spill_count then renumber(spill[i], first); end;
  end;
  for i := 0 to APPEND-1 do
    if i < append_count then renumber(append_fifo[i], first); end;
  end;
end;

procedure check_unexpected(header_tag: Tag);
begin
  for i := 0 to RECEIVES-1 do
    if i < posted_count & matches(posted[i], header_tag) then
      error "header stored while an active receive matches it";
    end;
  end;
end;

-- HEADER QUEUE

procedure resolve_oldest();
begin
  for i := 0 to PORT-1 do
    if i + 1 < header_count then
      headers[i] := headers[i+1];
    end;
  end;
  header_count := header_count - 1;
  undefine headers[header_count];

  -- Messages in flight name a header by its place in the queue, so they move up with it.
  for i := 0 to WINDOW_QUEUE-1 do
    if i < window_in_count & window_in[i].kind != Write then
      assert window_in[i].slot > 0 "resolved header still in the window queue";
      window_in[i].slot := window_in[i].slot - 1;
    end;
  end;
  for i := 0 to PORT-1 do
    if i < reply_count then
      assert replies[i].slot > 0 "resolved header still has a reply in flight";
      replies[i].slot := replies[i].slot - 1;
    end;
  end;
end;

procedure rewind();
begin
  for i := 0 to PORT-1 do
    if i > 0 & i < header_count then
      headers[i].issued := false;
    end;
  end;
end;

-- WINDOW SIDE

procedure send_compare(kind: WindowKind; slot: Slot);
begin
  assert window_in_count < WINDOW_QUEUE "window queue overflow";
  undefine window_in[window_in_count];
  window_in[window_in_count].kind := kind;
  window_in[window_in_count].slot := slot;
  window_in[window_in_count].tag := headers[slot].tag;
  window_in_count := window_in_count + 1;
end;

procedure send_write(entry: Receive);
begin
  assert window_in_count < WINDOW_QUEUE "window queue overflow";
  undefine window_in[window_in_count];
  window_in[window_in_count].kind := Write;
  window_in[window_in_count].entry := entry;
  window_in_count := window_in_count + 1;
end;

procedure reply(kind: ReplyKind; slot: Slot);
begin
  assert reply_count < PORT "reply channel overflow";
  replies[reply_count].kind := kind;
  replies[reply_count].slot := slot;
  reply_count := reply_count + 1;
end;

procedure compare(slot: Slot; tag: Tag; fast: boolean);
var winner: 0..WINDOW;
begin
  winner := WINDOW;
  for i := 0 to WINDOW-1 do
    if winner = WINDOW & i < window_count & matches(window[i].tag, tag) then
      winner := i;
    end;
  end;
  if winner < WINDOW then
    take(tag, window[winner]);
    for j := 0 to WINDOW-1 do
      if j >= winner & j + 1 < window_count then
        window[j] := window[j+1];
      end;
    end;
    window_count := window_count - 1;
    undefine window[window_count];
    reply(Hit, slot);
  else
    reply(Miss, slot);
    if fast then
      squash := true;
    end;
  end;
end;

procedure end_slow_path();
begin
  order := Idle;
  undefine search_position;
end;

procedure remove_spill(position: 0..SPILL-1);
begin
  for j := 0 to SPILL-1 do
    if j >= position & j + 1 < spill_count then
      spill[j] := spill[j+1];
    end;
  end;
  spill_count := spill_count - 1;
  undefine spill[spill_count];
end;

procedure remove_append(position: 0..APPEND-1);
begin
  for j := 0 to APPEND-1 do
    if j >= position & j + 1 < append_count then
      append_fifo[j] := append_fifo[j+1];
    end;
  end;
  append_count := append_count - 1;
  undefine append_fifo[append_count];
end;

procedure remove_unexpected(position: 0..UNEXP-1);
begin
  for j := 0 to UNEXP-1 do
    if j >= position & j + 1 < unexpected_count then
      unexpected[j] := unexpected[j+1];
    end;
  end;
  unexpected_count := unexpected_count - 1;
  undefine unexpected[unexpected_count];
end;

-- START

startstate "reset"
begin
  undefine headers;
  header_count := 0;
  order := Idle;
  undefine search_position;
  undefine window;
  window_count := 0;
  squash := false;
  undefine window_in;
  window_in_count := 0;
  undefine replies;
  reply_count := 0;
  undefine spill;
  spill_count := 0;
  refill_count := 0;
  undefine append_fifo;
  append_count := 0;
  undefine unexpected;
  unexpected_count := 0;
  act := ActNone;
  undefine act_tag;
  undefine act_position;
  act_parked := false;
  undefine posted;
  posted_count := 0;
  drain := false;
end;

-- ENVIRONMENT

ruleset t: 0..TAGS-1 do
  rule "header arrives"
    !drain & header_count < PORT & header_count + unexpected_count < UNEXP
  ==>
  begin
    headers[header_count].tag := t;
    headers[header_count].issued := false;
    header_count := header_count + 1;
  end;
end;

ruleset t: Tag do
  rule "activation arrives"
    !drain & act = ActNone
  ==>
  begin
    act := ActWait;
    act_tag := t;
    act_parked := false;
  end;
end;

-- After this rule only the block moves, so each liveness property must hold without new input.
rule "inputs stop"
  !drain
==>
begin
  drain := true;
end;

-- SEQUENCE POINT

rule "issue header"
  order = Idle & unissued_header() & window_in_count < WINDOW_QUEUE
==>
var done: boolean;
begin
  done := false;
  for i := 0 to PORT-1 do
    if !done & i < header_count & !headers[i].issued then
      done := true;
      headers[i].issued := true;
      send_compare(Compare, i);
    end;
  end;
end;

rule "reply"
  reply_count > 0
==>
var message: ReplyMessage;
begin
  message := replies[0];
  for i := 0 to PORT-1 do
    if i + 1 < reply_count then
      replies[i] := replies[i+1];
    end;
  end;
  reply_count := reply_count - 1;
  undefine replies[reply_count];

  switch message.kind
  case Hit:
    if !((order = Idle | order = SlowReplay) & message.slot = 0) then
      error "hit reply in a state that does not expect it";
    end;
    resolve_oldest();
    if order = SlowReplay then
      end_slow_path();
    end;
  case Miss:
    if !((order = Idle | order = SlowReplay) & message.slot = 0) then
      error "miss reply in a state that does not expect it";
    end;
    if order = Idle then
      order := SlowWait;
      rewind();
    else
      order := SlowSpill;
      search_position := 0;
    end;
  case Squashed:
    if !((order = SlowWait | order = SlowReplay) & message.slot > 0) then
      error "squash reply in a state that does not expect it";
    end;
  endswitch;
end;

-- SLOW PATH

rule "slow path starts"
  order = SlowWait & refill_count = 0 & pending_writes() = 0
  & act != ActSearch & act != ActMove & window_in_count < WINDOW_QUEUE
==>
begin
  order := SlowReplay;
  send_compare(Replay, 0);
end;

rule "spill search"
  order = SlowSpill
==>
begin
  if search_position = spill_count then
    order := SlowAppendFifo;
    undefine search_position;
  elsif matches(spill[search_position].tag, headers[0].tag) then
    take(headers[0].tag, spill[search_position]);
    remove_spill(search_position);
    resolve_oldest();
    end_slow_path();
  else
    search_position := search_position + 1;
  end;
end;

rule "append FIFO search"
  order = SlowAppendFifo
==>
var winner: 0..APPEND;
begin
  winner := APPEND;
  for i := 0 to APPEND-1 do
    if winner = APPEND & i < append_count & matches(append_fifo[i].tag, headers[0].tag) then
      winner := i;
    end;
  end;
  if winner < APPEND then
    take(headers[0].tag, append_fifo[winner]);
    remove_append(winner);
    resolve_oldest();
    end_slow_path();
  else
    order := SlowStore;
  end;
end;

rule "store unexpected"
  order = SlowStore
==>
begin
  if unexpected_count = UNEXP then
    error "no unexpected-list position for a header past the port";
  end;
  check_unexpected(headers[0].tag);
  unexpected[unexpected_count] := headers[0].tag;
  unexpected_count := unexpected_count + 1;
  act_parked := false;
  resolve_oldest();
  end_slow_path();
end;

-- WINDOW

rule "window input"
  window_in_count > 0 & (window_in[0].kind = Write | reply_count < PORT)
==>
var message: WindowMessage;
begin
  message := window_in[0];
  for i := 0 to WINDOW_QUEUE-1 do
    if i + 1 < window_in_count then
      window_in[i] := window_in[i+1];
    end;
  end;
  window_in_count := window_in_count - 1;
  undefine window_in[window_in_count];

  switch message.kind
  case Write:
    if window_count = WINDOW then
      error "write register loaded with no free slot";
    end;
    window[window_count] := message.entry;
    window_count := window_count + 1;
  case Compare:
    if squash then
      reply(Squashed, message.slot);
    else
      compare(message.slot, message.tag, true);
    end;
  case Replay:
    squash := false;
    compare(message.slot, message.tag, false);
  endswitch;
end;

-- SPILL AND APPEND FIFO

rule "refill read"
  !frozen() & refill_count < spill_count & window_room()
==>
begin
  refill_count := refill_count + 1;
end;

rule "refill lands"
  refill_count > 0 & window_in_count < WINDOW_QUEUE
==>
begin
  if frozen() then
    error "refill data lands while a header searches";
  end;
  send_write(spill[0]);
  remove_spill(0);
  refill_count := refill_count - 1;
end;

rule "append FIFO to spill"
  (!FREEZE_MOVES | !frozen()) & append_count > 0 & spill_count < SPILL
==>
begin
  spill[spill_count] := append_fifo[0];
  spill_count := spill_count + 1;
  remove_append(0);
end;

-- ACTIVATION
-- A list search needs no room. Placement does, and a parked activation is
-- placed without a search while no header has been stored since its miss.

rule "activation starts"
  act = ActWait & order = Idle & !unissued_header()
  & ((unexpected_count != 0 & !act_parked) | append_count < APPEND)
==>
begin
  if unexpected_count = 0 | act_parked then
    act := ActMove;
    act_parked := false;
  else
    act := ActSearch;
    act_position := 0;
  end;
end;

rule "activation searches"
  act = ActSearch
==>
var winner: 0..UNEXP;
begin
  if frozen() then
    error "list search overlaps a header search";
  end;
  winner := UNEXP;
  for i := 0 to UNEXP-1 do
    if winner = UNEXP & i >= act_position & i < act_position + 2 & i < unexpected_count
       & matches(act_tag, unexpected[i]) then
      winner := i;
    end;
  end;
  if winner < UNEXP then
    for j := 0 to UNEXP-1 do
      if j < winner & matches(act_tag, unexpected[j]) then
        error "late match skips an older stored header";
      end;
    end;
    remove_unexpected(winner);
    act := ActNone;
    undefine act_tag;
    undefine act_position;
  elsif act_position + 2 >= unexpected_count then
    act := ActMove;
    undefine act_position;
  else
    act_position := act_position + 2;
  end;
end;

rule "activation placed"
  act = ActMove
  & ((spill_count = 0 & append_count = 0 & window_room() & window_in_count < WINDOW_QUEUE)
     | append_count < APPEND)
==>
var entry: Receive;
begin
  entry.rank := posted_count;
  entry.tag := act_tag;
  post(act_tag);
  if spill_count = 0 & append_count = 0 & window_room() & window_in_count < WINDOW_QUEUE then
    send_write(entry);
  else
    append_fifo[append_count] := entry;
    append_count := append_count + 1;
  end;
  act := ActNone;
  undefine act_tag;
end;

rule "activation parks"
  ACT_PARKS & act = ActMove & append_count = APPEND
==>
begin
  act := ActWait;
  act_parked := true;
end;

-- PROPERTIES

function stored_match(tag: Tag): boolean;
begin
  for i := 0 to UNEXP-1 do
    if i < unexpected_count & matches(tag, unexpected[i]) then
      return true;
    end;
  end;
  return false;
end;

-- ranks 0, 1, 2 and on, from the window to the append FIFO
function stores_in_post_order(): boolean;
var k: 0..RECEIVES;
begin
  k := 0;
  for i := 0 to WINDOW-1 do
    if i < window_count then
      if window[i].rank != k | window[i].tag != posted[k] then return false; end;
      k := k + 1;
    end;
  end;
  for i := 0 to WINDOW_QUEUE-1 do
    if i < window_in_count & window_in[i].kind = Write then
      if window_in[i].entry.rank != k | window_in[i].entry.tag != posted[k] then return false; end;
      k := k + 1;
    end;
  end;
  for i := 0 to SPILL-1 do
    if i < spill_count then
      if spill[i].rank != k | spill[i].tag != posted[k] then return false; end;
      k := k + 1;
    end;
  end;
  for i := 0 to APPEND-1 do
    if i < append_count then
      if append_fifo[i].rank != k | append_fifo[i].tag != posted[k] then return false; end;
      k := k + 1;
    end;
  end;
  return k = posted_count;
end;

invariant "every active receive is held once, in post order"
  stores_in_post_order();

invariant "refill reads only cover the spill"
  refill_count <= spill_count;

liveness "every header past the port is resolved"
  header_count = 0;

liveness "an activation leaves unless every store is full and no stored header matches it"
  act = ActNone | (window_count + pending_writes() = WINDOW & spill_count = SPILL & append_count = APPEND
                   & !stored_match(act_tag));

cover "a parked activation lets a missed header through the slow path"
  act = ActWait & act_parked & order = SlowReplay;
