-- Queue manager pipeline of the top, one rule firing per clk cycle

const
  QUEUES: 2;
  CELLS: 3;
  BANKS: 2;

  -- offsets from the decision cycle
  DEFER_OFFSET: 5;
  DEFER_READ_OFFSET: 1;
  OPERATION_CYCLES: 4;
  REDEQUEUE_WAIT: 3;

  BUSY_MAX: 11;

type
  queue_t: 0..QUEUES-1;
  queue_choice_t: 0..QUEUES;
  cell_t: 0..CELLS-1;
  count_t: 0..CELLS;
  bank_t: 0..BANKS-1;
  busy_t: 0..BUSY_MAX;
  path_t: enum { WRITE, DEFER };

  -- a bank operation booked for a cell, undefined when none
  operation_t: record
    delay: busy_t;
    token: boolean;
  end;

  entry_state_t: enum { WAITING, DRAINING, DIRECT };

  defer_entry_t: record
    valid: boolean;
    cell: cell_t;
    state: entry_state_t;
    ready: busy_t;
    release: busy_t;
    data: boolean;
    write: operation_t;
    read: operation_t;
  end;

  link_read_t: record
    valid: boolean;
    queue: queue_t;
    cell: cell_t;
    take: boolean;
  end;

  link_write_t: record
    valid: boolean;
    cell: cell_t;
    next: cell_t;
  end;

  head_update_t: record
    valid: boolean;
    queue: queue_t;
    next: cell_t;
  end;

var
  -- queue manager registers
  head: array [queue_t] of cell_t;
  tail: array [queue_t] of cell_t;
  count: array [queue_t] of count_t;
  dequeue_wait: array [queue_t] of 0..REDEQUEUE_WAIT;

  -- link list and its two ports
  link: array [cell_t] of cell_t;
  link_read: link_read_t;
  link_write: link_write_t;
  head_update: head_update_t;

  -- allocator and banks
  free: array [cell_t] of boolean;
  bank_busy: array [bank_t] of busy_t;
  bank_active: array [bank_t] of 0..OPERATION_CYCLES;
  bank_data: array [cell_t] of boolean;

  -- deferral buffer with one entry
  entry: defer_entry_t;
  defer_write_busy: busy_t;
  defer_read_busy: busy_t;

  -- booked bank rows, at most one write and one read a cell
  bank_write: array [cell_t] of operation_t;
  bank_read: array [cell_t] of operation_t;

  -- reference queues and the token last written for each cell
  expected: array [queue_t] of array [cell_t] of cell_t;
  expected_length: array [queue_t] of count_t;
  token: array [cell_t] of boolean;

function bank_of(c: cell_t): bank_t;
begin
  return c % BANKS;
end;

-- bank 0 sits in an inner partition, bank 1 in an outer one
function outer(b: bank_t): 0..1;
begin
  if b = 1 then return 1; else return 0; end;
end;

function read_offset(c: cell_t): busy_t;
begin
  return 2 + outer(bank_of(c));
end;

function drain_offset(c: cell_t): busy_t;
begin
  return 3 + outer(bank_of(c));
end;

-- Bank 0 is written from its own inner port, bank 1 from the far outer
-- port, the shortest and the longest ingress write offsets.
function write_offset(c: cell_t): busy_t;
begin
  if bank_of(c) = 0 then return 3; else return 7; end;
end;

function deferred(p: path_t): boolean;
begin
  return p = DEFER;
end;

function direct_read(q: queue_t): boolean;
begin
  return entry.valid & entry.cell = head[q] & entry.state = WAITING;
end;

function dequeue_fits(q: queue_t): boolean;
begin
  if dequeue_wait[q] != 0 then return false; end;
  if count[q] = 0 then return true; end;
  if direct_read(q) then
    return entry.ready = 0 & defer_read_busy <= DEFER_READ_OFFSET;
  end;
  return bank_busy[bank_of(head[q])] <= read_offset(head[q]);
end;

