-- Compaction of b0 on the full-rate queue manager: moves, relink and patches

const
  QUEUES: 2;
  BANKS: 2;
  SLOTS: 2;
  CELLS: 4;
  DEPTH: 1;
  DEFERRAL_MOVES: true;

type
  queue_t: 0..QUEUES-1;
  cell_t: 0..CELLS-1;
  count_t: 0..CELLS;
  bank_t: 0..BANKS-1;
  depth_t: 0..DEPTH;

  command_kind_t: enum { WRITE, DRAIN_WRITE, READ, MOVE_READ, MOVE_WRITE };

  command_t: record
    kind: command_kind_t;
    cell: cell_t;
    token: boolean;
  end;

  -- commands reach a bank in decision order
  bank_channel_t: record
    command: array [0..DEPTH-1] of command_t;
    length: depth_t;
  end;

  link_entry_t: record
    next: cell_t;
    queue: queue_t;
    back: cell_t;
  end;

  -- a relink write that waits for a free write port of its macro
  patch_kind_t: enum { NO_PATCH, NEXT_PATCH, BACK_PATCH, WHOLE_PATCH };

  patch_t: record
    kind: patch_kind_t;
    entry: link_entry_t;
  end;

  -- a move copy fills the entry and waits for its relink, a listed cell
  -- waits for its drain or a direct read
  entry_state_t: enum { MOVE_FILLING, MOVE_READY, WAITING };

  defer_entry_t: record
    valid: boolean;
    cell: cell_t;
    state: entry_state_t;
    data: boolean;
  end;

  move_state_t: enum { IDLE, COPYING, READ_DONE, COPIED };
  move_path_t: enum { LOCAL, DEFERRAL };

  move_t: record
    state: move_state_t;
    path: move_path_t;
    source: cell_t;
    target: cell_t;
    token: boolean;
    dequeued: boolean;
    held: link_entry_t;
    -- an enqueue's write of the source entry, not yet in the held copy
    held_pending: boolean;
  end;

var
  -- allocator. After the start of a move through the deferral buffer, the
  -- target bank's registered first free slot still shows the target slot
  -- until it settles, and placement skips the bank meanwhile when the take
  -- is marked as a grant. Grants keep to the two-cycle rule of the pipeline
  -- model and are not modelled so.
  used: array [cell_t] of boolean;
  shown: array [bank_t] of cell_t;
  marked: array [bank_t] of boolean;

  -- queue registers
  head: array [queue_t] of cell_t;
  head_deferred: array [queue_t] of boolean;
  next_cell: array [queue_t] of cell_t;
  next_deferred: array [queue_t] of boolean;
  loading: array [queue_t] of boolean;
  load_value: array [queue_t] of cell_t;
  tail: array [queue_t] of cell_t;
  before_tail: array [queue_t] of cell_t;
  count: array [queue_t] of count_t;

  -- link macros and the relink's waiting writes
  link: array [cell_t] of link_entry_t;
  patch: array [cell_t] of patch_t;

  -- partitions
  channel: array [bank_t] of bank_channel_t;
  bank_data: array [cell_t] of boolean;

  -- deferral buffer with one entry
  entry: defer_entry_t;

  -- compaction, one move at a time
  move: move_t;

  -- reference queues and the token written for each cell
  expected: array [queue_t] of array [cell_t] of cell_t;
  expected_length: array [queue_t] of count_t;
  token: array [cell_t] of boolean;

function bank_of(c: cell_t): bank_t;
begin
  return c / SLOTS;
end;

function room(c: cell_t): boolean;
begin
  return channel[bank_of(c)].length < DEPTH;
end;

procedure send(c: cell_t; k: command_kind_t; t: boolean);
var
  b: bank_t;
begin
  b := bank_of(c);
  assert channel[b].length < DEPTH "bank channel full";
  channel[b].command[channel[b].length].kind := k;
  channel[b].command[channel[b].length].cell := c;
  if !isundefined(t) then
    channel[b].command[channel[b].length].token := t;
  end;
  channel[b].length := channel[b].length + 1;
end;

procedure receive(b: bank_t; var m: command_t);
begin
  m := channel[b].command[0];
  for i: 0..DEPTH-1 do
    if i + 1 < channel[b].length then
      channel[b].command[i] := channel[b].command[i + 1];
    end;
  end;
  undefine channel[b].command[channel[b].length - 1];
  channel[b].length := channel[b].length - 1;
end;

function position(q: queue_t; c: cell_t): count_t;
begin
  for i: cell_t do
    if i < expected_length[q] then
      if expected[q][i] = c then return i; end;
    end;
  end;
  return CELLS;
