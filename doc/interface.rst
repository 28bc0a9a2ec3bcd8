Sobral-PBUF interface
=====================

This document specifies what is seen at the ports and registers of
``pbuf_slice``, fully enough to build a testbench and a reference model from.
How the slice works inside is in :doc:`specification`.

Ports
-----

Port i (0 to 3) of each kind belongs to partition Pi. All ports but the
register port are synchronous to ``clk``. Every input is registered at the
pin and every output is driven from a register.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - use
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low, at least 24 ``clk`` cycles
   * - ``reg_clk``
     - in
     - 1
     -
     - register port clock, 200 MHz, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - register port reset, active low, at least 4 ``reg_clk`` cycles
   * - ``wr<i>_valid``, ``wr<i>_ready``
     - in, out
     - 1
     - clk
     - beat handshake, a beat moves when both are high
   * - ``wr<i>_data``
     - in
     - 128
     - clk
     - beat
   * - ``wr<i>_queue``
     - in
     - 6
     - clk
     - destination queue, constant over a packet
   * - ``wr<i>_eop``
     - in
     - 1
     - clk
     - last beat of a packet
   * - ``dq<i>_valid``, ``dq<i>_ready``
     - in, out
     - 1
     - clk
     - dequeue request handshake
   * - ``dq<i>_queue``
     - in
     - 6
     - clk
     - queue to dequeue one cell from
   * - ``rd<i>_valid``
     - out
     - 1
     - clk
     - a data beat is returned
   * - ``rd<i>_data``
     - out
     - 128
     - clk
     - beat, meaningful with ``rd<i>_valid``
   * - ``rd<i>_eop``
     - out
     - 1
     - clk
     - with ``rd<i>_valid``, the last beat of a packet
   * - ``rd<i>_empty``
     - out
     - 1
     - clk
     - the one response beat of a request that found no cell
   * - ``rd<i>_credit``
     - in
     - 1
     - clk
     - one beat credit returned by the traffic manager
   * - ``reg_req``, ``reg_ack``
     - in, out
     - 1
     - reg_clk
     - four-phase request and acknowledge
   * - ``reg_write``
     - in
     - 1
     - reg_clk
     - the access is a write
   * - ``reg_addr``
     - in
     - 12
     - reg_clk
     - word address
   * - ``reg_wdata``, ``reg_rdata``
     - in, out
     - 32
     - reg_clk
     - write and read data
   * - ``reg_error``
     - out
     - 1
     - reg_clk
     - with ``reg_ack``, the address is not mapped
   * - ``scan_en``
     - in
     - 1
     - clk
     - scan shift, held low in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 20
     - clk, reg_clk
     - scan chains, chain 19 on ``reg_clk``

A valid (``wr<i>_valid`` or ``dq<i>_valid``) may fall, and the fields that go
with it change, in any cycle without a transfer.

Write ports
-----------

A packet is a sequence of beats on one write port, ending with a beat that
has ``wr<i>_eop`` set. ``wr<i>_queue`` is sampled on the first beat of each
packet. Every four beats of a packet, and the remainder at its end, form a
cell. A port sends one packet at a time, so the cells of a packet reach their
queue in order and contiguous, and a second port's packet for the same queue
follows the first one whole. ``wr<i>_ready`` may fall in any cycle, inside
a cell too, and ``wr<i>_valid`` may have gaps.

A packet's first cell is admitted when its queue holds fewer cells than the
queue's threshold register and the queue number is below ``NUM_QUEUES``
(16). Otherwise the whole packet is dropped: its beats are accepted and
discarded, and the port's dropped-packet counter counts it once. Admission
is decided when the first cell is placed, so cells that leave the queue
meanwhile count. When the buffer is full, ``wr<i>_ready`` falls and nothing
is dropped.

Dequeue and read ports
----------------------

A dequeue request (``dq<j>_valid`` and ``dq<j>_ready`` high) asks for one cell
of queue ``dq<j>_queue``. It is answered on ``rd<j>`` with one of:

* the cell's beats, one to four, on ``rd<j>_valid`` in consecutive cycles,
  with ``rd<j>_eop`` on the last beat when the cell ends its packet;
* one beat with ``rd<j>_empty`` high and ``rd<j>_valid`` low, when the queue
  is empty, is not port j's (queue q belongs to port q mod 4), or is not a
  queue of this slice (``NUM_QUEUES`` or more).

Responses on a port come in the order of its requests. Beats of one cell are
never separated, and the beats of different cells may follow back to back.
Queues of a port are served in the order the traffic manager asks; the
slice never reorders requests of one port, whatever their queues or banks.

Credits
~~~~~~~

The egress unit counts beat credits for the traffic manager's receive
buffer. The count is 0 after a core reset. The traffic manager gives its
credits by pulsing ``rd<j>_credit``, one credit a cycle, after reset and
whenever it frees a beat's space. Outside reset, ``dq<j>_ready`` is high in
every cycle in which the count holds four credits or more and a request
token is free, and low in every other cycle. An accepted
request takes four credits at once, so a response never waits for credit.
When the response ends, the credits it did not use come back to the count:
4 minus the number of data beats, or 3 for an empty response. An empty beat
uses one credit, which the traffic manager returns like any beat's. The
count saturates at 255.

The egress unit has four request tokens. Each accepted request takes one,
and the top gives it back when it takes the request for scheduling, so
no more than four requests of a port are ever waiting inside the slice.

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

Dequeue latency is counted in ``clk`` edges from the edge that accepts the
request (edge 1) to the edge that puts the first beat on ``rd<j>``. Without
contention it is at most 11 for a cell in a bank and at most 8 for a cell
still in the deferral buffer, and an empty response takes at most 7. The
limit is 12.

A cell can be dequeued a few edges after its last beat is taken on
``wr<i>``. Let o(k) be 1 for the outer ports 0 and 3 and 0 for the inner
ports 1 and 2. In an idle slice with every bank awake, a dequeue on
``dq<j>`` accepted 3 + o(i) - o(j) edges or more after the edge that takes
the cell's last beat gets the cell, and one accepted earlier may get an empty
response. That is 2 to 4 edges, for example 4 for a cell written on ``wr0``
and dequeued on ``dq1``. The bound holds without contention. A wake, a full
buffer or a queue held by another port's packet makes the wait longer.

The slice is designed for four beats a cycle on the write ports and four on
the read ports, but it does not reach that rate. With every write port
sending back to back, the read side falls behind, the buffer fills within
4,000 to 62,000 cycles, and from then on ``wr<i>_ready`` holds the writers
to the read rate. The table gives that steady state for a traffic manager
that keeps a request up on every egress port for one of its queues with
cells complete for 20 cycles, holds it until it is taken, and returns each
credit as its beat arrives. Three ways of choosing the queue were run (the
one with the most such cells, the queues in turn, and the same queue again
while it has one), each with 120 random draws of every workload, so 360
draws a workload. Beats are counted from cycle 112,000 to cycle 192,000.
The table gives, over all of those runs, the range of the figure over those
80,000 cycles and of the figure over any 16,000 of them (stretches that
start every 2,000 cycles). These ranges are what the runs gave, not bounds.

The last column is a lowest figure for any 16,000 cycles. It was set from
the first 240 draws of each workload (80 with each way of choosing): the
lowest figure seen there, less at least 200 and rounded down to a multiple
of 50. The other 120 draws of each workload, which did not set it, stayed
above it by 239 to 296 beats, although one of them already fell one beat
below the lowest of the first 240. The margin is a choice and not a proven
bound: a rarer draw, or a traffic manager that meets the same description
but differs in its details, can come closer to it. Figures for other
traffic managers can be lower.

