Model checks of the queue manager
=================================

The queue manager's linked list is shared by the allocator, the banks, the
deferral buffer and, in b0, compaction. We check it with three small Murphi
models before its RTL is trusted. ``make model`` builds each with rumur,
compiles the verifier with ``cc -O2 -mcx16``, runs it on four threads and
fails on any error or on a run longer than five minutes. The models are
``model/queue_messages.m``, ``model/queue_pipeline.m`` and
``model/compaction.m``, the last run at two sizes, and the build goes to
``build/model``. The runs are outside CI.

All of them check the same four properties:

* Ownership: a cell slot is free or in exactly one queue (in b0 it can also
  be a move's target), and the queue manager's count matches.
* Data: a read returns the data written for the cell that was dequeued.
* Order: every dequeue takes the oldest cell of its queue, in enqueue order.
* Deadlock freedom: from every reachable state the buffer can empty (a
  rumur ``liveness`` property), so no request is stuck for good.

A reference queue of cell numbers is kept beside the design state for the
order and ownership checks. Data are a one-bit token per cell that flips at
each grant, so a read of the slot's previous cell or of a slot not yet
written is caught. Idle fields (an empty queue's head and tail, a link entry
after its last read, a free deferral entry, a free slot's data) are
undefined, and reading one is itself an error.

Message model
-------------

The message model treats the top's decisions (grant and link, dequeue,
drain, move start, relink) as atomic steps and every command to a bank as a
message. Commands reach a bank in decision order, which is what the top's
bank busy counters guarantee. Everything else is free to interleave. A
message that its receiver's state does not expect is an error, for example
a move write without its move, a read of a slot never written, or a direct
read of a deferral entry still filling.

.. list-table:: Message model
   :header-rows: 1

   * - agent
     - state
     - messages
   * - allocator
     - used bit per cell
     - grant (with link), slot free at dequeue or relink
   * - queue manager
     - head, tail, tail's predecessor and count per queue, link entries
       with next, queue number and back pointer
     - dequeue, relink
   * - bank
     - slot data, command channel of two
     - write, drain write, read, move read, move write
   * - deferral buffer
     - one entry (filling, waiting)
     - deferral write from the lane, drain, direct read with drain cancel
   * - compaction (b0)
     - one move (copying, copied)
     - move read, move write, relink or abandon

The size is two queues, three cells in two banks (two slots in bank 0, one
in bank 1), one deferral entry and one move at a time. It leaves out all
timing, the drain lane, the path of a move through the deferral buffer
(a move is copied straight into its target bank), egress response order and
packets. With four cells and channels of three the run did not finish in
five minutes, so it was cut to this size. Its move is the plan's, without
the next register and with the copy straight into the target bank. The
compaction model below checks the b0 rules on the full-rate queue manager.

Compaction model
----------------

The compaction model is a message model of b0 on the queue manager of the
full-rate a0. Each queue has its head, next, tail, tail's predecessor and
count registers, and the head and next registers carry their deferral
place. A dequeue that leaves two cells or more issues the read of the new
head's entry, which lands in the next register in a later step, and the
queue is not dequeued again before that. The allocator takes the lowest
free slot of the bank it grants into.

.. list-table:: Compaction model
   :header-rows: 1

   * - agent
     - state
     - messages
   * - queue manager
     - per-queue registers, link entries with next, queue number and back
       pointer, and a patch per entry
     - grant and link, dequeue, next register load, relink, patch write
   * - bank
     - slot data, command channel
     - write, drain write, read, move read, move write
   * - deferral buffer
     - one entry (move copy filling, move copy ready, waiting)
     - move beats from the lane, drain, direct read
   * - compaction
     - one move (local or through the deferral buffer, copying, copied),
       held copy of the source entry, dequeued flag
     - move start, relink, abandon

A move starts on any listed cell that is not in the deferral buffer, into
the lowest free slot of another bank, locally or through the deferral
buffer. This is more than the specification allows (it keeps moves off
heads and next cells and off busy slices), so the relink meets every
position of the source. The local move's read and write are sent together
at the start, and the write waits in its bank's channel for the read. The
relink is one step on the registers and the held copy of that step, and
its entry writes become patches that reach the entries in any later step.
Link reads see the patches. A move may also be abandoned in any step after
its copy, which covers the time-out, and a dequeue of a copied move's source
may fall in the same step as its time-out.

Three lags of the RTL are kept as steps of their own. The held copy takes an
enqueue's write of the source's entry in a later step, and the relink waits
until it has. After the start of a move through the deferral buffer, the
target bank's registered first free slot still names the target slot until
a later step, and placement reads that register. The move start marks the
bank as granted meanwhile, as a grant does, so placement skips it. Grants
themselves keep to the two-cycle rule that the pipeline model checks, and
their own lag is left out here to keep the run short.

Beyond the four properties, the model checks that the registers and the
link entries name the reference queue (every entry but the tail's holds its
next cell and queue, back pointers from the third cell to the one before
the tail, the tail's predecessor register), that the deferral places of the
head and next registers are exact, that the held copy equals the source
entry once its last write has reached it, and that a patch waits only on a
listed cell. Placement taking a slot that is already taken is an error.

The model runs at two sizes. The first has two queues, four cells in two
banks of two slots, one deferral entry and one move, so a move meets a
dequeue and an enqueue of its queue with both paths. A cell at the third
place of a queue with a successor takes five cells, so the deep run has one
queue, five cells in banks of three and two slots, and local moves only.
Both have a channel of one command a bank, so a bank gets its next command
once the previous one is done. With channels of two, the first size had passed
3.7 million states after 90 s with 280,000 still queued, and the second 17
million after five minutes. With the first free slot register lagging after
every grant as well, and a separate step for the move record to see a
dequeue of its source, the first size explored 7.9 million states and had
not proved its liveness property after five minutes, so both were cut as
described above. Both leave out all timing (the idle-slot rules, bookings and
wait counts), the drain lane, ingress deferrals, two decisions a cycle, the
link macros' ports, the choice of source and target, and packets.

Pipeline model
--------------

The pipeline model fires one rule per ``clk`` cycle. In each cycle the
traffic may ask for a dequeue of each queue and a grant into each queue,
with the grant's bank, beat count (one row or four) and path. The two
decisions of a kind are checked from registered state against each other
with the pairing rules of the specification, the grants stay off the banks
that the dequeues read and off the drain candidate's bank, and the drain is
taken whenever it fits. A grant takes the lowest free slot of its bank.

The model holds, for each queue, the count, the head and tail with the
head's beat count and deferral place, the next register with its valid bit,
the re-dequeue wait and the link read in flight (address registered, macro
read, macro output). The link entries sit in two macros with one read and
one write port each, and an entry holds the next cell and its beat count.
Beside them are the busy counter and last row count of both banks, the
partition's pending register, and the deferral entry with its ready and
release counters and a cell field that a lookup sees from the cycle after
the grant's next one.

.. list-table:: Pipeline timing, from the dequeue D or the grant G
   :header-rows: 1

   * - event
     - cycle
   * - link read of the new head's entry (three cells or more before D)
     - D+1, output in D+2
   * - next register loaded from the output, with the deferral lookup
     - end of D+2
   * - next dequeue of the same queue, taking the output (bypass)
     - D+2
   * - link write of the old tail's entry
     - G+1
   * - deferral entry's cell field seen by a lookup
     - G+2
   * - bank read row 0, bank 0 (P1) and bank 1 (P3)
     - D+2 and D+3
   * - ingress write row 0, bank 0 and bank 1 (own ports P1 and P3)
     - G+3 and G+4
   * - deferral write row 0 (outer port P0)
     - G+5, entry ready at G+9
   * - direct read, row 0
     - D+1, with D at G+5 or later
   * - deferral read (drain or direct read), row 0
     - D+1, entry free at D+5
   * - drain write row 0 into the bank
     - D+3+o(k)

A bank operation is checked as a whole cell in its first row's cycle, with
its row count. This is exact because rows move at one a cycle, and the
model flags any overlap of two operations in one bank, a read of a row that
was never written, and a command that finds the pending register taken.
A slot can be granted again while the write and the read of its previous
cell are still booked, so each slot keeps up to two of each.

The size is two queues, three cells and one deferral entry. Cells 0 and 1
are in bank 0 and cell 2 in bank 1, and the link entries of cells 0 and 2
are in macro 0 and cell 1's in macro 1. Only cells of bank 0 queued in q0
are short, and only cells of bank 1 are deferred, which are full. At this
size two tails share a macro and a queue reaches three cells, so a dequeue
meets the re-dequeue bypass and an enqueue in every cycle around it. The model leaves
out:

* two link reads in one cycle, which need three cells in each queue. The
  model checks one read a macro and cycle but never meets the pairing rule
  for two reads,
* the egress outputs, the write lanes and per-port response order,
* waits (every decision has wait 0), the write offsets of other ingress
  positions, the stale first-free slot and the placement preferences,
* the request queues (the traffic asks for any queue in any cycle) and the
  exclusion of the bank of a port's oldest request, which the model narrows
  to the banks that this cycle's dequeues read,
* wake delays (a deferred cell is drained once it is ready and its bank
  fits), admission and the end of packet field.

Four cells with a free beat count for every cell had explored 4 million
states at five minutes with 800,000 still queued. Three cells with the far
port's write offset of 7 had passed 2.4 million. With the own ports'
offsets and short cells in both queues the run took 269 s to 294 s for
583,064 states, too close to the limit, so short cells were kept to q0.

Findings and decisions
----------------------

Writing and running the models forced the decisions below. Each is a rule
that the RTL must follow.

1. The enqueue of a cycle sees the count after that cycle's dequeue. When
   that count is zero (an empty queue, or a one-cell queue being dequeued),
   the enqueue loads head and tail itself and writes no link entry. This is
   the bypass.
2. Whether a dequeue's link read is loaded into the head register is decided
   in the dequeue's own cycle: only when the queue held two or more cells
   before the dequeue. Deciding it when the data return, from the count at
   that time, loads a stale entry over the bypassed head (fault P4 below).
3. A direct read from the deferral buffer is taken only when the entry is
   ready, as for a drain. Until then the request waits and counts as
   contention. Without this the read of a head deferred a cycle or two
   earlier overtakes the deferral write (faults P3 and M3).
4. A dequeue of a cell that compaction is moving does not free its slot.
   The relink then finds the move abandoned and frees both the source and
   the target slot. If the dequeue freed the slot, the slot could be granted
   again to the same queue before the relink, the list check would pass,
   and the new cell would be relinked to the old cell's copy (fault M2).
5. The back pointer of cell x, its predecessor, is written into x's entry by
   the enqueue that links x's successor. The tail's predecessor is kept in a
   per-queue register. The relink takes the predecessor from that register
   when the source is the tail and from the entry otherwise, checks the
   predecessor entry's queue number and next cell, repoints it (or the
   head), copies the source entry into the target's, and repoints the
   successor's back pointer (or the register).
6. An empty response does not start the re-dequeue wait.
7. A re-dequeue wait of two cycles is enough for the timing above (the run
   with a wait of two found no error). The specification keeps three, which
   leaves a cycle for a register behind the link macro's output.

The compaction model forced these decisions for b0 on the full-rate queue
manager.

8. The relink works from a held copy of the source's entry, read at the move
   start and written again by every enqueue that writes that entry. A tail
   that gets a successor during its move is otherwise relinked as a tail,
   and the cell behind it is lost (fault C1).
9. The relink waits while its queue's next register is loading, in the two
   cycles after a dequeue that reads a link entry. The read in flight
   carries the old next cell and would overwrite the repointed register
   (fault C2).
10. When the source is the next cell, the relink repoints the next register
    and the head's entry, and also the back pointer of the source's
    successor, although the next cell's own back pointer is never used.
    A later move of that successor otherwise takes a freed slot for its
    predecessor (fault C3).
11. The relink's entry writes may wait for a free write port, in a patch
    buffer that every link read looks through. A dequeue drops the patch of
    its cell, so that a patch never lands on a slot taken again (fault C4).
12. A move through the deferral buffer gives the head or next register the
    deferral place of its entry when the source was the head or the next
    cell. Otherwise the dequeue reads a target slot that the drain has not
    written (fault C5).
13. The back pointer names the predecessor in every reachable state of both
    runs, so the relink need not read the predecessor's entry to check it,
    and the testbench checks it instead. This replaces the check of
    finding 5.

The pipeline model at two enqueues and two dequeues a cycle forced these.

14. A dequeue of a queue that held three cells or more is dequeued again
    two cycles later at the earliest, taking the next cell and its beat
    count from the macro output and the deferral place from that cycle's
    lookup. The run finds no error with this bypass, so the extra cycle of
    finding 7 is not kept. Testbench case: three cells queued for one port
    and requests for that queue in every cycle, with a fourth cell of the
    queue arriving so that its grant falls in the cycle after the first
    dequeue. The cells come back in order, one every other cycle.
15. The pairing check of two grants counts a link write for a grant whose
    queue holds a cell before the cycle, from the count and tail registers.
    A grant into a one-cell queue that is dequeued in the same cycle then
    writes no entry but still keeps the other grant off its tail's macro.
    Testbench case: two ports write cells into two one-cell queues whose
    tails are in one link macro (slot numbers equal in bits 1:0), in the
    same cycle. One grant waits a cycle and both queues drain in order.
16. A slot freed by a dequeue can be granted again while the write and the
    read of its old cell are still booked, so one slot can have two writes
    and two reads booked at once. The bank counters keep them in
    decision order and no per-slot state is needed. Testbench case: a
    one-beat cell is requested as soon as it is queued, and the next cell of
    another queue is granted into the same slot in the cycle after the
    dequeue. Both responses carry their own data.

The review of b0's compaction (findings F1 to F3 of :doc:`design_review`)
added three lags of the RTL to the compaction model and forced these.

17. The take of a move's target slot counts as a grant of the target bank
    for placement, also for a move through the deferral buffer. Otherwise a
    grant reads the stale first free slot and takes the target slot again
    (fault F1).
18. The relink waits until an enqueue's write of the source's entry has
    reached the held copy. In the RTL that is two cycles after the enqueue,
    one for the macro write register and one for the queue select that
    follows the held copy (fault F2).
19. A dequeue of the source in the step of the time-out counts for the
    abandon, which frees the source slot. Otherwise the slot stays taken
    with no queue and no move holding it (fault F3).

Seeded faults
-------------

Each model was run once with a fault put in by hand and then restored. The
traces are the shortest that rumur found, given here by cycle (pipeline) or
by step (messages). Cells are c0 to c2, queues q0 and q1. P1 to P4 were
found with the pipeline model at one decision of a kind a cycle, P5 and P6
with the present one.

.. list-table::
   :header-rows: 1

   * - fault
     - error reported
     - trace
   * - P1, bypass removed (the enqueue uses the count before the dequeue)
     - head register undefined with one cell queued
     - q1 holds c2 alone. Cycle 10: dequeue q1 and grant c1 to q1. The
       dequeue takes c2, the enqueue writes c2's entry, nothing loads the
       head, and c1 is lost.
   * - P2, re-dequeue wait of one cycle
     - dequeued cell is not the oldest of its queue
     - q1 holds c0, c1. Cycle 10: dequeue q1 (c0). Cycle 12: dequeue q1
       again, before the head is loaded at the end of cycle 12, and c0 is
       taken twice.
   * - P3, direct read without the ready check
     - deferral entry read before it was written
     - Cycle 0: grant c1 to q0 through the deferral buffer (rows written in
       cycles 5 to 8). Cycle 2: dequeue q0 takes c1 by a direct read, which
       reads row 0 in cycle 3.
   * - P4, head load decided from the count when the data return
     - link read of an entry never written
     - q0 holds c2 alone. Cycle 5: dequeue q0 and grant c1 to q0 (bypass,
       head is c1). Cycle 6: the link read of c2's entry is taken because q0
       is not empty, and would replace c1 by garbage.
   * - P5, re-dequeue one cycle after a dequeue that reads a link entry
     - next cell unknown at dequeue
     - Cycles 0 to 2: grant c0 and c1 (one beat each) and c2 to q0.
       Cycle 3: dequeue q0 (c0), which reads c1's entry in cycle 4.
       Cycle 4: dequeue q0 again, with the next register empty and c1's
       entry at the macro output only in cycle 5.
   * - P6, link read also when the queue held two cells
     - link read of an entry never written
     - Cycle 0: grant c0 to q0 (one beat). Cycle 1: grant c1 to q0 (one
       beat) and c2 to q1. Cycle 3: dequeue q0 (c0), which also reads c1's
       entry. Cycle 4: grant c0 to q0 again, which loads the next register,
       and the read of the tail's entry, never written, would load it again
       in cycle 5.
   * - M1, source slot freed at the copy
     - a listed cell is marked free
     - Grant c1 to q1 and write it. Start moving c1 to c2. The move read
       frees c1 while c1 is still listed in q1.
   * - M2, dequeue frees a moving cell, relink checks the list
     - move copied data of another cell
     - Grant c1 to q0 and write it. Start moving c1 to c2. Dequeue q0 takes
       c1 and frees it, and the copy reads c1. Grant c1 to q0 again. The relink finds c1 in
       q0 and moves the new cell onto the old cell's copy.
   * - M3, direct read of an entry still filling
     - read of an undefined value (the entry's data)
     - Grant c0 to q0 through the deferral buffer, then dequeue q0 before
       the lane has delivered the cell.

The faults of the compaction model were put in the same way, C3 in the deep
run and the others in the first. F1 to F3 were put into the model of the
present RTL. Cells are c0 to c4. Each trace is also a
testbench case, given in the last column at the ports, with compaction
enabled and thresholds that make the named bank the source.

.. list-table::
   :header-rows: 1
   :widths: 15 20 35 30

   * - fault
     - error reported
     - trace
     - testbench case
   * - C1, an enqueue does not write the held copy
     - held copy differs from the source entry
     - q1 holds c2 alone. Start moving c2 to c0 through the deferral buffer.
       Grant c1 to q1, which writes c2's entry but not the held copy, so the
       relink would take c2 for the tail and lose c1.
     - A one-cell queue whose cell sits alone in a bank of P1 is moved to
       another partition, and a second cell of that queue arrives during
       the copy. Both cells come back in order with their data.
   * - C2, relink while the next register is loading
     - relink reads the next register before its load
     - q1 holds c0, c2, c3. Dequeue q1 (c0), which reads c2's entry. Start
       moving c3 to c0 and copy it. The relink repoints the next register
       to c0, and the read in flight would load c3 over it.
     - A queue of three cells whose last cell is moved, with a dequeue
       request for that queue arriving so that the dequeue falls one or two
       cycles before the relink. The next two dequeues return the two cells.
   * - C3, a relink of the next cell leaves its successor's back pointer
     - back pointer of the third cell names a freed slot
     - q0 holds c3, c0, c1. Move c0 to c4 locally. Grant c2 to q0. The relink
       puts c4 after c3, but c1 still names c0 as its predecessor.
     - A queue of four cells whose second cell is moved, and then its third
       cell, inside one partition, with no dequeue between. The queue drains
       in order.
   * - C4, a dequeue leaves its cell's patch
     - a patch waits on a cell not listed
     - q0 holds c0, c2. Move c2 to c1 through the deferral buffer and relink,
       which leaves a patch of c0's next field. Dequeue q0 takes c0 with the
       patch still waiting, and c0 can be granted again.
     - A two-cell queue whose second cell is moved, its first cell dequeued
       right after the relink while other ports' cells are enqueued, and
       new cells of other queues then take the freed slots. Every queue
       drains in order.
   * - C5, the relink does not set the head's deferral place
     - head's deferral place differs from the entry
     - q1 holds c0 alone. Move c0 to c2 through the deferral buffer and
       relink. The head is c2 with no deferral place, and a dequeue would
       read slot c2 before the drain has written it.
     - A one-cell queue in P2 moved to another partition and dequeued right
       after the move, before the drain. The response is the cell, read from
       the deferral buffer.
   * - F1, a move through the deferral buffer does not mark its target bank
       as granted
     - grant takes a slot that is already taken
     - Grant c0 and c2 to q1. Move c2 to c1 through the deferral buffer. The
       register of bank 0 still names c1, and a grant of q0 into bank 0
       takes c1 again.
     - A move from P1 into P0, with a cell of another queue of port 0 sent
       at 0 to 11 cycles after the anchor, so that its grant falls around
       the move start. Every queue drains in order.
   * - F2, the relink does not wait for the held copy
     - relink finds no queue for the source
     - q1 holds c0 alone. Move c0 to c2 through the deferral buffer and copy
       it. Grant c1 to q1, which writes c0's entry, and relink before the
       held copy has it. c0 is no longer the tail and its held copy names
       no queue.
     - A one-cell queue moved from P1 to P0, with a second cell of the queue
       arriving at 0 to 15 cycles after the anchor, so that its enqueue
       falls during the copy and just before the relink.
   * - F3, an abandon misses a dequeue of the source in its own step
     - a cell is neither free, listed nor held by the move
     - q1 holds c0 and c2. Move c0 to c3 through the deferral buffer and copy
       it. Dequeue q1 (c0) in the step of the time-out. The abandon frees
       c3 but not c0.
     - none: no testbench case reaches a time-out

Runs
----

.. list-table:: ``make model`` on four threads
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time
     - result
   * - queue_messages
     - 991,557
     - 3,316,706
     - 22 s
     - no error
   * - queue_pipeline
     - 335,688
     - 1,337,405
     - 89 s
     - no error
   * - compaction
     - 2,830,837
     - 11,194,420
     - 184 s
     - no error
   * - compaction_deep
     - 1,086,568
     - 3,688,375
     - 62 s
     - no error

Most of the pipeline model's time goes to proving the liveness property.
In the run with short cells in both queues the states were explored in
52 s and the liveness property took the rest. The figures of findings 1 to
7 and faults P1 to P4 come from the earlier pipeline model at one decision
of a kind a cycle (1,074,906 states, 156 s).
