Sobral-PBUF specification
=========================

Sobral-PBUF is one slice of the switch's shared cell buffer. It takes
cells from four ingress ports, keeps them in sixteen 256x128 SRAM banks on
linked-list queues, and returns them to four egress ports when the traffic
manager asks for them. Banks that hold no cells are clock gated and
deselected, and woken one at a time. The slice is built from one bank-group
partition (``pbuf_bank_group``), hardened once and placed four times, and a
top level (``pbuf_slice``) that holds the allocator, the queue manager, the
deferral buffer, the register file and six 128x64 register-file macros.

What is seen at the ports and registers is specified in
:doc:`interface`. This document describes how the slice works inside, the
contract between the top and the partitions, and the floorplan and clocking.

Main sizes
----------

.. list-table::
   :header-rows: 1

   * - item
     - value
     - derivation
   * - beat
     - 128 bits
     - one SRAM row
   * - cell
     - 4 beats, 64 bytes
     - four consecutive rows of one bank
   * - banks
     - 16, 4 per partition
     - 256 rows each, so 64 cells a bank
   * - cells
     - 1,024
     - 16 banks x 64 slots, cell identifier {bank[3:0], slot[5:0]}
   * - queues
     - ``NUM_QUEUES`` = 16 (16 to 40 in steps of 4)
     - queue q belongs to egress port q mod 4, see `Queue count`_
   * - link list
     - 1,024 entries of 32 bits
     - four 128x64 macros, two entries a row under the write mask
   * - deferral buffer
     - 128 beats, 32 cells
     - two 128x64 macros side by side, one beat a row
   * - assembly buffer
     - 24 beats, 12 cells per ingress port
     - a ring of beat rows, see `Ingress loop`_
   * - cell request queue
     - 12 per ingress port, at the top
     - one for each cell of the assembly buffer
   * - dequeue request queue
     - 4 per egress port, at the top
     - matched by 4 request tokens in the egress unit
   * - SRAMs
     - 22
     - 16 banks, 4 link, 2 deferral

The throughput goal is four beats written and four read per cycle for every
packet length of four beats (64 bytes) or more. The slice falls short of it,
by the figures in :doc:`interface` (Latency and throughput). Five beats is the hardest length,
because its second cell holds one beat: four ports at full rate bring 1.6
cells a cycle to the allocator and to the queue manager, and every write
lane and egress output is busy in every cycle. The top therefore takes two
write grants and two dequeues a cycle, and a short cell holds its lane, bank
and egress output only for its beats (see `Full rate with five-beat
packets`_). A port can be granted and dequeued in consecutive cycles, but
two grants and two dequeues a cycle serve all four ports, so shorter packets
may be carried at less than full rate.

The testbench must measure at least 4,000 beats written and 4,000 read per
1,000 cycles, in steady state and with credits to spare, in two runs. The
sustained workload sends packets of 4, 5, 6, 7, 8, 12, 16 and 95 beats (a
1,518-byte frame) in equal shares on all four write ports, and the worst
case sends back-to-back five-beat packets on all four. In both, the traffic
manager keeps each egress port's requests coming for queues that hold cells.

Queue count
~~~~~~~~~~~

The queue count is the parameter that moves the top's size most. At commit
3160340, synthesis of the a0 top at SS gave 49,233 cells at 16 queues,
52,718 at 20 and 55,958 at 24, so every four queues add about 3,400 cells.
With the partition at 15,352 cells, the slice (four partitions and the top)
came to 110,641 cells at 16 queues. The second candidates, late wakes and
fallback of commit ade5125 bring the top to 57,266 cells and the slice to
118,674.

The plan puts the slice at 98,000 cells (4 x 21,000 for the partitions and
14,000 for the top). Every step of four queues moves the total further from
that figure, so ``NUM_QUEUES`` stays at 16, the smallest accepted value and
the nearest. The top is far above its estimate because the plan's figure
left out most of the per-bank state that the scheduling rules need (64-bit
free bitmaps with a first-free search for each of the 16 banks, binding and
busy counters), the deferral buffer's lookup by cell identifier, the
request queues, and a second candidate for every port. The partition is
below its estimate because its lanes and banks need registers and
multiplexers but little control. The sign-off's size check allows the top
1.5 times the plan's 35,000 cells, buffers and ties aside. The a0 top of
commit 1f4d09b counts 59,026 there, so it misses that bar (listed in
``signoff/pending``).

For b0, the partition RTL of commit 50d2bf0, which has 8 registers more than
a0, synthesizes to 15,185 cells. The b0 top of commit 4964559 synthesizes to
68,601 cells, 11,357 more than the a0 top of the same commit (57,244), so
nearly all of b0's growth is at the top (see `Size`_).
Function is neither padded nor cut to move any of these figures.

Partitions and positions
------------------------

From west to east the slice holds P0 (``u_group0``), P1, the top region, P2
and P3. P0 and P3 are the outer partitions, P1 and P2 the inner ones. P2
and P3 are mirrored about the vertical axis, so every partition has an
outer edge (toward the die's west or east edge) and an inner edge (toward
the top region) at the same place. We write ``o(k)`` = 1 for an outer
partition and 0 for an inner one, and ``hops(k, j)`` = ``|k - j|`` for the
number of partition registers that a lane beat crosses between positions.
The top region adds no lane register.

Port i of each kind belongs to partition Pi. The partition is identical in
every position and carries no position strap. Commands from the top name
lanes by their direction and hop count, worked out at the top from the
table below.

Lanes
~~~~~

Every lane is 128 bits of data plus a valid bit. Read lanes also carry
``last``, ``eop``, ``empty`` and ``move`` (reserved for compaction).
Each partition registers each lane exactly once. The data part of every
lane register is clock gated by the incoming valid bit, and the valid
bit itself is clocked every cycle. A lane register that is not loaded
keeps stale data with its valid bit low, so every receiver looks at the
valid bit or at its own command timing.

.. list-table:: Partition lane ports
   :header-rows: 1

   * - port
     - lanes
     - meaning
   * - ``wo_in``
     - 1 write
     - from the outer neighbour, source one hop outward
   * - ``wi_out``
     - 2 write
     - to the inner neighbour: [own, ``wo_in`` passed]
   * - ``wi_in``
     - 3 write
     - from the inner side: source 1, 2 and 3 hops inward
   * - ``wo_out``
     - 3 write
     - to the outer neighbour: [own, ``wi_in[0]``, ``wi_in[1]``] passed
   * - ``ro_in``
     - 3 read
     - from the outer neighbour: for this partition, 1 and 2 hops inward
   * - ``ri_out``
     - 3 read
     - to the inner side: for 1, 2 and 3 hops inward
   * - ``ri_in``
     - 2 read
     - from the inner side: for this partition, for one hop outward
   * - ``ro_out``
     - 1 read
     - to the outer neighbour
   * - ``di_in``, ``do_out``
     - 1 drain
     - drain lane from the top, passed outward

The top connects P1.``ri_out[0..1]`` to P2.``ri_in[0..1]`` and back, and
P1.``wi_out[0..1]`` to P2.``wi_in[0..1]`` and back. P1.``wo_out`` feeds
P0.``wi_in``, P0.``wi_out[0]`` feeds P1.``wo_in``, and the same on the east
side. Every input at the die edge is tied low at the top, and so is the
free inner slot ``wi_in[2]`` of the inner partitions. Their ``ri_out[2]``
is an unused output and is left unconnected.

Direct reads from the deferral buffer need no command and no partition
port of their own. The top drives the deferral macro output, with the
``last`` and ``eop`` tags taken from the head's beat count and end of
packet, onto the read lane toward port j, in front of the inner partition
on that side: P1.``ri_in[0]`` for port 1, P1.``ri_in[1]`` for port 0,
P2.``ri_in[0]`` for port 2 and P2.``ri_in[1]`` for port 3. In a cycle with
a direct-read beat for port j, the top selects it in place of the beat that
the other inner partition passes on that lane. The lane carries only beats
for port j, which port j's egress counter books, so the two never meet and
a direct read needs no pairing rule beyond the deferral read port. The
inner partition registers the beat into its egress output register, or for
an outer port onto ``ro_out``, which gives ``D + 3 + o(j) + r`` at
``rd<j>``. The drain lane carries drain beats only.