end;

function listed(c: cell_t): boolean;
begin
  return exists q: queue_t do position(q, c) < CELLS end;
end;

-- a link read sees the macro with any waiting patch of the entry applied
function next_of(c: cell_t): cell_t;
begin
  if patch[c].kind = NEXT_PATCH | patch[c].kind = WHOLE_PATCH then
    return patch[c].entry.next;
  end;
  return link[c].next;
end;

function back_of(c: cell_t): cell_t;
begin
  if patch[c].kind = BACK_PATCH | patch[c].kind = WHOLE_PATCH then
    return patch[c].entry.back;
  end;
  return link[c].back;
end;

function queue_of(c: cell_t): queue_t;
begin
  if patch[c].kind = WHOLE_PATCH then
    return patch[c].entry.queue;
  end;
  return link[c].queue;
end;

function next_known(c: cell_t): boolean;
begin
  if patch[c].kind = NEXT_PATCH | patch[c].kind = WHOLE_PATCH then
    return !isundefined(patch[c].entry.next);
  end;
  return !isundefined(link[c].next);
end;

function back_known(c: cell_t): boolean;
begin
  if patch[c].kind = BACK_PATCH | patch[c].kind = WHOLE_PATCH then
    return !isundefined(patch[c].entry.back);
  end;
  return !isundefined(link[c].back);
end;

function queue_known(c: cell_t): boolean;
begin
  if patch[c].kind = WHOLE_PATCH then
    return !isundefined(patch[c].entry.queue);
  end;
  return !isundefined(link[c].queue);
end;

function no_patch(): boolean;
begin
  return forall c: cell_t do patch[c].kind = NO_PATCH end;
end;

procedure put_patch(c: cell_t; k: patch_kind_t; e: link_entry_t);
begin
  assert patch[c].kind = NO_PATCH "two patches for one entry";
  patch[c].kind := k;
  patch[c].entry := e;
end;

procedure drop_patch(c: cell_t);
begin
  patch[c].kind := NO_PATCH;
  undefine patch[c].entry;
end;

procedure free_cell(c: cell_t);
begin
  used[c] := false;
  undefine link[c];
  drop_patch(c);
end;

-- the allocator takes the lowest free slot of a bank
function lowest_free(b: bank_t; c: cell_t): boolean;
begin
  if used[c] | bank_of(c) != b then return false; end;
  for x: cell_t do
    if x < c & bank_of(x) = b & !used[x] then return false; end;
  end;
  return true;
end;

-- the slot that placement reads for a bank
function placed_slot(b: bank_t; c: cell_t): boolean;
begin
  if !isundefined(shown[b]) then
    return shown[b] = c;
  end;
  return lowest_free(b, c);
end;

function pending(c: cell_t): boolean;
begin
  for b: bank_t do
    for i: 0..DEPTH-1 do
      if i < channel[b].length then
        if channel[b].command[i].cell = c then return true; end;
      end;
    end;
  end;
  return false;
end;

-- A free slot that nothing will read again loses its data and token, so
-- that states differing only there are one state.
procedure tidy();
begin
  for c: cell_t do
    if !used[c] & !pending(c) then
      undefine bank_data[c];
      undefine token[c];
    end;
  end;
end;

-- the queue of a source cell: a tail by its register, any other cell by
-- its own entry, which the held copy follows
function move_queue(): queue_t;
begin
  for q: queue_t do
    if count[q] > 0 then
      if tail[q] = move.source then return q; end;
    end;
  end;
  if isundefined(move.held.queue) then
    error "relink finds no queue for the source";
  end;
  return move.held.queue;
end;

startstate "reset"
begin
  undefine head;
  undefine head_deferred;
  undefine next_cell;
  undefine next_deferred;
  undefine load_value;
  undefine tail;
  undefine before_tail;
  undefine link;
  undefine channel;
  undefine bank_data;
  undefine entry;
  entry.valid := false;
  undefine move;
  move.state := IDLE;
  undefine expected;
  undefine token;
  for c: cell_t do
    used[c] := false;
    drop_patch(c);
  end;
  undefine shown;
  for b: bank_t do marked[b] := false; end;
  for q: queue_t do
    count[q] := 0;
    loading[q] := false;
    expected_length[q] := 0;
  end;
  for b: bank_t do channel[b].length := 0; end;
end;