.. list-table:: Steady-state throughput, beats per 1,000 cycles on four
   ports, written or read, 360 draws a row
   :header-rows: 1

   * - packets
     - write port i sends to
     - over 80,000 cycles, range seen
     - over any 16,000 cycles, range seen
     - lowest figure, any 16,000 cycles
   * - five beats
     - the four queues of egress port i
     - 2,855 to 3,176
     - 2,790 to 3,204
     - 2,550
   * - five beats
     - queues 4i to 4i+3, one of each egress port
     - 3,052 to 3,187
     - 3,017 to 3,216
     - 2,800
   * - 4, 5, 6, 7, 8, 12, 16 and 95 beats in equal shares
     - queues 4i to 4i+3
     - 3,283 to 3,491
     - 3,083 to 3,530
     - 2,850
   * - the same mix
     - the four queues of egress port i
     - 3,250 to 3,313
     - 3,195 to 3,360
     - 2,950

With five-beat packets to each egress port's own queues the rate still
falls slowly at cycle 192,000: the last 40,000 cycles of the count gave on
average 15 beats per 1,000 cycles less than the first 40,000.

A full buffer can leave an egress port with no cell to ask for during most
of a window while other ports' queues hold the buffer, and a cell whose
last beat was taken can wait in its write lane for a free slot, so a
request for it may still get an empty response. From an empty buffer the
rates are higher for a while: 3,893 beats written and 3,694 read in the
testbench's window of 2,001 cycles from cycle 1,000 of the 4 to 95-beat mix.

A port's cells can be placed, and its requests taken, in consecutive
cycles, but the slice places at most two cells and takes at most two
requests a cycle over its four ports. After an empty response, or a cell
read from the deferral buffer behind a wake, ``rd<j>`` may stay idle for up
to five cycles before the next cell.

Compaction (b0)
~~~~~~~~~~~~~~~

In b0, when ``COMPACT_CONTROL`` enables it, the slice moves cells out of
sparse banks while no request waits, so that emptied banks can sleep. A
move changes nothing that the data ports see: responses keep their order
and data. A move can make one read
wait one cycle for its bank, so a latency of 11 can become 12, and the
limit of 12 holds.

The registers show the moves. ``STATUS[3]`` is set while a move is under
way, one cycle behind the move like the other status bits. A move between
partitions holds a deferral entry from its start, so ``STATUS[1]`` is set
from then on and stays set until the moved cell has been drained or read
from the entry, or the move is abandoned. A move inside a partition leaves
it alone. ``DEFERRED_CELLS`` counts only cells that placement sends
through the deferral buffer, never moves. A moved cell read from the
deferral buffer can leave ``rd<j>`` idle for up to five cycles before the
next cell, as a cell deferred behind a wake can. A move takes its
target slot at its start, so ``FREE_CELLS`` reads one less during the move.
When the move ends, its source slot is freed, or for an abandoned move its
target slot. A dequeue of the moving cell does not free the cell's slot, so
after such a dequeue ``FREE_CELLS`` reads two less than it would without
the move, until the abandon frees both slots. These slots are freed only in a cycle in which no accepted
dequeue request is waiting to be scheduled, so under traffic ``FREE_CELLS``
can read low for some time after the move has ended. ``BANK_AWAKE`` falls
for a bank that compaction has emptied once it goes to sleep.
``QUEUE_CELLS`` and the port counters do not count moves.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - enqueue and dequeue of one queue in the same cycle
     - the dequeue takes the head as it was before the enqueue; if the queue
       was empty it gets an empty response
   * - dequeue of a cell whose write is still under way
     - the read waits until the write's last row is in its bank; the data
       are the written cell
   * - dequeue of a cell that waits in the deferral buffer
     - read from the deferral buffer, its drain is cancelled, same data
   * - dequeue of a cell being drained
     - read from its bank after the drain
   * - same bank read and written
     - never at once; the later decision waits for the bank (contention)
   * - dequeue requests of several ports in one cycle
     - up to two are taken a cycle. Which two is free, and the others wait
       a cycle (contention). A port's requests can be taken in consecutive
       cycles. Responses of different ports have no order between them.
   * - dequeue of the same queue in the cycle after a dequeue that left two
       cells or more in it
     - the second waits a cycle (contention), so such a queue gives a cell
       every other cycle at most. Requests of the port for other queues can
       be taken in consecutive cycles
   * - two ingress ports with cells for one queue
     - the port whose first cell is placed first keeps the queue until its
       end-of-packet cell is placed, and the others wait. Which port goes
       first is free
   * - cells of several ingress ports in the same cycle
     - up to two cells of different ports and different queues are placed a
       cycle, in round robin. The others wait a cycle (contention). A port's
       cells can be placed in consecutive cycles.
   * - register write of the wake delay during a wake
     - the wake under way keeps its latched delay
   * - admission of a packet's first cell and a dequeue of the same queue
     - the order is free. A dequeue answered on ``rd<j>`` before the first
       cell is complete on ``wr<i>`` has left the count, and a later one may
       or may not have. Where those later dequeues decide whether the queue
       is below its threshold, the packet may be admitted or dropped
   * - register write of a threshold while a packet is admitted
     - the order is free: the admission uses the value before or after
   * - counter read while it counts
     - the order is free: the value before or after the count
   * - dequeue of a cell that compaction is moving (b0)
     - the response has the cell's data, in order, from its old or its new
       place
   * - register write to ``COMPACT_CONTROL``, ``COMPACT_SOURCE_MAX``,
       ``COMPACT_TARGET_MIN`` or ``COMPACT_INTERVAL`` during a move (b0)
     - the move under way finishes, and the value applies from the next move
       start. A move chosen in the two cycles before the write lands may
       still start under the old ``COMPACT_SOURCE_MAX`` or
       ``COMPACT_TARGET_MIN``, so the order of the write and that one move
       is free

