Model checks of the queue manager
=================================

The queue manager's linked list is shared by the allocator, the banks, the
deferral buffer and, in b0, compaction. We check it with two small Murphi
models before its RTL is trusted. ``make model`` builds each with rumur,
compiles the verifier with ``cc -O2 -mcx16``, runs it on four threads and
fails on any error or on a run longer than five minutes. The models are
``model/queue_messages.m`` and ``model/queue_pipeline.m``, and the build
goes to ``build/model``. The runs are outside CI.

Both models check the same four properties:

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
five minutes, so it was cut to this size.

Pipeline model
--------------

The pipeline model fires one rule per ``clk`` cycle. In each cycle the
traffic may ask for one dequeue and one grant, and the drain is taken
whenever it fits, in the order of the specification: dequeue, ingress
write, drain. It holds the head, tail and count registers of each queue,
the link table with one read and one write port, the busy counters of both
banks and both deferral ports, and the deferral entry with its ready and
release counters. The timing follows the specification's offsets.

.. list-table:: Pipeline timing, from the decision cycle D
   :header-rows: 1

   * - event
     - cycle
   * - link read of the head's entry
     - D+1, data at D+2
   * - head register loaded from the link read
     - end of D+2
   * - link write of the old tail's entry (enqueue)
     - D+1
   * - next dequeue of the same queue allowed
     - D+4
   * - bank read, bank 0 (inner) and bank 1 (outer)
     - D+2 and D+3
   * - ingress write, bank 0 and bank 1
     - D+3 and D+7
   * - deferral write (outer ingress port)
     - D+5, entry ready at D+9
   * - deferral read (drain or direct read)
     - D+1, entry free at D+5
   * - drain write into the bank
     - D+3+o(k)

A bank operation is checked as a whole cell in its first row's cycle. This
is exact because rows move at one a cycle, and the model flags any overlap
of two operations in one bank.

The size is two queues, three cells (cells 0 and 2 in bank 0, cell 1 in
bank 1) and one deferral entry. It leaves out the egress outputs and
per-port response order, the write lanes, the placement preferences and
the exclusion of the bank of a port's oldest request, wake delays (a
deferred cell is drained as soon as it is ready and its bank fits), the
other ingress positions, the four-entry request queues (the traffic asks
for any queue in any cycle), admission, and the beat count and end of
packet fields of an entry. A first version with every write offset from 3
to 7, both deferral offsets and a drain that could wait for a wake ran past
five minutes, so it was cut to the offsets above.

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

Seeded faults
-------------

Each model was run once with a fault put in by hand and then restored. The
traces are the shortest that rumur found, given here by cycle (pipeline) or
by step (messages). Cells are c0 to c2, queues q0 and q1.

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
     - 33 s
     - no error
   * - queue_pipeline
     - 1,074,906
     - 3,051,720
     - 156 s
     - no error

Most of the pipeline model's time goes to proving the liveness property.
Without it the same states take 27 s. The run with a re-dequeue wait of two
cycles (finding 7) explored 997,137 states in 27 s without the liveness
property.