-- grant and link in one top decision, into the bank's registered first
-- free slot, which placement skips while it is stale
ruleset q: queue_t; b: bank_t; c: cell_t do
  rule "grant"
    !marked[b] & placed_slot(b, c) & room(c)
  ==>
  var
    e: link_entry_t;
  begin
    if used[c] then
      error "grant takes a slot that is already taken";
    end;
    used[c] := true;
    if isundefined(token[c]) then token[c] := true; else token[c] := !token[c]; end;

    if count[q] = 0 then
      head[q] := c;
      head_deferred[q] := false;
    else
      if count[q] = 1 then
        next_cell[q] := c;
        next_deferred[q] := false;
      end;
      if patch[tail[q]].kind != NO_PATCH then
        error "enqueue writes an entry that has a patch waiting";
      end;
      undefine e;
      e.next := c;
      e.queue := q;
      if count[q] >= 2 then e.back := before_tail[q]; end;
      link[tail[q]] := e;
      -- the held copy of a moving tail follows the write a step later
      if move.state != IDLE then
        if move.source = tail[q] then move.held_pending := true; end;
      end;
      before_tail[q] := tail[q];
    end;
    tail[q] := c;
    count[q] := count[q] + 1;

    assert expected_length[q] < CELLS "reference queue overflow";
    expected[q][expected_length[q]] := c;
    expected_length[q] := expected_length[q] + 1;

    send(c, WRITE, token[c]);
  end;
end;

-- A copied move is abandoned when its source was dequeued, and may be
-- abandoned at any time after the copy (the time-out). A dequeue of the
-- source in the abandon's own step counts.
procedure abandon_move(source_dequeued: boolean);
begin
  if move.dequeued | source_dequeued then
    free_cell(move.source);
  end;
  free_cell(move.target);
  if move.path = DEFERRAL then
    undefine entry;
    entry.valid := false;
  end;
  undefine move;
  move.state := IDLE;
end;

-- dequeue decision at the queue manager, also in the step of a time-out
-- of a move of the head
ruleset q: queue_t; timeout: boolean do
  rule "dequeue"
    count[q] > 0 & !loading[q] & (head_deferred[q] | room(head[q])) &
    (!timeout | (move.state = COPIED & move.source = head[q]))
  ==>
  var
    h: cell_t;
  begin
    h := head[q];
    if expected[q][0] != h then
      error "dequeued cell is not the oldest of its queue";
    end;
    for i: cell_t do
      if i < expected_length[q] - 1 then expected[q][i] := expected[q][i + 1]; end;
    end;
    undefine expected[q][expected_length[q] - 1];
    expected_length[q] := expected_length[q] - 1;

    if head_deferred[q] then
      -- direct read, the drain is cancelled
      if !entry.valid | entry.cell != h | entry.state != WAITING then
        error "head's deferral place names no waiting entry of the head";
      end;
      if entry.data != token[h] then
        error "direct read returns data of another cell";
      end;
      undefine entry;
      entry.valid := false;
    else
      send(h, READ, token[h]);
    end;

    if count[q] = 1 then
      undefine head[q];
      undefine head_deferred[q];
      undefine tail[q];
    else
      head[q] := next_cell[q];
      head_deferred[q] := next_deferred[q];
      undefine next_cell[q];
      undefine next_deferred[q];
      if count[q] = 2 then
        undefine before_tail[q];
      else
        -- the new head's entry is read, its value lands two cycles later
        if !next_known(head[q]) then
          error "link read of an entry never written";
        end;
        loading[q] := true;
        load_value[q] := next_of(head[q]);
      end;
    end;
    count[q] := count[q] - 1;

    -- The slot of a cell under move stays taken until the move ends, so
    -- the copy cannot pick up a new cell. An abandon in the same step sees
    -- the dequeue as it happens.
    if move.state != IDLE & move.source = h then
      undefine link[h];
      drop_patch(h);
      if timeout then
        abandon_move(true);
      else
        move.dequeued := true;
      end;
    else
      free_cell(h);
    end;
    tidy();
  end;
end;

-- link read data and the deferral lookup reach the next register
ruleset q: queue_t do
  rule "next register load"
    loading[q]
  ==>
  begin
    next_cell[q] := load_value[q];
    next_deferred[q] := entry.valid & entry.cell = load_value[q] & entry.state = WAITING;
    loading[q] := false;
    undefine load_value[q];
  end;
end;

-- the registered first free slot of a bank catches up with its slots
ruleset b: bank_t do
  rule "first free slot settles"
    !isundefined(shown[b])
  ==>
  begin
    undefine shown[b];
    marked[b] := false;
  end;
end;

-- an enqueue's write of the source entry reaches the held copy
rule "held copy update"
  move.state != IDLE & move.held_pending