A bank in partition k writes from one of six sources, chosen by the
command: ``OWN`` (k = i), ``OUTER`` (i is k's outer neighbour), ``INNER1``
to ``INNER3`` (i is 1 to 3 hops inward), and ``DRAIN``. A bank reads onto
one of five destinations: ``OWN`` (the partition's own egress output
register), ``OUTER`` (``ro_out[0]``), and ``INNER1`` to ``INNER3``
(``ri_out[h-1]``).

Control buses
~~~~~~~~~~~~~

Each partition sends an up bus to the top and receives a down bus. The
inner partition registers the outer one's buses once on the way, as it does
the lanes. The top registers every up bus on entry and drives every down
bus from a register.

.. list-table:: Up bus (partition to top)
   :header-rows: 1

   * - field
     - bits
     - meaning
   * - ``cell_valid``
     - 1
     - one pulse for each completed cell, in cell order
   * - ``cell_queue``, ``cell_beats_m1``, ``cell_eop``, ``cell_sop``
     - 6, 2, 1, 1
     - the cell's queue, beat count less one, end and start of packet
   * - ``dq_valid``, ``dq_queue``
     - 1, 6
     - one pulse for each accepted dequeue request
   * - ``bank_state``
     - 4 x 2
     - asleep, waking or awake, per bank
   * - ``spare``
     - 8
     - reserved for compaction, driven low

.. list-table:: Down bus (top to partition)
   :header-rows: 1

   * - field
     - meaning
   * - ``grant_valid``, ``grant_drop``
     - send (or discard) the ingress unit's next cell, in cell order
   * - ``dq_token``
     - give one dequeue request token back to the egress unit
   * - ``grant_wait``
     - the send starts this many cycles after the grant arrives, 0 to 7. A
       drop carries its lane wait here, which the partition ignores
   * - ``wr_valid``, ``wr_bank``, ``wr_slot``, ``wr_src``, ``wr_beats_m1``, ``wr_wait``
     - ingress write of a cell of ``wr_beats_m1`` + 1 beats into a bank of
       this partition, ``wr_wait`` from 1 to 11
   * - ``dr_valid``, ``dr_bank``, ``dr_slot``
     - drain write from the drain lane, wait 1
   * - ``rd_op``, ``rd_bank``, ``rd_slot``, ``rd_dst``, ``rd_beats_m1``, ``rd_eop``, ``rd_wait``
     - read (``READ``), empty response (``EMPTY``, own egress) or move
       (``MOVE``, reserved); a read presents row 0 ``rd_wait`` cycles
       after it arrives
   * - ``wake_valid``, ``wake_bank``, ``wake_delay``
     - start waking a bank, with the delay latched
   * - ``sleep_valid``, ``sleep_bank``
     - put a bank to sleep
   * - ``spare``
     - 1 bit reserved for compaction, driven low

Cycle contract
~~~~~~~~~~~~~~

All bank and lane use is decided at the top, in a decision cycle D, and
every delay from there is fixed, plus a wait w (0 to 7) that the decision
chooses and that travels in the command. A decision can so be taken a few
cycles before its lane or egress output is free, and a port whose decision
slips by a cycle still starts on time. Without contention every wait is 0. A down bus word decided in cycle D is in
the top's output register in cycle D+1 and in the command register of
partition k in cycle ``C = D + 2 + o(k)``. An SRAM input presented in cycle
X is taken at the end of X, and read data is in the bank's output in cycle
X+1.

.. list-table:: Offsets from the decision cycle D
   :header-rows: 1

   * - event
     - cycle
   * - ingress beat 0 in the own write-lane register of Pi
     - ``S = D + 3 + o(i) + w``, ``w = grant_wait``, beats follow back to back
   * - beat r in the write-lane register of Pk
     - ``S + hops(i, k) + r``
   * - beat r of port i at the top's deferral write port
     - ``S + o(i) + r``
   * - ingress write row r into a bank of Pk
     - ``A + r``, ``A = S + hops(i, k)``, so ``wr_wait = A - C``, from 1 to 11
   * - read row r of a bank of Pk
     - ``R + r``, ``R = C + rd_wait = D + 2 + o(k) + w``
   * - read beat r at ``rd<j>``
     - ``R + 2 + hops(k, j) + r``
   * - deferral buffer read row r (drain or direct read)
     - ``D + 1 + r``
   * - drain row r written into a bank of Pk
     - ``D + 3 + o(k) + r``, so the drain wait is 1
   * - direct read beat r at ``rd<j>``
     - ``D + 3 + o(j) + r``
   * - empty beat at ``rd<j>``
     - ``D + 3 + o(j)``
   * - wake of a bank of Pk, first row allowed
     - ``C + wake_delay + 2``

With a dequeue request accepted at ``dq<j>`` in cycle a, it reaches the
top's input register in cycle ``a + 1 + o(j)``, which is the earliest D. The
first beat of a bank read is then on ``rd<j>`` in cycle
``a + 5 + o(j) + o(k) + hops(k, j)``, so the dequeue latency counted in edges
as in :doc:`interface` is ``6 + o(j) + o(k) + hops(k, j)``. The worst case
is P0 and a bank of P3: 11 cycles against the limit of 12. The best is 6
(an inner port and its own bank). A direct read from the deferral buffer
takes ``6 + 2 o(j)`` edges, one more than the offsets give, because the
deferral entry is checked in the cycle before the decision (see `Dequeue
scheduling`_).

A partition's bank holds one pending command (a write or a read with its
wait counter) and one active operation. A write or a read covers rows 0 to
``wr_beats_m1`` or ``rd_beats_m1`` of its slot and ends after that row, so
the rows beyond are neither read nor written (which also saves their
power), and the bank can start its next operation in the following cycle.
A drain always covers rows 0 to 3. A command whose wait at the partition is
2 or more waits in the pending register and becomes active in the cycle its
counter ends. A write or read with wait 1 and a drain become active at the
end of the command cycle C, and a read with wait 0 presents row 0 in C. A
one-row read with wait 0 leaves no active operation.

The pending register is free from the cycle in which its operation presents
row 0. The top therefore sends a bank a new command only when the bank's
last booked operation presents row 0 at C or earlier (the pending register
rule). With n the row count of that operation, this is a bank counter of at
most ``2 + o(k) + n`` at the decision, for example ``6 + o(k)`` after a
four-row use and ``3 + o(k)`` after a one-row use. The top never lets two
operations of one bank overlap. The partition flags an overlap, an operation
that begins before the active one's last row, or a command that finds its
pending register taken as an assertion failure in simulation.

Scheduling
----------

The top schedules against busy counters instead of full calendars. Every
resource keeps the number of cycles, counted from the current cycle in the
frame of the decision cycle, until it is free again. A decision with fixed
offset L and wait w into a resource is taken only when the resource's
counter is at most ``L + w``, and it sets the counter to ``L + w + n``,
where n is the number of cycles that it uses the resource. The table gives
L without the wait. Bank and egress counters are 5 bits. So each resource
is used in decision order, and a decision that does not fit waits a cycle
(this is counted as contention).

.. list-table:: Busy counters at the top
   :header-rows: 1

   * - resource
     - count
     - offset L of a use decided in D
     - use n
   * - bank b in Pk
     - 16
     - ingress write ``3 + o(i) + hops(i, k)``, read ``2 + o(k)``, drain
       ``3 + o(k)``
     - the cell's beats for a write or read, 4 for a drain
   * - egress output of port j
     - 4
     - bank read ``4 + o(k) + hops(k, j)``, direct read and empty ``3 + o(j)``
     - the cell's beats, 1 for an empty beat
   * - write lane of port i
     - 4
     - ``3 + o(i)``
     - the cell's beats
   * - deferral write port
     - 1
     - ``3 + 2 o(i)``
     - 4
   * - deferral read port
     - 1
     - ``1``, shared by drains and direct reads
     - 4
   * - drain lane
     - 1
     - ``1``
     - 4

A cell holds its write lane, its bank, its read lane and its egress output
for its beats only. The one-beat second cell of a five-beat packet costs
one cycle of each, and the next cell can follow it at once. The deferral
ports and the drain keep four rows for every cell, because they serve only
cells placed behind a wake, and the deferral buffer keeps no beat count.
Beside each bank counter the top keeps the row count of the bank's last use
(2 bits) for the pending register rule.