Register port
-------------

An access is a four-phase handshake on ``reg_clk``. The host sets
``reg_addr``, ``reg_write`` and ``reg_wdata``, then raises ``reg_req`` and
holds all of them until ``reg_ack`` rises. ``reg_rdata`` and ``reg_error``
are valid while ``reg_ack`` is high. The host then lowers ``reg_req``, and
the slice lowers ``reg_ack``. A new access starts only after ``reg_ack`` has
fallen. An access takes about four ``clk`` and four ``reg_clk`` cycles each
way. A write to an unmapped or read-only address changes nothing and sets
``reg_error``, as does a read of an unmapped address.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - contents
   * - 0x000
     - ``ID``
     - R
     - 0x504200A0 (a0), 0x504200B0 (b0)
     - identity and revision
   * - 0x001
     - ``SPARE_COUNT``
     - RW
     - 2
     - [4:0] empty banks kept awake, 0 to 16 (any written value above 16,
       counting all 32 bits, reads back as 16)
   * - 0x002
     - ``WAKE_DELAY``
     - RW
     - 16
     - [7:0] cycles from wake to first access; 0 acts as 1
   * - 0x003
     - ``STATUS``
     - R
     - 0
     - [0] a bank is waking, [1] the deferral buffer holds a cell, [2] a bank
       state report disagreed with the allocator (sticky), [3] a move is
       under way (b0)
   * - 0x004
     - ``BANK_AWAKE``
     - R
     - 0
     - [15:0] one bit a bank, set while awake
   * - 0x005
     - ``FREE_CELLS``
     - R
     - 1024
     - [10:0] free cell slots
   * - 0x006
     - ``COMPACT_CONTROL``
     - RW
     - 0
     - [0] compaction enabled (b0)
   * - 0x007
     - ``COMPACT_SOURCE_MAX``
     - RW
     - 8
     - [6:0] a bank that holds 1 to this many cells may be emptied (b0)
   * - 0x008
     - ``COMPACT_TARGET_MIN``
     - RW
     - 16
     - [6:0] a bank takes moved cells only while it holds at least this many
       cells and more than the bank being emptied (b0)
   * - 0x009
     - ``COMPACT_INTERVAL``
     - RW
     - 64
     - [9:0] least number of cycles from one move start to the next (b0)
   * - 0x010 + 4p
     - ``CELLS_WRITTEN<p>``
     - R
     - 0
     - cells placed from ingress port p
   * - 0x011 + 4p
     - ``CELLS_READ<p>``
     - R
     - 0
     - cells returned on egress port p
   * - 0x012 + 4p
     - ``PACKETS_DROPPED<p>``
     - R
     - 0
     - packets dropped on ingress port p
   * - 0x013 + 4p
     - ``EMPTY_RESPONSES<p>``
     - R
     - 0
     - empty responses on egress port p
   * - 0x020
     - ``WAKES``
     - R
     - 0
     - bank wakes started
   * - 0x021
     - ``DEFERRED_CELLS``
     - R
     - 0
     - cells placed through the deferral buffer
   * - 0x022
     - ``CONTENTION``
     - R
     - 0
     - cycles in which a request waited for a taken resource
   * - 0x023
     - ``CELLS_MOVED``
     - R
     - 0
     - cells moved by compaction, counted at each relink (b0)
   * - 0x024
     - ``MOVES_ABANDONED``
     - R
     - 0
     - moves given up because the cell left its queue or the relink timed
       out (b0)
   * - 0x100 + q
     - ``THRESHOLD<q>``
     - RW
     - 1024
     - [10:0] admission threshold of queue q, q below ``NUM_QUEUES``
   * - 0x200 + q
     - ``QUEUE_CELLS<q>``
     - R
     - 0
     - [10:0] cells held by queue q