-- the bank that the dequeue of this cycle takes, BANKS for none
function dequeue_bank(d: queue_choice_t): 0..BANKS;
begin
  if d = QUEUES then return BANKS; end;
  if count[d] = 0 then return BANKS; end;
  if direct_read(d) then return BANKS; end;
  return bank_of(head[d]);
end;

function grant_fits(d: queue_choice_t; c: cell_t; p: path_t): boolean;
begin
  if !free[c] then return false; end;
  if !deferred(p) then
    return bank_busy[bank_of(c)] <= write_offset(c) & dequeue_bank(d) != bank_of(c);
  end;
  return !entry.valid & defer_write_busy <= DEFER_OFFSET;
end;

function drain_fits(d: queue_choice_t; g: queue_choice_t; c: cell_t; p: path_t): boolean;
begin
  if !entry.valid then return false; end;
  if entry.state != WAITING | entry.ready != 0 then return false; end;
  if d != QUEUES then
    if count[d] > 0 & head[d] = entry.cell then return false; end;
  end;
  if defer_read_busy > DEFER_READ_OFFSET then return false; end;
  if bank_busy[bank_of(entry.cell)] > drain_offset(entry.cell) then return false; end;
  if dequeue_bank(d) = bank_of(entry.cell) then return false; end;
  if g != QUEUES & !deferred(p) & bank_of(c) = bank_of(entry.cell) then
    return false;
  end;
  return true;
end;

-- Rows are written and read at one a cycle, so an operation that starts
-- after another on the same rows sees all of its rows.  Each operation
-- therefore acts on the whole cell in its first row's cycle.
procedure start_bank_operation(b: bank_t);
begin
  if bank_active[b] != 0 then
    error "two operations overlap in one bank";
  end;
  bank_active[b] := OPERATION_CYCLES;
end;

procedure book(var o: operation_t; t: boolean; delay: busy_t);
begin
  assert isundefined(o.delay) "second operation booked for one cell";
  o.delay := delay;
  o.token := t;
end;

function due(o: operation_t): boolean;
begin
  return !isundefined(o.delay) & o.delay = 0;
end;

procedure age(var o: operation_t);
begin
  if !isundefined(o.delay) then
    if o.delay > 0 then o.delay := o.delay - 1; end;
  end;
end;

-- reads first, because a write in the same cycle lands at its end
procedure sram_rows();
begin
  for c: cell_t do
    if due(bank_read[c]) then
      start_bank_operation(bank_of(c));
      if bank_data[c] != bank_read[c].token then
        error "bank read returns data of another cell";
      end;
      undefine bank_read[c];
    end;
  end;

  if entry.valid then
    if due(entry.read) then
      if isundefined(entry.data) then
        error "deferral entry read before it was written";
      end;
      if entry.state = DIRECT & entry.data != entry.read.token then
        error "direct read returns data of another cell";
      end;
      if entry.state = DRAINING then
        book(bank_write[entry.cell], entry.data, drain_offset(entry.cell) - DEFER_READ_OFFSET);
      end;
      undefine entry.read;
    end;
  end;

  for c: cell_t do
    if due(bank_write[c]) then
      start_bank_operation(bank_of(c));
      bank_data[c] := bank_write[c].token;
      undefine bank_write[c];
    end;
  end;

  if entry.valid then
    if due(entry.write) then
      entry.data := entry.write.token;
      undefine entry.write;
    end;
  end;
end;

procedure push_expected(q: queue_t; c: cell_t);
begin
  assert expected_length[q] < CELLS "reference queue overflow";
  expected[q][expected_length[q]] := c;
  expected_length[q] := expected_length[q] + 1;
end;

procedure pop_expected(q: queue_t; c: cell_t);
begin
  if expected_length[q] = 0 then
    error "dequeue of a queue that holds no cell";
  end;
  if expected[q][0] != c then
    error "dequeued cell is not the oldest of its queue";
  end;
  for i: cell_t do
    if i < expected_length[q] - 1 then
      expected[q][i] := expected[q][i + 1];
    end;
  end;
  undefine expected[q][expected_length[q] - 1];
  expected_length[q] := expected_length[q] - 1;