Because a bank's operations happen in decision order, a read decided after
the write of the same cell always finds the cell written, and a write
decided after a dequeue of the slot's old cell cannot overtake its read.
The written bitmap of the plan is not needed for this and is not built.

Decisions of a cycle
~~~~~~~~~~~~~~~~~~~~

In each cycle the top takes up to five decisions: two dequeues, two ingress
write grants and one drain. They rank in that order (first dequeue, second
dequeue, first grant, second grant, drain), and a later one never uses a
bank, write lane, egress output, link macro port, deferral port or down bus
slot that an earlier one took. The grants and the drain stay off every bank
that any port's oldest dequeue request could read, and the grants off the
drain candidate's bank, so the three kinds are decided side by side and
only the two decisions of one kind are checked against each other.

The first decision of a kind is taken as described in `Dequeue scheduling`_
and `Write placement`_. The second is the next port after the first, in the
same order (urgent ports first, then round robin from the port after the
last one taken), whose outcome fits and that pairs with the first. The
round robin pointer of each kind then moves to the last port it took.

Two dequeues pair when they are:

* for different egress ports, so they book different egress outputs and
  dequeue different queues (queue q belongs to port q mod 4, and a request
  for another port's queue gets an empty response),
* reads of banks in different partitions, because a down bus carries one
  read command. An empty response for port j takes the read command of
  down bus j, so it does not pair with a read of a bank of Pj,
* not both direct reads, because the deferral buffer has one read port,
* not both link reads in one link macro (see `Queue manager`_).

Two grants pair when they are:

* for different ingress ports and different queues, because admission,
  reservation and the count are checked from registered state for one cell
  of a queue a cycle,
* into different banks, and into banks of different partitions unless one of
  them is deferred, because a down bus carries one write command,
* not both deferred, because the deferral buffer has one write port,
* not both link writes in one link macro.

A dropped cell uses its ingress port, its queue and one cycle of its write
lane, and no bank, link macro or deferral port.

Decisions that meet
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - two decisions on
     - outcome
   * - one bank
     - never in one cycle. Across cycles the bank counter serializes them in
       decision order, and the later one waits or takes a wait.
   * - one write lane or egress output
     - never in one cycle, one decision a port. A later decision books the
       lane or output behind the earlier one's last beat, with a wait of up
       to 3 on a write lane and up to 6 on an egress output. It can come in
       the next cycle, from the port's second candidate.
   * - one link macro
     - two link writes or two link reads do not pair, and the later port
       waits a cycle unless another port pairs. A link write and a link read
       use the macro's two ports and pair.
   * - one queue
     - two grants do not pair, the later port waits a cycle. An enqueue and
       a dequeue of one queue go ahead together (see `Queue manager`_).
   * - one deferral port
     - one deferral and one direct read or drain a cycle. A drain waits while
       any port's oldest request may take the read port for a direct read.
   * - one down bus slot
     - one write, one read (or empty response) and one drain command a
       partition and cycle. A decision that needs a taken slot does not pair.

Dequeue scheduling
~~~~~~~~~~~~~~~~~~

Each egress port has a request queue of four entries at the top. In the
cycle before each decision, the oldest request of each port gets a read
candidate from registered state: the head's bank and the least wait that fits
both the port's egress output (so that the cell follows the last response
back to back) and the bank's counter. The bank must also meet the pending
register rule with the row count of its last use, whatever the wait,
because the read command reaches the partition at C in any case.

A bank read for port j is decided with ``L + w <= Lmax(j) + 3``, where L is
its egress offset ``4 + o(k) + hops(k, j)`` and ``Lmax(j)`` the largest such
offset of port j (8 for ports 0 and 3, 7 for ports 1 and 2). Every read of a
port thus has the same horizon, whatever its bank, and w is at most 6 (a
read of an inner port's own bank). A bound on w alone does not do. Take a
one-beat cell of port 2 in bank 8 (P2, L = 4), on ``rd2`` in cycle E, and
the port's next cell in bank 2 (P0, L = 7). With w at most 3 the first is
decided in E-7 at the earliest and the second, two cycles later, reaches
``rd2`` in E+2 at the earliest, so ``rd2`` idles in E+1. With the horizon the
first is decided as early as E-10 and the second in E-8 with a wait of 2.
The horizon is not made longer, because a bank booked further ahead stands
idle until the delayed start and the counters cannot lend that gap to
another decision.

In each cycle the top takes up to two ports whose outcome fits now, ports
whose egress output falls idle without a decision (wait 0) first, and
otherwise in round robin from the port after the last one taken:

* A request for another port's queue, for a queue number of
  ``NUM_QUEUES`` or more, or for an empty queue gets an empty response if
  the port's egress output is free at ``3 + o(j)``.
* A request whose head cell is in the deferral buffer and not being drained
  is read from there (a direct read) if the deferral read port and the
  egress output fit and the entry's cell identifier equals the head's. The
  cell's drain is cancelled. The entry's cell identifier is compared with
  the head's in the cycle before, for each port's oldest request, so a
  request that has just become the oldest waits one cycle before a direct
  read.
* Any other request reads the head cell's bank with the candidate's wait,
  when the candidate is still good (its bank was not touched by any decision
  in the cycle before), or with wait 0 when the bank, its pending register
  and the egress output fit now.
* Empty responses and direct reads always have wait 0. They come only for
  a request that finds no cell or for a cell placed behind a wake, not in
  steady state, so we accept the gap that can follow them. After a one-beat
  direct read for port 1 decided in D, ``rd1`` is free from D+4, and a read
  of a bank of P3 decided in D+2 reaches it in D+9, which leaves five idle
  cycles.
* A request for a queue whose next cell is not yet known waits. This is only
  the cycle after a dequeue that left two cells or more in the queue, so a
  queue can be dequeued every other cycle. A dequeue that emptied the queue
  starts no wait, and the next request gets an empty response at once.

Taking a request returns one token to the port's egress unit, frees the
cell's slot and updates the queue manager. A request that fits in no
cycle of the round robin waits, and it is counted as contention in every
cycle in which it is the oldest request of its port and is not taken.
Because each port's requests are taken in order and each booking of an
egress output starts after the previous one ends, responses on a port
never overtake each other.

The candidate stage also forms a candidate for each port's second request,
used when the oldest is taken in the same cycle. It takes the least wait
that fits the egress output as the oldest's booking leaves it and the bank
counter, under the same horizon and pending register rule. It is formed only
for another queue of the port that holds cells, whose head is not deferred
and lies in another bank than the oldest request's read. A port can so be
taken in consecutive cycles. A queue of three cells or more is still
dequeued at most every other cycle.

Write placement
~~~~~~~~~~~~~~~

Cell requests wait at the top in a queue of twelve per ingress port, the
number of cells that the assembly buffer holds. Placement takes two cycles.
In the cycle before the decision, each port's oldest request that is to be
placed gets a candidate bank and slot, chosen from registered state by the
rules below. A request whose queue is reserved by another port, or whose
packet is being dropped, gets no candidate, so it holds no bank from the
other ports. In the decision cycle the top takes up to two ports whose
candidate is still good: its bank was not touched by any decision in the
cycle before (writes, deferral, reads, drain) and is not wanted in this
cycle by a dequeue, the drain or a sleep, and the queue and lane checks below
hold now. Ports whose lane falls idle without a decision go first, and
otherwise the round robin starts from the port after the last one granted.
A port whose candidate fails waits a cycle.

A cell request counts as contention in each cycle in which it is its port's
oldest and is not taken, from the cycle after it first stood before the
candidate stage: from its second cycle as the oldest, or from its first when
it was the cell behind a cell granted in the cycle before. Its first cycle
otherwise only forms its candidate and is not counted, so a lone cell in an
idle slice leaves ``CONTENTION`` unchanged.

Beside the candidate of its oldest cell, each port gets one for the cell
behind it, used when the oldest is granted in the same cycle. Its send wait
follows the oldest cell's lane booking (one beat for a drop), it stays off
the oldest cell's bank, and it is otherwise chosen by the same rules from the
same registered state. A port can so be granted in consecutive cycles, one
cell a cycle against the 0.4 of five-beat packets.

The candidates of two ports are formed side by side and can name the same
bank, so the decision stage checks that a pair's banks differ (see
`Decisions of a cycle`_). A bank granted in either of the two cycles before
is skipped by every candidate, which now covers up to four banks. The rules
are:

* The write lane of the port must be free at ``3 + o(i) + w``, with the
  wait w at most 3, so a port can be granted before its lane frees. A grant
  takes the least wait that fits its lane and its bank, and books the lane
  for the cell's beats.
* The queue must not be reserved by another port. From a packet's first
  cell to its end-of-packet cell, its queue is reserved for its ingress port,
  so the cells of two packets never interleave in a queue.
* A first cell is admitted when the queue holds fewer cells than its
  threshold and the queue number is below ``NUM_QUEUES``. The count is
  the registered one, before any dequeue of the queue in the same cycle.
  Otherwise the packet is dropped whole: this cell and the following ones
  up to its end of packet are granted with the drop bit, and their beats
  are discarded. A dropped packet reserves no queue. A drop grant is taken
  only when the port's lane fits within the wait limit of 3, from the lane
  wait registered in the cycle before. It needs no bank candidate, books the
  lane for one beat at ``3 + o(i) + w``, and carries w in ``grant_wait``.
  The ingress unit discards the cell when the grant arrives, in cell order,
  and ignores the wait. Cells leave the assembly buffer in order, so at the
  ports this is the same as a discard in the booked cycle.
* A bank qualifies when it is awake, has a free slot, fits the write at
  ``A - D`` with the wait included (its busy counter one cycle earlier is at
  most ``A - D + 1``), meets the pending register rule with the row count of
  its last use, was not granted in the two cycles before (its first-free-slot
  register is then stale), is not held by another port's candidate, and is
  not the bank that any port's oldest dequeue request could read. It must be
  bound to the cell's egress port or be empty and unbound. When no bank of
  the three classes below fits, a bank that meets only the pending register
  rule may be taken, and the wait grows by up to four cycles until the bank
  is free.
* Among qualifying banks the top prefers a bank bound to the port that holds
  no head of that port's queues, then an empty bank, then a bound bank with
  heads, so cells pack into the fewest banks. Within each class the banks
  are taken in order from the first bank of the cell's home partition, which
  is Pe for egress port e (banks 4e to 4e + 3), wrapping round to bank 0.
  Each egress port's cells so fill the banks below its own read port first,
  and the cells of two egress ports that are granted or dequeued in one cycle
  mostly sit in different partitions, where they use different down bus
  slots. In the five-beat worst case with every bank awake, this order raised
  the written and read figures from 3,483 and 3,272 to 3,771 and 3,394 beats
  per 1,000 cycles against the order 0 to 15.
* If no bank qualifies and a bank bound to the port is waking, or a spare
  wake is under way with its bank unbound, the cell is granted into that
  bank through the deferral buffer, when the deferral write port fits at
  ``3 + 2 o(i)`` and an entry is free. The deferral binds a spare wake's
  bank to the port.
* If no awake bank with a free slot is bound to the port or empty and
  unbound, no bank is asleep or waking, and some awake bank has a free slot
  and fits, the cell goes to the first such bank whatever its binding. A
  bound bank that is only busy or excluded for the moment does not count as
  missing, so the cell waits for it and the ports' bindings stay apart. A
  cell whose lane fits and whose search has found no bank in three cycles
  in a row counts as finding no bank, though. It starts a wake on demand
  when a bank is asleep and none is waking. With no bank asleep or waking,
  it takes the first awake bank that fits, whatever its binding. A
  bank's binding is a mask of ports, so two ports can then read one bank,
  and the bank counter serializes those reads. Without this, one port's
  leftover cells spread over all sixteen banks could lock the other ports
  out of a half-empty buffer.
* Otherwise the cell waits, and the port counts contention.

A cell placed in an empty, unbound bank binds that bank to the cell's
egress port, and an awake bank loses its binding when its last cell leaves
(a waking bank keeps the binding it was woken with). A granted cell is
linked into its queue in the cycle of its grant. The grant sends the write
command, with the cell's beat count, or for a deferred cell books the
deferral write, in the same cycle. The bank table takes the two allocations
(in different banks) and up to two releases (a slot each) of a cycle.

Full rate with five-beat packets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Five beats is the hardest packet length. Its first cell holds four beats and
its second one, so each port at full rate brings 0.4 cells a cycle, 1.6
cells a cycle over the four ports, to the allocator and again to the queue
manager. The table gives the load at that rate, with the writes of every
ingress port spread evenly over the egress ports.

.. list-table::
   :header-rows: 1

   * - resource
     - load
     - capacity
     - use
   * - write grants of a port
     - 0.4 a cycle
     - one a cycle
     - 40%
   * - write grants
     - 1.6 a cycle
     - 2 a cycle
     - 80%
   * - write lane of a port
     - 1 beat a cycle
     - 1 beat a cycle
     - 100%
   * - dequeues of a port
     - 0.4 a cycle
     - one a cycle
     - 40%
   * - dequeues of one queue
     - 0.4 a cycle
     - one every other cycle
     - 80%
   * - dequeues
     - 1.6 a cycle
     - 2 a cycle
     - 80%
   * - egress output of a port
     - 1 beat a cycle
     - 1 beat a cycle
     - 100%
   * - queue manager
     - 1.6 enqueues and 1.6 dequeues a cycle
     - 2 and 2
     - 80%
   * - bank cycles
     - 8 a cycle (4 beats written, 4 read)
     - 16 awake banks, four an egress port
     - 50%
   * - writes into the banks of one egress port
     - 0.4 cells a cycle
     - two banks, one write a bank in four decision cycles
     - 80%
   * - link macro writes and reads
     - at most 1.6 each a cycle
     - 4 each (one a macro)
     - at most 40%
   * - request tokens of an egress port
     - 2.0 (inner) to 2.8 (outer) over the shortest loop of ``5 + 2 o(j)``
       cycles
     - 4
     - 50% to 70%
   * - assembly buffer of an ingress port
     - about 12 beats and up to 6 cells at the least delay on an outer port
     - 22 beats and 10 cells below the ready limits
     - 55% of the beats, 60% of the cells

A bank granted in D is skipped by the candidates formed in D+1 and D+2, so
its next grant is decided in D+4 at the earliest. The port's writes
therefore mostly take two banks in turn, and the cells of one queue
alternate between them. When these cells are read later, the port's reads
alternate between the same two banks, and each read books its bank from its
decision, up to ``Lmax(j) + 1 - hops(k, j)`` cycles (9 at most) before its
first row. The writes keep off banks that hold the port's heads, so in
steady state with a backlog each egress port has two banks being read and
two being written, and the bank row assumes all sixteen awake. Each port's
banks carry 2 bank cycles a cycle. The workload's figures are measured once
the wakes have brought the awake banks to the count that the traffic needs.

The token row is the loop from a request accepted at the port in cycle a to
the first handshake that can use its token again. The request is taken in
``a + 1 + o(j)`` at the earliest, its token reaches the command register of
Pj ``2 + o(j)`` cycles later, and because ``dq<j>_ready`` is registered the
token is used in the cycle after that. The 1.2 (outer) to 2.0 (inner)
tokens left over keep requests waiting at the top, so that a decision can
be taken ahead of the egress output. The link macros pair about three times
in four for unrelated cells, and the second decision can choose among three
ports.

Only the write lanes and the egress outputs run at 100%, and no scheduling
can avoid that. They are kept busy because every grant is decided up to
three cycles before its lane is free, and every read of port j up to
``Lmax(j) + 3`` cycles before its first beat, each with the wait in its
command. A grant so has a window of four decision cycles for its slot, and
a read has four for the port's farthest bank and up to seven for its
nearest, while a port needs a decision only every 2.5 cycles on average and
can take one in every cycle. A decision that slips by a cycle or two
inside its window still starts on time.

Deferral buffer and drain
~~~~~~~~~~~~~~~~~~~~~~~~~