Bits outside a register's field read 0.
Counters are 32 bits, wrap at the top and are cleared only by a core reset.
Every other address is unmapped. The fields and registers marked b0 exist
only in b0. In a0 those addresses are unmapped and ``STATUS[3]`` reads 0.

Resets
------

No port accepts a transfer while the logic behind it is in reset. The
core reset reaches the port logic through a synchronizer and a pipeline,
three ``clk`` edges after ``rst_n`` falls. ``wr<i>_ready`` and
``dq<i>_ready`` are low in every cycle in which that logic is held in reset,
and a beat or request accepted in the cycles before is lost to the reset.
``rd<i>_valid`` and ``rd<i>_empty`` are low from the fourth cycle after
``rst_n`` falls until new responses come. ``reg_ack`` falls at the first
``reg_clk`` edge after ``reg_rst_n`` falls and stays low while it is low.

A core reset alone (``rst_n`` low, ``reg_rst_n`` high) empties every queue,
puts every bank to sleep, clears counters and credits, gives every egress
unit its four request tokens back and sets every register to its reset
value. The slice takes beats again within
8 ``clk`` cycles after ``rst_n`` rises, and the first access after reset may
come in the first cycle after that. A register access that is under way
waits: its acknowledge does not rise until the core has left reset, and a
write that had not been acknowledged is then applied to the reset registers.
An access that the core finished just before the reset may still be
acknowledged in the first four ``reg_clk`` cycles of the reset. It counts as
finished before the reset, so a write is cleared by it.
A new access may start in the first ``reg_clk`` cycle after ``rst_n`` rises
and is served after the core leaves reset. In b0 a core reset also ends a
move under way, whatever its step, and compaction is off until
``COMPACT_CONTROL`` is written again.

A register port reset alone (``reg_rst_n`` low, ``rst_n`` high) lowers
``reg_ack`` and abandons an access under way. A write under way may or may
not have been applied. Traffic on the data ports carries on unchanged, and
registers keep their values. In b0 compaction carries on too, and a write
to a compaction register that was under way may or may not be applied. The port takes a new access in the first
``reg_clk`` cycle after ``reg_rst_n`` rises. Its reset is released through a
two-flop synchronizer, so the port first samples ``reg_req`` at the third
rising ``reg_clk`` edge after ``reg_rst_n`` rises: an access raised in the
first ``reg_clk`` cycle after the release is acknowledged one ``reg_clk``
cycle later than the same access raised outside a reset.