==>
begin
  move.held := link[move.source];
  move.held_pending := false;
end;

-- a relink write reaches its macro
ruleset c: cell_t do
  rule "patch write"
    patch[c].kind != NO_PATCH
  ==>
  begin
    switch patch[c].kind
    case NEXT_PATCH:
      link[c].next := patch[c].entry.next;
    case BACK_PATCH:
      link[c].back := patch[c].entry.back;
    case WHOLE_PATCH:
      link[c] := patch[c].entry;
    end;
    drop_patch(c);
  end;
end;

rule "drain"
  entry.valid & entry.state = WAITING & room(entry.cell)
==>
begin
  send(entry.cell, DRAIN_WRITE, entry.data);
  for q: queue_t do
    if count[q] > 0 then
      if head[q] = entry.cell then head_deferred[q] := false; end;
    end;
    if count[q] > 1 & !loading[q] then
      if next_cell[q] = entry.cell then next_deferred[q] := false; end;
    end;
  end;
  undefine entry;
  entry.valid := false;
end;

-- a bank carries out its oldest command
ruleset b: bank_t do
  rule "bank"
    channel[b].length > 0 &
    (channel[b].command[0].kind != MOVE_WRITE | move.state = READ_DONE)
  ==>
  var
    m: command_t;
  begin
    receive(b, m);
    switch m.kind
    case WRITE, DRAIN_WRITE:
      bank_data[m.cell] := m.token;
    case READ:
      if isundefined(bank_data[m.cell]) then
        error "read of a slot never written";
      end;
      if bank_data[m.cell] != m.token then
        error "read returns data of another cell";
      end;
    case MOVE_READ:
      if move.state != COPYING | move.source != m.cell then
        error "move read without its move";
      end;
      if isundefined(bank_data[m.cell]) then
        error "move copies a slot never written";
      end;
      move.token := bank_data[m.cell];
      if move.path = LOCAL then
        move.state := READ_DONE;
      else
        if !entry.valid | entry.state != MOVE_FILLING | entry.cell != move.target then
          error "move beats reach the deferral buffer without their entry";
        end;
        entry.data := bank_data[m.cell];
        entry.state := MOVE_READY;
        move.state := COPIED;
      end;
    case MOVE_WRITE:
      if move.path != LOCAL | move.target != m.cell then
        error "move write without its move";
      end;
      bank_data[m.cell] := move.token;
      move.state := COPIED;
    end;
    tidy();
  end;
end;

-- b0 move start: copy a listed cell into a free slot of another bank,
-- inside the partition or through the deferral buffer
ruleset c: cell_t; b: bank_t; t: cell_t; path: move_path_t do
  rule "move start"
    move.state = IDLE & used[c] & listed(c) & bank_of(c) != b &
    !marked[b] & placed_slot(b, t) &
    !(entry.valid & entry.cell = c) &
    (path = LOCAL ? (room(c) & room(t)) : (DEFERRAL_MOVES & !entry.valid & room(c)))
  ==>
  begin
    if used[t] then
      error "move takes a slot that is already taken";
    end;
    -- The target slot counts as a grant for placement. The bank busy
    -- counters keep grants off a local move's target bank.
    used[t] := true;
    if path = DEFERRAL then
      shown[b] := t;
      marked[b] := true;
    end;
    move.state := COPYING;
    move.path := path;
    move.source := c;
    move.target := t;
    move.dequeued := false;
    move.held_pending := false;
    undefine move.token;

    -- held copy of the source entry, read through the waiting patches
    undefine move.held;
    if next_known(c) then move.held.next := next_of(c); end;
    if queue_known(c) then move.held.queue := queue_of(c); end;
    if back_known(c) then move.held.back := back_of(c); end;

    send(c, MOVE_READ, false);
    if path = LOCAL then
      send(t, MOVE_WRITE, false);
    else
      entry.valid := true;
      entry.cell := t;
      entry.state := MOVE_FILLING;
      undefine entry.data;
    end;
  end;
end;

-- b0 relink: one queue-manager operation on the registers of now and the
-- held copy, with its entry writes left as patches
rule "relink"
  move.state = COPIED & !move.dequeued & !move.held_pending & no_patch() &
  !loading[move_queue()]
==>
var
  q: queue_t;
  c: cell_t;
  t: cell_t;
  n: cell_t;
  p: cell_t;
  e: link_entry_t;
  deferred: boolean;