The deferral buffer has 32 entries of four rows. An entry holds its cell
identifier, a ready counter that ends when its last row is written, and a
state (waiting, draining or direct read). A deferred cell has its bank slot
taken at grant, so its cell identifier is final. Every deferred cell is
written and read as four rows whatever its beat count, and a direct read
puts only the cell's beats on the egress output. The drain is also chosen
a cycle ahead: the oldest waiting, ready entry whose bank was awake and fit
a drain at ``3 + o(k)`` two cycles ahead becomes the candidate, and it is
drained when its bank fits exactly, the deferral read port and the drain lane
are free, and no port's oldest dequeue request could read its bank or take
the read port for a direct read. A drain frees its entry when its last row has been
read. A direct read does the same, and the cell's bank slot is freed at
once because the drain never happens. A direct read decided in D reads row r
in D+1+r, and row r of a cell granted in G with wait w is written in
G+3+2o(i)+w+r, so a direct read is taken only from ``D >= G + 3 + 2 o(i) + w``
on. A drain waits until
the entry's last row is written. Until then the dequeue waits and counts as
contention.

Wake and sleep
~~~~~~~~~~~~~~

A bank is asleep, waking or awake. After reset every bank is asleep and
unbound. Only one bank is ever waking. The top starts a wake of the first
sleeping bank (in bank order from the home partition of the waiting cell's
egress port for a wake on demand, from bank 0 for a spare) when none is waking, the last wake ended at least the wake
delay ago, and either

* the awake, empty, unbound banks (the spares) are fewer than the spare count,
  or
* a cell waits at the head of a port's request queue and finds no bank and
  no wake for its port. That wake is bound to the cell's port at once. A
  bank bound to the port that has a free slot but is busy for the moment
  counts as found for two searches, and a third failed search in a row
  starts a wake (see `Write placement`_).

A wake latches the wake delay register's value at its start, and a delay of
0 is taken as 1. The top counts the delay in its own 8-bit wake timer, and
the bank counts as awake for placement and drains only from cycle
``W + 1 + wake_delay``, where W is the wake decision. Every write and drain
offset then puts the first row at ``C + wake_delay + 2`` or later, for any
delay up to 255. The bank's busy counter plays no part in this, because at
5 bits it could not hold a delay of 27 or more on an outer partition, or
28 or more on an inner one. The same timer then counts the delay once more before the next
wake may start. The partition counts the same delay in its sleep control
and reports the state, and the top checks that report when the wake ends. A bank is put to sleep when it is empty, unbound,
not waking, its busy counter is zero, and the spares are more than the spare
count. At most one bank is put to sleep a cycle. A wake on demand needs a
cell that waits, so an idle slice still lets its banks sleep.

Sleep control holds the bank's chip select low and gates its clock while
it is asleep. The clock gate opens at the end of the wake delay, so the
clock load of the slice rises by one bank at a time. This is the bounded
current step that the power swing analysis in *Power Swing in Adaptive
Microarchitectures* (section on the step response of adaptive units)
argues for.

Ingress loop
~~~~~~~~~~~~

A cell is complete on its fourth beat or on an end-of-packet beat. The
ingress unit then sends its cell request in the next cycle, while the beat
is written into the assembly buffer. The request reaches the top's queue
after ``2 + o(i)`` cycles, the grant comes back to the partition
``2 + o(i)`` cycles after the decision, and beat 0 leaves one cycle later.
At full rate the write lane sends a beat in every cycle, so every beat
stays in the assembly buffer for the same time. From the end of a four-beat
cell to the send of its last beat this is at least 12 cycles on an outer
port and 10 on an inner one, and every cycle that the lane loses in a burst
adds one.

The assembly buffer is a ring of 24 beat rows, in which a cell takes only
as many rows as it has beats, and it holds at most 12 cells. Full cells
alone would fit in six slots of four rows, but five-beat packets complete
two cells every five cycles, so the 13 cycles of the least delay already
hold up to six cells of 2.5 beats on average. With the ring, about 12 beats
and 6 cells are held at that delay, against ready limits of 22 beats and 10
cells, which leaves room for about nine cycles lost on the lane.

``wr<i>_ready`` is registered, so a beat can still arrive in the cycle after
it falls, and one more sits in the input register. Either of the two can end
a cell, so both beats and cells keep two in reserve: ready stays high while
at most 22 beats and 10 cells are held, and rises again when at most 23
beats and 11 cells are held after it has been low.

A grant names a send up to seven cycles after it arrives (3 for the lane and
up to 4 more for a busy bank). A port's grants may come in consecutive
cycles, and each still finds the sends before it ending at most three cycles
after its own offset, so at most three sends wait for their start at the
ingress unit. Its send queue has three entries. A drop grant books the lane
for one beat like a send, but its cell is discarded when the grant arrives,
so it never waits in the send queue.

Queue manager
-------------

Each queue has a head, a tail and a count in registers, with the head's
beat count, end of packet and place in the deferral buffer beside it. Each
queue also has a next register, which holds the head's own link entry (the
next cell, its beat count less one and end of packet), the next cell's
place in the deferral buffer, and a valid bit. The link list holds one
32-bit entry per cell: the next cell (10 bits), the next cell's beat count
less one (2) and end of packet (1), the queue number (6), and a spare field
(10 bits, for compaction's back pointer).

Cell c's entry is in macro ``c[1:0] ^ c[9:8]``, row ``c[9:3]``, half
``c[2]``. The allocator takes the lowest free slot of a bank, so the cells of
one queue, which mostly follow each other in a few banks, take the four
macros in turn. The egress ports fill their home partitions in step, so
their heads and tails often sit at the same slot in different partitions,
and the partition bits crossed into the macro number put those into
different macros. With the entry in the macro of its partition
(``c[9:8]``) alone, cells packed into the few banks of one partition would
put most heads and tails into one macro, and two link writes or two link
reads a cycle would seldom pair.

The queue manager takes two enqueues and two dequeues a cycle, the two of a
kind for different queues. Every macro has one write and one read port, so
an enqueue's link write and a dequeue's link read never meet.

Enqueue
~~~~~~~

An enqueue of cell n into queue q sees the count after that cycle's dequeue
of q, if any:

* When that count is 0, it loads head and tail itself and writes no link
  entry (the bypass). This covers an enqueue and a dequeue of a one-cell
  queue in the same cycle, and an enqueue into a queue that a dequeue has
  just emptied.
* When it is 1, the one cell left is the head. The enqueue loads n, its beat
  count, end of packet and deferral place into the next register, and also
  writes the old tail's entry.
* When it is 2 or more, it writes the old tail's entry only.

The old tail's entry names n as its next cell. It is written also when the
next register takes n, so that the list stays whole for compaction.
In a cycle that also dequeues q, the enqueue's load of the head or of the
next register takes the place of the dequeue's own update of that register.

Dequeue
~~~~~~~

A dequeue of queue q in cycle D makes the next cell the head at once, from
the next register, or from the macro output in the bypass below. A dequeue
of a one-cell queue needs neither, and leaves the next register invalid.

When the queue held three cells or more before D, the new head has a
successor, and its own entry is read. The address is registered at the end
of D, the macro is read in D+1, and the entry is at the macro output in D+2,
where the deferral buffer looks up the next cell's place. The entry and its
place are loaded into the next register at the end of D+2, unless a dequeue
of q in D+2 takes them straight from the macro output (the bypass) to make
the next cell its head. That dequeue then reads the following entry in the
same way, with the address taken from the macro output.

When the queue held two cells or fewer, no link read is made. The new head
is then the tail, and an enqueue that follows loads the next register.

So the next cell of q is unknown only in D+1 after a dequeue in D that left
two cells or more. Such a queue is not dequeued in D+1 and can be dequeued
again in D+2, which is one cell every other cycle. An empty response starts
no such wait.

Whether a dequeue reads the link list is decided in the dequeue's own
cycle, from the count before it. Deciding it when the data return, from the
count at that time, is wrong, because an enqueue through the bypass or into
the one-cell queue may have changed the queue meanwhile.

.. list-table:: Queue manager pipeline
   :header-rows: 1

   * - cycle
     - dequeue of q in D (three cells or more before it)
     - enqueue of n into q in G
   * - D, G
     - head from the next register (or the macro output), count less one,
       link read address registered
     - count plus one, tail is n, head or next register loaded when the
       count after the dequeue is 0 or 1, link write address and data
       registered
   * - D+1, G+1
     - new head's entry read in its macro. q is not dequeued.
     - old tail's entry written in its macro, readable from G+2
   * - D+2, G+2
     - entry at the macro output, next cell's place looked up, next register
       loaded, or the entry taken by a dequeue of q (bypass)
     - a lookup can find n's deferral entry, whose cell field is written
       in G+1

The entry read in D+1 is the new head's, and it was written by the
enqueue of the head's successor. Because the queue held three cells before
D, that enqueue was granted in D-1 or earlier, so the entry is written by
the end of D, and the lookup in D+2 is at least three cycles after the
grant. A bypassed read in D+3 meets the same margins, because the dequeue
in D+2 also found three cells or more.

An enqueue meets a dequeue of q in D as follows. Let c be the count before
D.

.. list-table:: Enqueue meeting a dequeue of the same queue in D
   :header-rows: 1

   * - enqueue in
     - outcome
   * - D
     - It sees c - 1. At 0 it loads head and tail, at 1 (c = 2) it loads the
       next register and no link read is made, and at 2 or more it writes
       the tail's entry, which is never the new head's.
   * - D+1
     - q is not dequeued when c >= 3. The enqueue sees c - 1 and acts as in
       D. At 1 the next register is free, because c = 2 made no link read.
   * - D+2
     - When a dequeue of q in D+2 takes the bypass and leaves one cell
       (c = 3), the enqueue loads the next register, and that dequeue makes
       no link read. Otherwise as in D+1.

The next register is never loaded twice in a cycle. A link read returns only
into a queue of two cells or more, where an enqueue does not load the next
register, or into a dequeue in D+2, which uses the read itself.

When the drain of an entry is taken, the deferral place that names it is
cleared in the head and next registers as they stand after that cycle, so
also in the values that they load in it: the dequeue's move of the next
register into the head, an enqueue's load and a lookup result (a lookup
skips an entry whose drain is taken in the same cycle). Clearing only the
old contents fails when a dequeue of the queue is taken in the drain's
cycle. The head then loads the drained cell with its stale place, and once
the entry is freed and reused by another deferred cell, a later request
would read that cell's beats. The cell identifier check of a direct read
(see `Dequeue scheduling`_) guards the same case. The deferral buffer makes
up to two lookups a cycle, one for each link read that returns.

