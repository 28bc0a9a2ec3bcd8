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
     - 24 beats, 6 cells per ingress port
     - see `Ingress loop`_
   * - dequeue request queue
     - 4 per egress port, at the top
     - matched by 4 request tokens in the egress unit
   * - SRAMs
     - 22
     - 16 banks, 4 link, 2 deferral

Throughput is four beats written and four read per cycle when cells are
full. The allocator grants one cell a cycle and the queue manager
dequeues one cell a cycle, so a packet whose length is not a multiple of four
beats still costs a whole cell slot for its short last cell. For packets of
``n`` beats the bound is ``4 n / (4 ceil(n/4))`` of the full rate on each side,
for example 2.5 beats a cycle for 5-beat packets.

Queue count
~~~~~~~~~~~

The queue count is the parameter that moves the top's size most. The first
synthesis of the top at 32 queues gave about 37,000 cells (SS, before scan
and layout), against the plan's estimate of 14,000, so we set
``NUM_QUEUES`` to 16, the value that comes nearest. The top stays well above
its estimate even so: 36,347 cells at commit a75b197, after the stages that
the full-rate scheduling and the 1.0 GHz timing added. The plan's figure left out most of the per-bank state
that the scheduling rules need (64-bit free bitmaps with a first-free search
for each of the 16 banks, binding and busy counters), the deferral buffer's
lookup by cell identifier, and the request queues. The partition is below
its estimate of 21,000 cells (12,249 at the first synthesis, 14,840 with
the six-cell assembly buffer and the waits), because its
lanes and banks need registers and multiplexers but little control.
Function is neither padded nor cut to move either figure.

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
side. Every input at the die edge or at a free inner slot (``wi_in[2]``
and ``ri_out[2]`` of the inner partitions) is tied low at the top.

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
     - send (or discard) the oldest waiting cell of the ingress unit
   * - ``dq_token``
     - give one dequeue request token back to the egress unit
   * - ``grant_wait``
     - the send starts this many cycles after the grant arrives, 0 to 7
   * - ``wr_valid``, ``wr_bank``, ``wr_slot``, ``wr_src``, ``wr_wait``
     - ingress write of a cell into a bank of this partition, ``wr_wait``
       from 1 to 11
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
takes ``5 + 2 o(j)`` edges.

A partition's bank holds one pending command (a write or a read with its
wait counter) and one active operation (rows 0 to 3). A command whose wait at
the partition is 2 or more waits in the pending register and becomes active
in the cycle its counter ends. A write or read with wait 1 and a drain become
active at the end of the command cycle C, and a read with wait 0 presents
row 0 in C. The top sends a bank a new command only when the bank's last
operation has started by C, which is a bank counter of at most ``6 + o(k)``
at the decision (the pending register rule). The top never lets two
operations of one bank overlap, and the partition flags an overlap or a
command that finds its pending register taken as an assertion failure in
simulation.

Scheduling
----------

The top schedules against busy counters instead of full calendars. Every
resource keeps the number of cycles, counted from the current cycle in the
frame of the decision cycle, until it is free again. A decision with fixed
offset L and wait w into a resource is taken only when the resource's
counter is at most ``L + w``, and it sets the counter to ``L + w`` plus the
use. Bank and egress counters are 5 bits. So each resource is
used in decision order, and a decision that does not fit waits a cycle
(this is counted as contention).

.. list-table:: Busy counters at the top
   :header-rows: 1

   * - resource
     - count
     - offset L of a use decided in D
   * - bank b in Pk
     - 16
     - ingress write ``A - D``, read ``2 + o(k) + w``, drain ``3 + o(k)``
   * - egress output of port j
     - 4
     - bank read ``4 + o(k) + hops(k, j) + w``, direct read and empty ``3 + o(j)``
   * - write lane of port i
     - 4
     - ``3 + o(i) + w``
   * - deferral write port
     - 1
     - ``3 + 2 o(i) + w``
   * - deferral read port
     - 1
     - ``1``, shared by drains and direct reads
   * - drain lane
     - 1
     - ``1``

A bank use lasts four cycles, and an egress output use four cycles for a
cell and one for an empty beat. Because a bank's operations happen in
decision order, a read decided after the write of the same cell always
finds the cell written, and a write decided after a dequeue of the slot's
old cell cannot overtake its read. The written bitmap of the plan is not
needed for this and is not built.

In each cycle the top takes at most one dequeue, one ingress write and one
drain. They are decided in that order, and a later one in the same cycle
never uses a bank that an earlier one took.

Dequeue scheduling
~~~~~~~~~~~~~~~~~~

Each egress port has a request queue of four entries at the top. In the
cycle before each decision, the oldest request of each port gets a read
candidate from registered state: the head's bank and the least wait that fits
both the port's egress output (so that the cell follows the last response
back to back) and the bank's counter. A decision is taken at most three
cycles ahead of the egress output, because a bank booked further ahead
stands idle until the delayed start and the counters cannot lend that gap to
another decision. In each cycle the top takes the first port whose outcome
fits now, ports whose egress output falls idle without a decision (wait 0)
first, and otherwise in round robin from the port after the last one taken:

* A request for another port's queue, for a queue number of
  ``NUM_QUEUES`` or more, or for an empty queue gets an empty response if
  the port's egress output is free at ``3 + o(j)``.
* A request whose head cell is in the deferral buffer and not being drained
  is read from there (a direct read) if the deferral read port and the
  egress output fit. The cell's drain is cancelled.
* Any other request reads the head cell's bank with the candidate's wait,
  when the candidate is still good (the port was not taken and the bank not
  touched in the cycle before), or with wait 0 when the bank and the egress
  output fit now. Empty responses and direct reads always have wait 0.
* A queue dequeued in one of the three cycles before has its next head not
  yet known. Its request waits, unless that dequeue emptied the queue: the
  request then gets an empty response at once.

Taking a request returns one token to the port's egress unit, frees the
cell's slot and updates the queue manager. A request that fits in no
cycle of the round robin waits, and it is counted as contention in every
cycle in which it is the oldest request of its port and is not taken.
Because each port's requests are taken in order and each booking of an
egress output starts after the previous one ends, responses on a port
never overtake each other.

Write placement
~~~~~~~~~~~~~~~

Cell requests wait at the top in a queue of six per ingress port, the
depth of the assembly buffer. Placement takes two cycles. In the cycle
before the decision, each port's oldest request that is to be placed gets a
candidate bank and slot, chosen from registered state by the rules below. A
request whose queue is reserved by another port, or whose packet is being
dropped, gets no candidate, so it holds no bank from the other ports. In the decision cycle
the top takes the first port, in round robin, whose candidate is still good:
its bank was not touched by any decision in the cycle before (write,
deferral, read, drain) and is not wanted in this cycle by the dequeue, the
drain or a sleep, and the queue and lane checks below hold now. A port whose
candidate fails waits a cycle, so a port is granted at most every other
cycle, which is twice what full rate needs. The rules are:

* The write lane of the port must be free at ``3 + o(i) + w``, with the
  wait w at most 3, so a port can be granted before its lane frees. A grant
  takes the least wait that fits its lane and its bank. Ports
  whose lane falls idle without a decision go first.
* The queue must not be reserved by another port. From a packet's first
  cell to its end-of-packet cell, its queue is reserved for its ingress port,
  so the cells of two packets never interleave in a queue.
* A first cell is admitted when the queue holds fewer cells than its
  threshold and the queue number is below ``NUM_QUEUES``. Otherwise the
  packet is dropped whole: this cell and the following ones up to its end
  of packet are granted with the drop bit, and their beats are discarded.
  A dropped packet reserves no queue.
* A bank qualifies when it is awake, has a free slot, fits the write at
  ``A - D`` with the wait included (its busy counter one cycle earlier is at
  most ``A - D + 1``), meets the pending register rule,
  was not granted in the two cycles before (its first-free-slot register is
  then stale), is not held by another port's candidate, and is not the bank
  that any port's oldest dequeue request could read. It must be bound to the
  cell's egress port or be empty and unbound. When no bank of the three
  classes below fits, a bank that meets only the pending register rule may
  be taken, and the wait grows by up to four cycles until the bank is free.
* Among qualifying banks the top prefers a bank bound to the port that holds
  no head of that port's queues, then an empty bank, then a bound bank with
  heads, each in the fixed order 0 to 15, so cells pack into the fewest banks.
* If no bank qualifies and a bank bound to the port is waking, or a spare
  wake is under way with its bank unbound, the cell is granted into that
  bank through the deferral buffer, when the deferral write port fits at
  ``3 + 2 o(i)`` and an entry is free. The deferral binds a spare wake's
  bank to the port.
* If no awake bank with a free slot is bound to the port or empty and
  unbound, no bank is asleep or waking, and some awake bank has a free slot
  and fits, the cell goes to the first such bank whatever its binding. A
  bound bank that is only busy or excluded for the moment does not count as
  missing, so the cell waits for it and the ports' bindings stay apart. A bank's binding is a mask of ports, so two ports can then read
  one bank, and the bank counter serializes those reads. Without this, one
  port's leftover cells spread over all sixteen banks could lock the other
  ports out of a half-empty buffer.
* Otherwise the cell waits, and the port counts contention.

A cell placed in an empty, unbound bank binds that bank to the cell's
egress port, and an awake bank loses its binding when its last cell leaves
(a waking bank keeps the binding it was woken with). A granted cell is
linked into its queue in the cycle of its grant. The
grant sends the write command (or, for a deferred cell, books the deferral
write) in the same cycle.

Deferral buffer and drain
~~~~~~~~~~~~~~~~~~~~~~~~~

