-- Linked-list protocol between allocator, queue manager, banks, deferral
-- buffer and compaction, one message or one top decision a rule firing

const
  QUEUES: 2;
  BANKS: 2;
  SLOTS: 2;
  CELLS: 3;
  DEPTH: 2;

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

  entry_state_t: enum { FILLING, WAITING };

  defer_entry_t: record
    valid: boolean;
    cell: cell_t;
    state: entry_state_t;
    data: boolean;
  end;

  link_entry_t: record
    next: cell_t;
    queue: queue_t;
    back: cell_t;
  end;

  move_state_t: enum { IDLE, COPYING, COPIED };

  move_t: record
    state: move_state_t;
    queue: queue_t;
    source: cell_t;
    target: cell_t;
    token: boolean;
    dequeued: boolean;
  end;

var
  -- allocator
  used: array [cell_t] of boolean;

  -- queue manager
  head: array [queue_t] of cell_t;
  tail: array [queue_t] of cell_t;
  before_tail: array [queue_t] of cell_t;
  count: array [queue_t] of count_t;
  link: array [cell_t] of link_entry_t;

  -- partitions
  channel: array [bank_t] of bank_channel_t;
  bank_data: array [cell_t] of boolean;

  -- deferral buffer with one entry
  entry: defer_entry_t;

  -- compaction, one move at a time
  move: move_t;

  -- reference queues and the token written for each cell, which a read
  -- command carries to the bank for the check
  expected: array [queue_t] of array [cell_t] of cell_t;
  expected_length: array [queue_t] of count_t;
  token: array [cell_t] of boolean;

function bank_of(c: cell_t): bank_t;
begin
  return c / SLOTS;
end;

procedure send(c: cell_t; k: command_kind_t; t: boolean);
var
  b: bank_t;
begin
  b := bank_of(c);
  assert channel[b].length < DEPTH "bank channel full";
  channel[b].command[channel[b].length].kind := k;
  channel[b].command[channel[b].length].cell := c;
  channel[b].command[channel[b].length].token := t;
  channel[b].length := channel[b].length + 1;
end;

function room(c: cell_t): boolean;
begin
  return channel[bank_of(c)].length < DEPTH;
end;

procedure receive(b: bank_t; var m: command_t);
begin
  m := channel[b].command[0];
  for i: 0..DEPTH-2 do
    if i < channel[b].length - 1 then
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

-- what the queue manager sees: the cell is reachable from the head
function listed(q: queue_t; c: cell_t): boolean;
var
  x: cell_t;
begin
  if count[q] = 0 then return false; end;
  x := head[q];
  for i: cell_t do
    if i < count[q] then
      if x = c then return true; end;
      if i < count[q] - 1 then x := link[x].next; end;
    end;
  end;
  return false;
end;

procedure free_cell(c: cell_t);
begin
  used[c] := false;
  undefine link[c];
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

startstate "reset"
begin
  undefine head;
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
  for c: cell_t do used[c] := false; end;
  for q: queue_t do
    count[q] := 0;
    expected_length[q] := 0;
  end;
  for b: bank_t do channel[b].length := 0; end;
end;

-- grant and link, in one top decision
ruleset q: queue_t; c: cell_t; deferred: boolean do
  rule "grant"
    !used[c] & (deferred ? !entry.valid : room(c))
  ==>
  begin
    used[c] := true;
    if isundefined(token[c]) then token[c] := true; else token[c] := !token[c]; end;

    if count[q] = 0 then
      head[q] := c;
    else
      link[tail[q]].next := c;
      link[tail[q]].queue := q;
      if count[q] >= 2 then link[tail[q]].back := before_tail[q]; end;
      before_tail[q] := tail[q];
    end;
    tail[q] := c;
    count[q] := count[q] + 1;

    assert expected_length[q] < CELLS "reference queue overflow";
    expected[q][expected_length[q]] := c;
    expected_length[q] := expected_length[q] + 1;

    if deferred then
      entry.valid := true;
      entry.cell := c;
      entry.state := FILLING;
      undefine entry.data;
    else
      send(c, WRITE, token[c]);
    end;
  end;
end;

-- cell beats taken off the lane into the deferral entry
rule "deferral write"
  entry.valid & entry.state = FILLING
==>
begin
  entry.data := token[entry.cell];
  entry.state := WAITING;
end;

rule "drain"
  entry.valid & entry.state = WAITING & room(entry.cell)
==>
begin
  send(entry.cell, DRAIN_WRITE, entry.data);
  undefine entry;
  entry.valid := false;
end;