Two link writes of one cycle go to the macros of the two old tails, and two
link reads to the macros of the two new heads' entries. Both are known
from registers, except for a dequeue in the bypass, whose next read address
comes from the macro output in the decision cycle. That read's macro is
worked out from four bits of the output (the low slot bits and the partition
of the next cell), which the pairing check of the two dequeues compares. The
pairing check of two grants counts a link write for a grant whose queue
holds a cell before the cycle, and takes its macro from that queue's tail
register, also when a dequeue of the same cycle empties the queue.

The model checks described in :doc:`model_check` cover these rules.

Register file and register port
-------------------------------

The register file is in the ``clk`` domain. The register port is a
four-phase handshake on ``reg_clk``. The port registers ``reg_req`` at the
pin and raises a request level of its own, which passes a two-flop
synchronizer into ``clk``. The register file takes the access on the rising
edge of the synchronized request, reads or writes, and raises a done level,
which passes a two-flop synchronizer back into ``reg_clk``. The port then
lowers its request and raises ``reg_ack``. The port keeps registered copies
of the address, write data and write bit, which load only while neither
the registered ``reg_req`` nor the request is high. The copies are
therefore stable from the request's rise until it falls, although the host
may change its own signals once ``reg_ack`` has risen. Read data and error
are held from before done rises until the request falls. These are the
qualified crossings. The register map is in :doc:`interface`.

Clocks, resets and modes
------------------------

``clk`` runs everything but the register port's own flops. Each clock has
one reset synchronizer at the top (asynchronous assert, synchronous
release, two flops). The synchronized core reset goes through two more
registers at the top and one in each partition's own entry, with an equal
count to every partition, so all four partitions and the top leave reset in
the same cycle. The rest of the design uses synchronous resets, because the
kit's scan flops have no asynchronous reset. A core reset must last at least
24 ``clk`` cycles, so that an acknowledge already crossing to ``reg_clk``
lands inside it.

Mode ``func`` times ``clk`` at 1.0 ns and ``reg_clk`` at 5.0 ns. Mode
``shift`` times both at 10 ns with ``scan_en`` as a timed input. Uncertainty
is 30 ps for setup and 8 ps for hold in both modes.

Scan
----

Every flop is a scan flop, swapped in after the floorplan and stitched by
location after a first placement. Each chain stays in one clock domain.
The partition has four chains, which reach the top's scan ports through the
north strip. The top has three ``clk`` chains and one ``reg_clk`` chain, so
``scan_in`` and ``scan_out`` are 20 bits wide: chains 0 to 15 are the
partitions' (``u_group<k>`` holds 4k to 4k+3), 16 to 18 the top's ``clk``
chains and 19 the ``reg_clk`` chain. Clock gates take ``scan_en`` on their
test enable. The RTL carries the scan ports with ``scan_out`` driven low
until the stitch.

Revision b0
-----------

Compaction arrives in b0. When the slice is idle, it moves a cell out of a
sparse bank into a fuller awake bank bound to the same egress port, and
patches the cell's queue so that the new copy takes the old one's place.
Once a bank has lost its last cell this way it is an ordinary spare, and it
goes to sleep by the rule of `Wake and sleep`_. One move is under way at a
time. Compaction is off after reset and is set up by the registers
``COMPACT_CONTROL``, ``COMPACT_SOURCE_MAX``, ``COMPACT_TARGET_MIN`` and
``COMPACT_INTERVAL`` (see :doc:`interface`).

A move never changes what a port sees. Responses keep their order and data,
the dequeue latency stays within the limit of 12, and throughput is
unchanged, because a move starts only when no request waits at the top and
it stays off every bank that a queue's head or next cell is in.

The a0 partition carries every pin and command code that compaction needs,
so the b0 partition lands in the a0 outline, pins and macro placement. The
top region is sized for the b0 top, whose netlist has about 16% more cells
than a0's (see `Size`_ and the floorplan document, section Top).

Moves
~~~~~

A move copies the four rows of its source slot, whatever the cell's beat
count, as a drain does. The partition reads four rows for ``MOVE`` and
writes four for ``WSRC_MOVE`` whatever the command's beat count says. The beat count and end of packet stay where they
are, in the predecessor's entry or the queue's registers, because the
copy holds the same cell.

A local move stays inside one partition. The top sends one down bus word
that carries both commands: a read with op ``MOVE`` of the source slot and a
write of the target slot with source ``WSRC_MOVE``. The source bank drives
its rows onto a read destination that no port uses in that position, with
the lane tag ``move`` set: ``OUTER`` in the outer partitions, whose
``ro_out`` ends at the die edge, and ``INNER3`` in the inner ones, whose
``ri_out[2]`` ends at the top region. The partition's drain lane register
takes a beat tagged ``move`` from either of these two drives in place of
the drain lane, and ``WSRC_MOVE`` writes the target from that register, as
``WSRC_DRAIN`` does. A move so needs no lane register and no write source of
its own. In an inner partition the drain lane register also passes its
beats on to ``do_out``, toward the outer partition, where they go unused
because the drain lane is booked and that partition gets no write. The drain lane is booked for every move, so no drain passes that
register meanwhile.

A move between partitions goes through the deferral buffer, and only out
of the inner partitions P1 and P2. Their ``ri_out[2]`` lanes reach the top
region, where the deferral buffer's write port takes the tagged beats. The
top takes beats from these two lanes only for a move booked through the
deferral buffer, and a local move's beats on them are dropped there. The
entry is taken at the move start with the target's cell identifier, in a
move state in which no lookup, drain or direct read sees it. It gets its
queue number only at the relink, because the move start does not know the
queue. From then on it is an ordinary waiting entry, and the cell is
drained into the target slot, or read from the entry directly, like any
deferred cell. The
outer partitions have no lane to the top that no port uses, so their banks
are compacted only within the partition. The spare fields of the up and
down buses stay unused in b0.

.. list-table:: Offsets of a move decided in M, source in Pk
   :header-rows: 1

   * - event
     - cycle
   * - source row r read (``rd_wait`` 0, four rows)
     - ``M + 2 + o(k) + r``
   * - beat r in the drain lane register of Pk
     - ``M + 4 + o(k) + r``
   * - local move, target row r written (``wr_wait`` 2)
     - ``M + 4 + o(k) + r``
   * - through the deferral buffer (k = 1, 2), beat r at the deferral write port
     - ``M + 4 + r``, so the entry is ready at the end of M+7