The deferral buffer has 32 entries of four rows. An entry holds its cell
identifier, a ready counter that ends when its last row is written, and a
state (waiting, draining or direct read). A deferred cell has its bank slot
taken at grant, so its cell identifier is final. The drain is also chosen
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
sleeping bank when none is waking, the last wake ended at least the wake
delay ago, and either

* the awake, empty, unbound banks (the spares) are fewer than the spare count,
  or
* a cell waits at the head of a port's request queue and finds no bank and
  no wake for its port. That wake is bound to the cell's port at once. A
  bank bound to the port that has a free slot but is busy for the moment
  counts as found, so it starts no wake.

A wake latches the wake delay register's value at its start, and a delay of
0 is taken as 1. The top sets the bank's busy counter so that nothing is
written before ``C + wake_delay + 2``. The partition counts the same delay
in its sleep control and reports the state, and the top checks that
report when the wake ends. A bank is put to sleep when it is empty, unbound,
not waking, its busy counter is zero, and the spares are more than the spare
count. At most one bank is put to sleep a cycle.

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
With four ports busy the round robin can add three cycles, and the
candidate stage one more. A cell therefore stays in the assembly buffer up
to 14 cycles at full rate on an outer port, while a new cell completes
every four cycles, so up to four complete cells are held while the next one
fills. The plan's three cells (12 beats) overflow, and with four cells the
ports reached only about 80% of the full rate in the workload run. The
assembly buffer holds six cells (24 beats).

``wr<i>_ready`` is registered, so a beat can still arrive in the cycle after
it falls, and one more sits in the input register. Either of the two can end
a cell (an end-of-packet beat), so we count cell slots and not beats: ready
stays high while at most four cells are held, and rises again when at most
five are held after it has been low.

Queue manager
-------------

Each queue has a head, a tail and a count in registers, with the head's
beat count and end of packet beside it. The link list holds one 32-bit
entry per cell: the next cell (10 bits), the next cell's beat count less
one (2) and end of packet (1), the queue number (6), and a spare field
(10 bits, for compaction's back pointer). Cell c's entry is in macro
``c[9:8]``, row ``c[7:1]``, half ``c[0]``.

An enqueue of cell n into queue q writes one entry, the old tail's, with n
as its next cell, unless the queue is empty. A dequeue of queue q reads one
entry, the head's, in the cycle after its decision, and its next head is in
the head register two cycles after the decision. So one link write and one
link read a cycle are enough, even when both fall in one macro.

* The enqueue of a cycle sees the count after that cycle's dequeue. If that
  count is 0 it loads head and tail itself and writes no link entry (the
  bypass). This covers an enqueue and a dequeue of a one-cell queue in the
  same cycle, and an enqueue into a queue that a dequeue has just emptied.
* An enqueue that meets a dequeue in flight on the same queue writes the
  entry of the tail, which is never the entry being read, because the
  dequeue in flight left at least one cell in the queue or else set head
  and tail from the enqueue.
* Whether the link read's result is loaded into the head register is
  decided in the dequeue's own cycle: only if the queue held two cells or
  more before it. Judging it from the count when the data return is wrong,
  because an enqueue through the bypass may have refilled the queue.
* The next head is in the head register at the end of cycle D+2. A queue is
  not dequeued again in the three cycles after a dequeue, so the earliest
  next decision is D+4. An empty response starts no such wait.

The model checks described in :doc:`model_check` cover these rules.

Register file and register port
-------------------------------

The register file is in the ``clk`` domain. The register port is a
four-phase handshake on ``reg_clk``. ``reg_req`` passes a two-flop
synchronizer into ``clk``. The register file takes the access on the rising
edge of the synchronized request, reads or writes, and raises a done level,
which passes a two-flop synchronizer back into ``reg_clk`` and becomes
``reg_ack``. Address, write data and the write bit are stable from
``reg_req`` rising to ``reg_ack`` falling, and read data and error are held
from before done rises until the request falls. These are the qualified
crossings. The register map is in :doc:`interface`.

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

Compaction arrives in b0. It reads a cell from a sparse bank and writes it
into a fuller awake bank bound to the same port, in the same partition
through the local move source (``WSRC_MOVE``, read op ``MOVE`` and the lane
tag ``move``), or through the deferral buffer otherwise. It then patches the
list in one queue-manager operation with the back pointer kept in the link
entry's spare field. The a0 partition already carries every pin, command
code and tag that this needs, unused, so b0 lands in the same outlines, pins
and macro placement.

The message model settled these rules for b0. Cell x's link entry holds its
predecessor in the spare field, written by the enqueue that links x's
successor, and a new per-queue register holds the tail's predecessor. A
dequeue of a cell under move does not free its slot. The relink then
abandons the move and frees both the source and the target slot, because a
dequeue cannot be told from the list alone when the slot has been reused
in the same queue. Otherwise the relink takes the predecessor from the
register or the entry, checks that entry's queue number and next cell,
repoints it or the head, copies the source entry into the target's, repoints
the successor's back pointer, and only then frees the source slot.