-- dequeue decision at the queue manager
ruleset q: queue_t do
  rule "dequeue"
    count[q] > 0 & !(entry.valid & entry.cell = head[q] & entry.state = FILLING) &
    (room(head[q]) | (entry.valid & entry.cell = head[q]))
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

    if count[q] = 1 then
      undefine head[q];
      undefine tail[q];
    else
      head[q] := link[h].next;
      if count[q] = 2 then undefine before_tail[q]; end;
      if count[q] >= 3 then undefine link[head[q]].back; end;
    end;
    count[q] := count[q] - 1;

    if entry.valid & entry.cell = h then
      -- direct read, the drain is cancelled
      if entry.data != token[h] then
        error "direct read returns data of another cell";
      end;
      undefine entry;
      entry.valid := false;
    else
      send(h, READ, token[h]);
    end;

    -- The slot of a cell under move stays taken until the relink, which
    -- then abandons the move, so the copy cannot pick up a new cell.
    if move.state != IDLE & move.source = h then
      move.dequeued := true;
      undefine link[h];
    else
      free_cell(h);
    end;
    tidy();
  end;
end;

-- a bank carries out its oldest command
ruleset b: bank_t do
  rule "bank"
    channel[b].length > 0 &
    (channel[b].command[0].kind != MOVE_READ | room(move.target))
  ==>
  var
    m: command_t;
  begin
    receive(b, m);
    switch m.kind
    case WRITE, DRAIN_WRITE:
      bank_data[m.cell] := m.token;
    case MOVE_WRITE:
      if move.state != COPYING | move.target != m.cell then
        error "move write without its move";
      end;
      bank_data[m.cell] := m.token;
      move.state := COPIED;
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
      send(move.target, MOVE_WRITE, bank_data[m.cell]);
    end;
    tidy();
  end;
end;

-- b0 compaction: copy a listed cell into a free slot of another bank
ruleset q: queue_t; c: cell_t; t: cell_t do
  rule "move"
    move.state = IDLE & used[c] & !used[t] & bank_of(c) != bank_of(t) &
    position(q, c) < CELLS & !(entry.valid & entry.cell = c) & room(c)
  ==>
  begin
    used[t] := true;
    move.state := COPYING;
    move.queue := q;
    move.source := c;
    move.target := t;
    move.dequeued := false;
    undefine move.token;
    send(c, MOVE_READ, false);
  end;
end;

-- b0 relink, one queue manager operation on the registers and entries of now
rule "relink"
  move.state = COPIED
==>
var
  q: queue_t;
  c: cell_t;
  t: cell_t;
  n: cell_t;
  p: cell_t;
  i: count_t;
begin
  q := move.queue;
  c := move.source;
  t := move.target;

  if move.dequeued then
    if listed(q, c) then
      error "a dequeued cell is still listed";
    end;
    free_cell(c);
    free_cell(t);
    undefine bank_data[t];
  else
    if !listed(q, c) then
      error "a cell not dequeued has left its queue";
    end;
    if move.token != token[c] then
      error "move copied data of another cell";
    end;

    -- predecessor from the back pointer, or the tail's register
    if head[q] != c then
      if tail[q] = c then p := before_tail[q]; else p := link[c].back; end;
      if link[p].queue != q | link[p].next != c then
        error "back pointer does not name the predecessor";
      end;
      link[p].next := t;
    else
      head[q] := t;
    end;

    -- successor's back pointer, or the tail's register
    if tail[q] != c then
      n := link[c].next;
      if tail[q] = n then
        before_tail[q] := t;
      else
        link[n].back := t;
      end;
      link[t] := link[c];
    else
      tail[q] := t;
    end;

    token[t] := token[c];
    undefine token[c];
    free_cell(c);
    i := position(q, c);
    expected[q][i] := t;
  end;

  undefine move;
  move.state := IDLE;
  tidy();
end;

invariant "count matches the queue's cells"
  forall q: queue_t do count[q] = expected_length[q] end;

invariant "every cell is free, in one queue, or a move's target"
  forall c: cell_t do
    used[c] =
      ((exists q: queue_t do position(q, c) < CELLS end) |
       (move.state != IDLE & (move.target = c | (move.source = c & move.dequeued))))
  end;

invariant "no cell is listed twice"
  forall q: queue_t do forall r: queue_t do forall c: cell_t do
    (position(q, c) < CELLS & position(r, c) < CELLS) -> q = r
  end end end;

invariant "the queue manager's list is the reference queue"
  forall q: queue_t do forall i: cell_t do
    i < count[q] ->
      (i = 0 -> head[q] = expected[q][0]) &
      (i = count[q] - 1 -> tail[q] = expected[q][i]) &
      (i > 0 -> (link[expected[q][i - 1]].next = expected[q][i] &
                 link[expected[q][i - 1]].queue = q)) &
      ((i > 0 & i < count[q] - 1) -> link[expected[q][i]].back = expected[q][i - 1]) &
      ((i > 0 & i = count[q] - 1) -> before_tail[q] = expected[q][i - 1])
  end end;

liveness "the buffer can always empty"
  !entry.valid & move.state = IDLE &
  (forall b: bank_t do channel[b].length = 0 end) &
  (forall q: queue_t do count[q] = 0 end);