.. list-table:: Bookings of a move decided in M
   :header-rows: 1

   * - resource
     - offset L
     - use n
   * - source bank
     - ``2 + o(k)``
     - 4
   * - target bank, local move
     - ``4 + o(k)``
     - 4
   * - drain lane
     - 2
     - 4
   * - deferral write port, move between partitions
     - 4
     - 4

A move always has wait 0. Its target bank must also meet the pending
register rule, because the write waits two cycles in the pending register.

Starting a move
~~~~~~~~~~~~~~~

A move is the last decision of a cycle, after the two dequeues, the two
grants and the drain. It is taken in cycle M when all of these hold:

* ``COMPACT_CONTROL`` enables it, no move is under way, no relink patch
  waits (see `Relink`_), and at least ``COMPACT_INTERVAL`` cycles have
  passed since the last move start.
* The slice is idle: no dequeue request waits at the top, no cell request
  waits for placement, no drain candidate waits, no bank is waking, and no
  dequeue's link read is in flight (none was made by a dequeue in M-1 or
  M-2).
* The five cycles before M had no grant, dequeue, drain, move start,
  relink, abandon or freeing of a moved cell's slot. The choice below reads
  registered slot bitmaps, first free slots and head masks, which have
  settled by then.
* A source bank qualifies. It is awake, bound to one egress port j only,
  and holds at least one and at most ``COMPACT_SOURCE_MAX`` cells, no cell
  that waits in the deferral buffer, and no head or next cell of any queue.
  Its bank counter fits the read at ``2 + o(k)``. Among qualifying banks the
  top takes the last in port j's placement order (from the first bank of
  Pj, wrapping round), so it empties the banks that placement fills last.
* A target bank qualifies. It is awake, its binding includes port j, it
  holds at least ``COMPACT_TARGET_MIN`` cells and more than the source, has a
  free slot, was not granted in the two cycles before, and holds no head or
  next cell of any queue. For a local move it fits the write at
  ``4 + o(k)`` and meets the pending register rule. The top takes the first
  qualifying bank in the source's partition, and otherwise, for a source in
  P1 or P2, the first bank of another partition in port j's placement order
  when the deferral write port fits at 4 and a deferral entry is free.
* The drain lane fits at 2.

The choice takes three cycles. The source bank of the searched port is
chosen in M-2, the target bank, the source cell and the target slot in M-1,
and the move is decided in M. Busy counters only fall in the quiet cycles,
so bookings that fit when a bank is chosen still fit in M. The source cell
is the lowest taken slot of the source bank, and the target slot is the
target bank's first free slot, which the move takes at once.

The search moves on to the next egress port only in a cycle that meets the
first two conditions and the quiet rule above, so every port gets its turn
whatever the traffic. With a search that moved every cycle, traffic that
repeats every 32 cycles left its one usable cycle on the same port for
good.

The take of the target slot counts as a grant of the target bank, for a
move through the deferral buffer as for a local one. Placement reads
registered first free slots, which still name the taken slot for two
cycles, so it skips the bank in M+1 and M+2 as it does after a grant.

Until the source bank is empty or another source is chosen, write placement
takes it only after the three classes of `Write placement`_ and after a bank
that meets only the pending register rule, but before a waking bank through
the deferral buffer and the any-bank fallback. New cells so do not refill
it while another bank can take them.

At the move start the queue manager reads the source's link entry in M+1
(no dequeue of M needs the read port) and keeps it as the held copy. An
enqueue that writes the source's entry, which happens when the source is
its queue's tail, also writes the held copy. The held copy takes the entry
from the link macro's write register, one cycle after the enqueue, so the
late grant stays off its registers. Such a write takes the place of the
read data, which the macro returns in M+2, the cycle of the earliest such
write. From the cycle after each write on, the held copy equals the
source's entry.

Relink
~~~~~~

The relink puts the target in the source's place in one queue-manager
operation, from the registers and the held copy as they are in its cycle.
It uses two things that b0 adds to the list:

* the back pointer of cell x, its predecessor, in the spare field of x's
  entry, written by the enqueue that links x's successor (the enqueue writes
  the old tail's entry, and the old tail's predecessor is known then),
* a per-queue register that holds the tail's predecessor, loaded by every
  enqueue into a queue of one cell or more.

Back pointers are exact for every cell from the third of its queue to the
one before the tail. The head's and the next cell's are never used, because
their predecessors are in registers, and the tail's predecessor has its own
register.

The relink is taken in cycle R once the copy is complete (from
``M + 8 + o(k)`` for a local move, or once the deferral entry is ready). It
is decided from registered state only, so that it stays out of the cone of
R's grants and dequeues, whose decisions come late in the cycle. It waits
while any of these holds:

* a cell request or a dequeue request for the queue is the oldest of its
  port in R. Only such a request can be taken in R, so no enqueue or
  dequeue of the queue falls in R,
* the queue was enqueued or dequeued in R-1,
* a dequeue of the queue in R-1 or R-2 made a link read (the next register
  is then being loaded),
* the held copy was written in R or R-1 (the queue select below lags it by
  a cycle),
* a relink patch waits, or the source was dequeued in R-1 or earlier.

The queue is selected one cycle ahead, in R-1. It is the queue whose tail
is the source, or else the queue that the held copy names. With c the
source and t the target:

.. list-table:: Relink of source c to target t
   :header-rows: 1

   * - c is
     - registers
     - entries written
   * - the head
     - head is t, with the deferral place of t; when c was the only cell, also
       the tail; when the queue holds two cells, the tail's predecessor is t
     - t's entry is the held copy, unless c was the only cell
   * - the next cell
     - the next register names t, with the deferral place of t; when c is
       the tail, the tail is t
     - the head's entry names t as its next cell; unless c is the tail, t's
       entry is the held copy, and the back pointer of c's successor is t,
       or the tail's predecessor register if that successor is the tail
   * - the tail (three cells or more)
     - the tail is t
     - the entry of the tail's predecessor names t as its next cell
   * - any other cell
     - none, or the tail's predecessor register when c's successor is the
       tail
     - the entry of the predecessor (the held back pointer) names t, t's
       entry is the held copy, and the successor's back pointer is t
       (unless it is the tail)

The deferral place that goes with t is its entry for a move through the
deferral buffer, and none for a local move.

The registers change in R, so every decision from R+1 on sees the new list.
The relink also voids the dequeue candidates formed in R on the source's
bank, because a candidate there may name the old head. A relink of the head
counts as a load of the head, so the new head is not read directly from the
deferral buffer in R+1.

The up to three entry writes wait in a patch buffer of three entries (the
cell, the fields and the value). They are written one at a time and in
order: the predecessor's next field, then the target's whole entry, then
the successor's back pointer. Each is written in the first cycle from R+1
in which no port's oldest cell request could write its macro, which is
known from the request queues and the tail registers before the grants. A
link read takes the waiting fields of its cell that match when the read is
made, and applies them to the entry that the macro returns two cycles
later, so a patch written meanwhile counts once. A dequeue of a cell drops
that cell's patch one cycle later, from the registered dequeue, so a patch
never lands on a slot that was freed and taken again. A patch written in
the cycle after its cell's dequeue meets no live entry, because the freed
slot is granted again two cycles after the dequeue at the earliest and its
entry is written only when that new cell gets a successor. An enqueue never
meets a patch, because patches are only for cells that have a successor. A
move through the deferral buffer turns its entry into a waiting entry of t
at the relink.

The source slot is freed after the relink, in the first cycle from R+1 in
which no dequeue request waits at the top. The freeing uses the bank
table's release ports, which dequeues also use, and waiting for a cycle
without requests keeps the late dequeue decision off their select.

The relink does not read the predecessor's entry to check it. The
compaction model shows that the back pointer names the predecessor in every
reachable state, and the testbench checks the predecessor's queue number and
next cell at each relink.