end;

function owners(c: cell_t): 0..CELLS + 1;
var
  n: 0..CELLS + 1;
begin
  n := 0;
  if free[c] then n := 1; end;
  for q: queue_t do
    for i: cell_t do
      if i < expected_length[q] then
        if expected[q][i] = c then n := n + 1; end;
      end;
    end;
  end;
  return n;
end;

procedure count_down(var x: busy_t);
begin
  if x > 0 then x := x - 1; end;
end;

procedure clock(d: queue_choice_t; g: queue_choice_t; c: cell_t; p: path_t; drain: boolean);
var
  read_now: link_read_t;
  write_now: link_write_t;
  update_now: head_update_t;
  head_written: array [queue_t] of boolean;
  dequeued: boolean;
  cell: cell_t;
  before: count_t;
begin
  read_now := link_read;
  write_now := link_write;
  update_now := head_update;
  undefine link_read;
  link_read.valid := false;
  undefine link_write;
  link_write.valid := false;
  undefine head_update;
  head_update.valid := false;
  for q: queue_t do head_written[q] := false; end;
  dequeued := false;

  -- SRAM rows of this cycle
  sram_rows();

  -- dequeue decision
  if d != QUEUES then
    before := count[d];
    if before > 0 then
      cell := head[d];
      pop_expected(d, cell);
      dequeued := true;
      if direct_read(d) then
        entry.state := DIRECT;
        entry.release := OPERATION_CYCLES + 1;
        defer_read_busy := DEFER_READ_OFFSET + OPERATION_CYCLES;
        book(entry.read, token[cell], DEFER_READ_OFFSET);
      else
        bank_busy[bank_of(cell)] := read_offset(cell) + OPERATION_CYCLES;
        book(bank_read[cell], token[cell], read_offset(cell));
      end;
      free[cell] := true;
      count[d] := before - 1;
      link_read.valid := true;
      link_read.queue := d;
      link_read.cell := cell;
      link_read.take := before >= 2;
      if before = 1 then undefine head[d]; undefine tail[d]; end;
      dequeue_wait[d] := REDEQUEUE_WAIT;
    end;
  end;

  -- ingress grant, linked at once
  if g != QUEUES then
    free[c] := false;
    token[c] := !token[c];
    push_expected(g, c);
    if !deferred(p) then
      bank_busy[bank_of(c)] := write_offset(c) + OPERATION_CYCLES;
      book(bank_write[c], token[c], write_offset(c));
    else
      undefine entry;
      entry.valid := true;
      entry.cell := c;
      entry.state := WAITING;
      entry.ready := DEFER_OFFSET + OPERATION_CYCLES;
      entry.release := 0;
      defer_write_busy := DEFER_OFFSET + OPERATION_CYCLES;
      book(entry.write, token[c], DEFER_OFFSET);
    end;

    -- The count seen here is the one after this cycle's dequeue, so an
    -- enqueue onto a one-cell queue that is being dequeued sets the head
    -- itself (the bypass) instead of leaving it to the link read.
    if count[g] = 0 then
      head[g] := c;
      tail[g] := c;
      head_written[g] := true;
    else
      link_write.valid := true;
      link_write.cell := tail[g];
      link_write.next := c;
      tail[g] := c;
    end;
    count[g] := count[g] + 1;
  end;

  -- drain of the deferral entry
  if drain then
    entry.state := DRAINING;
    entry.release := OPERATION_CYCLES + 1;
    defer_read_busy := DEFER_READ_OFFSET + OPERATION_CYCLES;
    bank_busy[bank_of(entry.cell)] := drain_offset(entry.cell) + OPERATION_CYCLES;
    book(entry.read, false, DEFER_READ_OFFSET);
  end;

  -- link read of the dequeue decided last cycle
  if read_now.valid then
    if read_now.take then
      if write_now.valid & write_now.cell = read_now.cell then
        error "link read meets the write of the same entry";
      end;
      if isundefined(link[read_now.cell]) then
        error "link read of an entry never written";
      end;
      head_update.valid := true;
      head_update.queue := read_now.queue;
      head_update.next := link[read_now.cell];
    end;
    undefine link[read_now.cell];
  end;

  -- link write of the enqueue decided last cycle
  if write_now.valid then
    link[write_now.cell] := write_now.next;
  end;

  -- head register from the link read two cycles after the dequeue
  if update_now.valid then
    if head_written[update_now.queue] then
      error "link read and enqueue write one head register";
    end;
    head[update_now.queue] := update_now.next;
  end;

  -- end of cycle
  for b: bank_t do
    count_down(bank_busy[b]);
    if bank_active[b] > 0 then bank_active[b] := bank_active[b] - 1; end;
  end;
  count_down(defer_read_busy);
  count_down(defer_write_busy);
  for q: queue_t do
    if dequeue_wait[q] > 0 & !(dequeued & d = q) then
      dequeue_wait[q] := dequeue_wait[q] - 1;
    end;
  end;
  for x: cell_t do
    age(bank_write[x]);
    age(bank_read[x]);
  end;

  -- A free cell with nothing booked keeps no data that can be read, so
  -- its data and token go back to their reset values.
  for x: cell_t do
    if free[x] & isundefined(bank_write[x].delay) & isundefined(bank_read[x].delay) then
      if !(entry.valid & entry.cell = x) then
        bank_data[x] := false;
        token[x] := false;
      end;
    end;
  end;
  if entry.valid then
    age(entry.write);
    age(entry.read);
    count_down(entry.ready);
    if entry.state != WAITING then
      count_down(entry.release);
      if entry.release = 0 then
        undefine entry;
        entry.valid := false;
      end;
    end;
  end;