begin
  q := move_queue();
  c := move.source;
  t := move.target;
  deferred := move.path = DEFERRAL;

  if position(q, c) = CELLS then
    error "relink finds the source in another queue";
  end;
  if move.token != token[c] then
    error "move copied data of another cell";
  end;

  if head[q] = c then
    head[q] := t;
    head_deferred[q] := deferred;
    if count[q] = 1 then
      tail[q] := t;
    else
      put_patch(t, WHOLE_PATCH, move.held);
      if count[q] = 2 then before_tail[q] := t; end;
    end;
  elsif next_cell[q] = c then
    next_cell[q] := t;
    next_deferred[q] := deferred;
    undefine e;
    e.next := t;
    put_patch(head[q], NEXT_PATCH, e);
    if tail[q] = c then
      tail[q] := t;
    else
      put_patch(t, WHOLE_PATCH, move.held);
      n := move.held.next;
      if tail[q] = n then
        before_tail[q] := t;
      else
        undefine e;
        e.back := t;
        put_patch(n, BACK_PATCH, e);
      end;
    end;
  elsif tail[q] = c then
    p := before_tail[q];
    undefine e;
    e.next := t;
    put_patch(p, NEXT_PATCH, e);
    tail[q] := t;
  else
    p := move.held.back;
    n := move.held.next;
    undefine e;
    e.next := t;
    put_patch(p, NEXT_PATCH, e);
    put_patch(t, WHOLE_PATCH, move.held);
    if tail[q] = n then
      before_tail[q] := t;
    else
      undefine e;
      e.back := t;
      put_patch(n, BACK_PATCH, e);
    end;
  end;

  token[t] := token[c];
  expected[q][position(q, c)] := t;
  free_cell(c);
  if deferred then entry.state := WAITING; end;

  undefine move;
  move.state := IDLE;
  tidy();
end;

rule "abandon"
  move.state = COPIED
==>
begin
  abandon_move(false);
  tidy();
end;

invariant "count matches the queue's cells"
  forall q: queue_t do count[q] = expected_length[q] end;

invariant "every cell is free, in one queue, or held by the move"
  forall c: cell_t do
    used[c] =
      (listed(c) |
       (move.state != IDLE &
        (move.target = c | (move.source = c & move.dequeued))))
  end;

invariant "no cell is listed twice"
  forall q: queue_t do forall r: queue_t do forall c: cell_t do
    (position(q, c) < CELLS & position(r, c) < CELLS) -> q = r
  end end end;

invariant "head, next and tail registers name the reference queue"
  forall q: queue_t do
    (count[q] >= 1 -> (head[q] = expected[q][0] & tail[q] = expected[q][count[q] - 1])) &
    (count[q] >= 2 -> before_tail[q] = expected[q][count[q] - 2]) &
    ((count[q] >= 2 & !loading[q]) -> next_cell[q] = expected[q][1]) &
    (loading[q] -> (count[q] >= 2 & load_value[q] = expected[q][1]))
  end;

invariant "every entry but the tail's names its next cell and queue"
  forall q: queue_t do forall i: cell_t do
    i + 1 < count[q] ->
      (next_of(expected[q][i]) = expected[q][i + 1] & queue_of(expected[q][i]) = q)
  end end;

invariant "back pointers name the predecessor from the third cell on"
  forall q: queue_t do forall i: cell_t do
    (i >= 2 & i + 1 < count[q]) -> back_of(expected[q][i]) = expected[q][i - 1]
  end end;

invariant "deferral places of head and next cell are exact"
  forall q: queue_t do
    (count[q] >= 1 ->
       (head_deferred[q] = (entry.valid & entry.cell = head[q] & entry.state = WAITING))) &
    ((count[q] >= 2 & !loading[q]) ->
       (next_deferred[q] = (entry.valid & entry.cell = next_cell[q] & entry.state = WAITING)))
  end;

invariant "the held copy follows the source entry"
  move.state = IDLE | move.dequeued | move.held_pending |
  (forall q: queue_t do forall i: cell_t do
    (i < count[q] & expected[q][i] = move.source) ->
      ((i + 1 < count[q] -> (move.held.next = expected[q][i + 1] & move.held.queue = q)) &
       ((i >= 2 & i + 1 < count[q]) -> move.held.back = expected[q][i - 1]))
  end end);

invariant "patches wait only on listed cells"
  forall c: cell_t do patch[c].kind != NO_PATCH -> listed(c) end;

liveness "the buffer can always empty"
  !entry.valid & move.state = IDLE & no_patch() &
  (forall b: bank_t do channel[b].length = 0 end) &
  (forall q: queue_t do count[q] = 0 end);