A move is abandoned once its copy is complete, when its source was dequeued
during the move, or when its relink has not been taken 64 cycles after
that. A dequeue of the source in the abandon's own cycle counts as one
during the move, so the abandon frees the source slot then too. It waits for the copy because the copy still writes the target slot,
which must not be granted again before then. The abandon frees the
deferral entry at once. It frees the target slot, and the source slot when
the source was dequeued, in the first cycle after it in which no dequeue
request waits at the top, as for the relink. A dequeue of the source reads the
source slot as usual but does not free it. The abandon frees it, because
otherwise the slot could be granted again, even to the same queue, and the
relink could not tell the new cell from the old one.

What a move meets
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - a move meets
     - outcome
   * - a dequeue of the source, before the relink
     - the dequeue reads the source slot, which holds the cell until the
       move is abandoned after its copy
   * - a dequeue of the moved cell after the relink
     - reads the target slot, or the deferral entry directly; bank and
       deferral ordering make the copy complete by then
   * - a dequeue that makes the source the head or the next cell
     - the relink patches the head or the next register (see the table above)
   * - a dequeue of the queue that reads a link entry
     - the relink waits two cycles, until the next register is loaded
   * - an enqueue behind the source (the source was the tail)
     - the enqueue's entry write also goes into the held copy a cycle later,
       the relink waits two cycles after the enqueue, and it finds the
       source with a successor
   * - a request for the queue that is the oldest of its port
     - the relink waits until it has been taken, and one cycle more
   * - a dequeue of the source in the cycle of a time-out
     - the move is abandoned and both slots are freed
   * - a grant in M+1 or M+2 into the target bank
     - none: placement skips the bank as after a grant
   * - a drain
     - no source holds a deferred cell; drains wait for the drain lane while
       a move uses it (drains serve only cells placed behind a wake)
   * - a wake
     - no move starts while a bank is waking; a move under way goes on, and
       a deferral into the waking bank may wait up to four cycles for the
       deferral write port
   * - a sleep
     - the source bank can sleep only when empty and unbound; the target
       bank holds the reserved slot, so it is never empty during the move
   * - write placement
     - the source bank comes after every other class, and before the
       deferral into a waking bank and the any-bank fallback; the move's
       bank bookings are seen by placement like any others
   * - a register write to ``COMPACT_*``
     - the move under way finishes. Each value counts from the stage of the
       choice that reads it: ``COMPACT_SOURCE_MAX`` at the source choice
       (M-2), ``COMPACT_TARGET_MIN`` at the target choice (M-1), and
       ``COMPACT_CONTROL`` and ``COMPACT_INTERVAL`` at the start (M). A
       write that lands in M-1 or M therefore leaves a move in M chosen
       under the old limits, and the next choice uses the new ones
   * - a core reset
     - the move, the patch buffer, the held copy and the registers are
       cleared with everything else, in the partitions and the top in the
       same cycle; compaction is then off
   * - a register port reset alone
     - nothing; moves go on, and a write to a compaction register under way
       may or may not be applied

Effect on the ports
~~~~~~~~~~~~~~~~~~~

A move starts only when no request waits at the top, and its banks hold no
head or next cell of any queue. A request accepted later is seen at the top
from M+1 on, and the queue's first two cells are not in the move's banks.
Its third cell is dequeued at M+5 at the earliest, because a queue is
dequeued at most every other cycle, and reads its bank from
``M + 7 + o(k)``. The source bank is free from ``M + 6 + o(k)``, and a target
bank of the same partition from ``M + 8 + o(k)``, so that read can wait one
cycle. The worst dequeue latency without contention is 11, so the limit of 12
holds. A new cell that placement finds no other bank for may wait up to
four cycles for a move's bank, which its assembly buffer covers. At full
rate requests always wait at the top, so no move starts.

What compaction leaves
~~~~~~~~~~~~~~~~~~~~~~

Compaction works only in an idle slice, and three limits follow from the
rules above. We keep them because lifting them would cost port behaviour.

A bank that holds the head or the next cell of any queue is never a source
or a target. A queue that is not dequeued keeps its first two cells where
they are, so its banks stay awake for as long as it waits, however few
cells they hold. A per-bank check in place of the blanket rule would have
to hold the latency limit for a head in a move's bank. A dequeue decided in
M+1 reads the source bank from ``M + 6 + o(k)``, three cycles late, and the
target bank of a local move from ``M + 8 + o(k)``, five cycles late. With
the latency of ``6 + o(j) + o(k) + hops(k, j)``, a head in the source bank
fits the limit of 12 only for ``o(j) + o(k) + hops(k, j)`` of 3 or less,
which holds for every source bank in Pj but not for P0 reading P3. The
relink of a head and of a next cell is in the design and in the
compaction model, but no testbench case starts such a move, so b0 keeps
the blanket rule.

A move needs six quiet cycles with no request waiting, and a freed source
slot waits for a cycle with no dequeue request at the top. Under steady
traffic without such gaps no move starts, and an emptied bank sleeps only
once its last slot has been freed. Compaction therefore saves power at
light load only.

A cell moved through the deferral buffer is read directly from its entry
until the drain has written it into the target bank. As for a cell
deferred behind a wake, ``rd<j>`` can then be idle for up to five cycles
before the next cell (see :doc:`interface`).

Logic added
~~~~~~~~~~~

.. list-table:: What b0 adds
   :header-rows: 1

   * - level
     - logic
     - added at synthesis
   * - partition
     - ``MOVE`` read op with its tag flop in each bank's sequencer, the tag
       on the ``OUTER`` and ``INNER3`` drives and lane registers, a three-way
       input to the drain lane register (128 bits), ``WSRC_MOVE`` decoded to
       the drain lane register, the check that a move write finds tagged beats
     - 8 registers, 14 um2 of cells
   * - top
     - source and target choice (thresholds, head and next masks, first
       taken slot of the source bank), move record and held copy with its
       snoop, time-out and rate limit, tail's predecessor registers,
       relink and patch buffer with forwarding, deferral taps on
       P1.``ri_out[2]`` and P2.``ri_out[2]`` and the move state of an entry,
       bookings and down bus fields, four registers and two counters, the
       source bank's class in write placement
     - 11,357 cells, 661 registers

At the top this is far above the 5,000 to 7,000 cells that we had
estimated. The largest parts are the select of the source bank's slot
bitmap with its lowest-taken-slot search, the relink's selects over every
queue's registers, the back-pointer selects of the four enqueue ports, and
the extra placement class in every port's candidates.

A move register with a write source of its own, which the a0 package's
separate code ``WSRC_MOVE`` suggests, would add about 1,100 cells to the
partition: a 129-bit lane register, a merge of the four banks' read data,
and a seventh input to every bank's 128-bit write multiplexer. The drain
lane register already takes a beat from outside and feeds every bank, so
b0 uses it.

Size
~~~~

.. list-table:: Cells per level at synthesis (SS)
   :header-rows: 1

   * - level
     - a0 before full rate
     - a0, commit 4964559
     - b0, commit 4964559
   * - partition
     - 14,840
     - 15,352
     - 15,185
   * - top
     - 36,072
     - 57,244
     - 68,601
   * - slice
     - 95,432
     - 118,652
     - 129,341

The partition RTL is the same at commits 50d2bf0 and 4964559. Its b0
netlist has 8 registers and 14 um2 of cells more than a0's, in 167 fewer
cells. Compaction therefore comes to about 11,400 cells, nearly all at the
top, which is 9.6% of the a0 slice against the plan's 8%. With the
relink decided from registered state (commit b544bf6) the b0 top comes to
68,920 cells with 7,879 registers, against the placed partition's timing
view, and the partition is unchanged at 15,185.

Utilization is counted as in the floorplan (standard-cell area over the core
area that the banks leave, 8,145 um2). The routed a0 partition, with its
scan chains linked in clock-tree order, holds 3,632.7 um2 of cells, 44.6%,
against 2,684.3 um2 in its netlist with scan flops, a growth of 1.35. At
that growth the 14 um2 that b0 adds bring the partition to about 44.8%, so
the frozen outline holds b0 at 48% with about three points to spare.

The top region is held to 55% by the floorplan check. At commit 8a5c84a
the b0 top netlist has 68,901 cells and 7,672.8 um2 with scan flops against
59,207 cells and 6,718.3 um2 for a0. The region was widened to 125.712 um so
that b0, scaled by the a0 top's ratio of routed to synthesized area, comes
to 55% there. The a0 top routes at 48.4% in it.