end;

startstate "reset"
begin
  undefine head;
  undefine tail;
  undefine link;
  undefine link_read;
  link_read.valid := false;
  undefine link_write;
  link_write.valid := false;
  undefine head_update;
  head_update.valid := false;
  undefine entry;
  entry.valid := false;
  undefine bank_write;
  undefine bank_read;
  undefine expected;
  for q: queue_t do
    count[q] := 0;
    dequeue_wait[q] := 0;
    expected_length[q] := 0;
  end;
  for c: cell_t do
    free[c] := true;
    bank_data[c] := false;
    token[c] := false;
  end;
  for b: bank_t do
    bank_busy[b] := 0;
    bank_active[b] := 0;
  end;
  defer_write_busy := 0;
  defer_read_busy := 0;
end;

-- One rule firing is one cycle.  The dequeue and the grant are free
-- choices of the traffic, the drain is taken whenever it fits.
ruleset d: queue_choice_t; g: queue_choice_t; c: cell_t; p: path_t; drain: boolean do
  rule "cycle"
    (d = QUEUES | dequeue_fits(d)) &
    (g = QUEUES | grant_fits(d, c, p)) &
    (g != QUEUES | (c = 0 & p = WRITE)) &
    drain = drain_fits(d, g, c, p)
  ==>
  begin
    clock(d, g, c, p, drain);
  end;
end;

invariant "count matches the queue's cells"
  forall q: queue_t do count[q] = expected_length[q] end;

invariant "every cell is free or in exactly one queue"
  forall c: cell_t do owners(c) = 1 end;

invariant "tail register is the newest cell"
  forall q: queue_t do
    count[q] > 0 -> tail[q] = expected[q][expected_length[q] - 1]
  end;

invariant "head register is the oldest cell once the link read is in"
  forall q: queue_t do
    (count[q] > 0 & !(link_read.valid & link_read.queue = q) &
     !(head_update.valid & head_update.queue = q))
    -> head[q] = expected[q][0]
  end;

liveness "the buffer can always empty"
  !entry.valid &
  (forall c: cell_t do isundefined(bank_write[c].delay) & isundefined(bank_read[c].delay) end) &
  forall q: queue_t do count[q] = 0 end;
