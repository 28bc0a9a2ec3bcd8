Sobral-PBUF verification
========================

The slice is verified at its ports by one self-checking testbench,
``pbuf_tb``, and by a Python reference model that replays the testbench's
transaction log. Both were written from *Sobral-PBUF interface* and
*Sobral-PBUF specification* alone, without looking at the RTL, so that a
misreading of the documents by the RTL does not repeat itself in the checks.

Testbench
---------

``pbuf_tb`` instantiates ``pbuf_slice`` once as ``dut``, with its default
parameters, and drives every port from the outside. It has no hierarchical
reference into the design, no DPI and no file output. Everything on the
``clk`` side runs in one clocked process, so the order in which the drivers,
the traffic manager and the scoreboard see an edge is fixed:

* the ingress drivers send packets of a chosen length, queue set and valid
  gap rate on the four write ports, with random data on every beat and on the
  idle bus, and hold a beat until it is accepted;
* the traffic manager model keeps a receive buffer per egress port, gives
  its credits one pulse a cycle after reset, frees beats at a chosen rate and
  returns one credit per freed beat. It can hold credits back and can give
  extra credits. It issues dequeue requests in one of three ways: for cells
  it has seen complete at ingress, from a script, or to drain every queue
  until it answers empty;
* the scoreboard keeps every packet per queue and ingress port in arrival
  order and checks each response against it (see below);
* a register host on ``reg_clk`` runs the four-phase handshake, with a
  time-out on the acknowledge.

``reg_clk`` runs at 5.0025 ns from an offset of 1.37 ns, so its phase
against ``clk`` moves through the whole period during a run. ``clk`` takes
its period from ``+period_ns``. Every run seeds the random generator from
its test name and ``+seed`` (1 unless given), so a run repeats exactly.
A watchdog stops a run after 40,000 ``clk`` cycles (160,000 in the
compaction run, whose sweeps were widened for findings F1 and F2).

Scoreboard
~~~~~~~~~~

Responses on a port are matched to that port's requests in order. For each
request the scoreboard checks:

* a request for another port's queue or for a queue of another slice (16
  or above) gets exactly one beat with ``rd<j>_empty`` high and
  ``rd<j>_valid`` low;
* a packet for a queue of another slice is never returned and is counted as
  dropped by its ingress port;
* a data response carries the next cell of its queue. At a packet boundary
  the next cell may start the oldest waiting packet of any ingress port, and
  from then on the queue must deliver that packet's cells, in order and
  whole, before any other packet. Every beat's data is compared, and
  ``rd<j>_eop`` must be set on exactly the last beat of a packet;
* the beats of a cell arrive on consecutive cycles, and nothing arrives on a
  port with no request outstanding;
* a packet may be skipped (dropped) only in runs where drops are expected.
  Skipped packets, and packets still waiting when a drain finds every queue
  empty, are counted per ingress port and compared with ``PACKETS_DROPPED``;
* in the directed runs an empty response is an error when the queue holds a
  cell that completed at ingress more than a settling time before the
  request (30 to 400 cycles, set per run);
* the traffic manager's buffer never holds more beats than the credits it
  gave, and no request is accepted unless the credits given, less those
  used, less one per unanswered request, are at least four.

After each drain the counters ``CELLS_WRITTEN``, ``CELLS_READ``,
``EMPTY_RESPONSES`` and ``PACKETS_DROPPED`` of every port, ``FREE_CELLS``,
every ``QUEUE_CELLS`` and ``STATUS`` bits 1 and 2 are read and compared with
the scoreboard.

Resets
~~~~~~

We count the ``clk`` edges after ``rst_n`` falls from 1. The port logic is
in reset from edge 3, so a beat or request that moves on edges 1 to 3 is
lost, and one on edge 4 or later is an error: ``wr<i>_ready`` and
``dq<i>_ready`` must be low as sampled on edge 4 and on every edge until the
first one after ``rst_n`` rises. Responses may still come out on edges 1 to
4 and are ignored. From edge 5 ``rd<i>_valid`` and ``rd<i>_empty`` must be
low, and after the reset nothing may arrive before a request. The
scoreboard forgets every packet, request and credit on edge 1. The drivers
hold a pending beat or request through edges 1 to 3, so transfers are lost
in most resets, then keep a fresh first beat on every write port. Each port
must take it on one of the first 8 edges after ``rst_n`` rises. The traffic
manager starts its credit pulses in the cycle after those 8.

A register access that meets a core reset is sorted by its acknowledge.
Acknowledged before the reset, or within the first four ``reg_clk`` edges
of it, the access was finished before the reset, so a write is cleared and
a read returns the value from before. Acknowledged after the core has left
reset, a write is applied to the reset registers and a read returns the
reset value. An acknowledge at any other time is an error.

``reg_ack`` must be low from the first ``reg_clk`` edge after ``reg_rst_n``
has fallen until it rises again. Outputs are not judged during the
power-on reset until it has lasted 8 cycles, because a netlist starts from
unknown values.

Runs
----

Every run ends with ``BENCH PASS``, or stops at the first mismatch with
``BENCH FAIL``, the cycle and the reason, and ``$error``.

.. list-table::
   :header-rows: 1

   * - plusargs
     - stimulus and checks
     - covers
   * - ``+test=workload``
     - From reset, all four write ports send back to back, with the length
       mix of `Throughput`_ and random data. Ingress port i sends to queues
       4i to 4i+3, one of every egress port, so all 16 queues are active.
       The traffic manager starts 200 cycles later and dequeues all four
       ports with 64 credits each. Over a 2,001-cycle window from 1,000
       cycles after the writers start it measures
       ``FIGURE write_beats_per_kcycle`` and
       ``FIGURE read_beats_per_kcycle``, then drains and prints
       ``FIGURE contention_cycles`` from ``CONTENTION``.
     - R1 cold start at full rate, R2, R8, throughput, activity for power
   * - ``+test=latency``
     - ``WAKE_DELAY`` 1 and ``SPARE_COUNT`` 16, so all banks are awake.
       Twelve probes place a cell of port j in the first bank of each other
       partition (see `Latency probes`_) and show with no spares in
       ``BANK_AWAKE`` that it is there. Each probe reads port j's heads from
       its own partition, then the probe cell, each dequeued alone, then
       polls an own empty queue, a foreign queue and queues 16 + j and
       63 - j. It prints the latency of every port from every partition and
       ``FIGURE dequeue_latency_cycles``, the worst over all of them, and
       fails above 12. Then the pacing checks below, and last the five-beat
       worst case of `Throughput`_, which prints
       ``FIGURE worst_write_beats_per_kcycle`` and
       ``FIGURE worst_read_beats_per_kcycle``.
     - R9, response and write pacing, five-beat throughput
   * - ``+test=reset_core``
     - Random traffic on all ports, with queues 16, 40 and 63 mixed in. A
       core reset while a register write is under way (the write must be
       applied after reset), one while a read is under way (it must return
       the reset value), then 18 resets of 30 cycles each into a write and
       a read, from 0 to 36 cycles after the request rises, each judged as
       in `Resets`_. The sweep must include
       accesses served after the reset and accesses finished before it.
       Last, a reset with the register port idle, followed by an access in
       the first ``reg_clk`` cycle after ``rst_n`` rises. Registers must be
       back at their reset values, every write port must take a beat within
       8 cycles, and the traffic after each reset is checked to the end.
     - R15, core reset alone
   * - ``+test=reset_reg``
     - Random traffic on all ports. Register port resets during a write,
       while the acknowledge of a read is high, and just after a request
       rises, each followed by an access in the first ``reg_clk`` cycle
       after release. The abandoned write may or may not be applied, other
       registers must keep their values, and the traffic must carry on
       unchanged to the final drain. Last, three times, a read of ``ID``
       raised in the first ``reg_clk`` cycle after a release must take one
       ``reg_clk`` edge longer to be acknowledged than the reads just before
       and after it, which the two-flop release of the port's reset gives; a
       try counts only when those two reads took equally long, and at least
       one must count.
     - R15, register port reset alone
   * - ``+test=wakes``
     - ``SPARE_COUNT`` 0 until every bank sleeps, then one cell written and
       read back. Then eight one-cell packets for queues 3 and 7 from write
       port 2, spaced apart: the first wakes one bank for egress port 3, and
       the others must join it, so ``BANK_AWAKE`` shows one bank and
       ``WAKES`` counts one wake. Once they are read the bank must sleep.
       Then two bursts of 40 packets per write port at full rate
       with no dequeue, so banks fill and wake one after another, while
       ``WAKE_DELAY`` is rewritten between 40 and 3 every 37 cycles. After
       each burst ``STATUS`` must show the deferral buffer empty and no
       state disagreement. ``WAKES`` and ``DEFERRED_CELLS`` must have
       counted. Then four rounds of the binding check, the preference
       check and last the wake delay check, all described below.
     - C6, R1 wake with the awake banks full, R2, R14, R17, bank binding,
       ``WAKE_DELAY`` 0 taken as 1
   * - ``+test=deferral``
     - ``SPARE_COUNT`` 0 and ``WAKE_DELAY`` 50. Twelve times, two one-cell
       packets for two queues of one port are written while its bank wakes,
       and the second queue is dequeued 2 to 84 cycles later, then the
       first, so that direct reads meet drains. Then, with ``WAKE_DELAY``
       24 and every bank asleep, write ports 0 and 3 each send a one-cell
       packet to queue 0 and 3, which is dequeued 0 to 15 cycles after
       its first beat is driven. ``DEFERRED_CELLS`` must count the cell, the
       cell must come back once with its data, and the deferral buffer must
       be empty. Then 16 cells are each dequeued 0 to 15 cycles after
       their last beat, while their write may still be under way. Last, the
       drain of a next cell against the dequeue of its head (see
       `Review cases`_).
     - C2, C6, R3, E2, model check P3 and M3
   * - ``+test=order``
     - All banks awake. Every port's four queues get one cell each, so
       every bank holds a head and port j's banks are 4j to 4j+3. Write
       ports 0 and 3 then send cells back to back alternating between
       bank 0 and bank 12. All four ports then issue shuffled requests over
       their queues with foreign, unused, empty and out-of-range (16 + j,
       40 + j, 63) queues mixed in. At rest, with four tokens and at least
       16 credits, every port must take four requests in four consecutive
       cycles. Then 16 requests back to back on port 0
       with 64 credits, 300 empty polls on port 2 with slow credit return,
       and a check that with credits held back the port takes exactly the
       held count less three polls, first from the count left by the polls
       and then from a count saturated at 255 (252 polls). Last, a
       one-row write against a read of the same bank (see `Review cases`_).
     - R4, R6, C4, C5, E6
   * - ``+test=gaps``
     - Eight rounds in which write ports 0 and 2 start packets for queue 5,
       and ports 1 and 3 for queue 6, in the same cycle. Then random lengths
       of 1 to 16 beats, 30% valid gaps inside cells, random queues shared
       by all ports with queues 16, 40 and 63 mixed in, and credits
       returned at 70% of the beat rate.
     - C1, R5
   * - ``+test=onecell``
     - Each port alone: a queue holds one cell, and its dequeue request is
       taken from 3 cycles before to 7 cycles after the last beat of the
       next cell, which puts the dequeue decision from 6 cycles before to 4
       cycles after the grant. The dequeue must return the old cell, a
       second one 25 cycles later the new one (an empty response there is
       an error), and a third an empty response. Then every queue in turn
       gets three cells and four requests 1 to 4 cycles apart from its
       port alone: the cells must come in order and the fourth request
       gets an empty response. Then the two-cell packets of the pacing
       checks. Then the first sweep on all four ports at once, for
       offsets from -12 to +4 cycles. Last, with every bank awake, the cases
       of model findings 14 to 16 (see `Model-check traces`_).
     - R7, model check P1, P2 and P4, findings 14 to 16
   * - ``+test=admission``
     - Thresholds of 3 and 2 cells: six one-cell packets and two three-cell
       packets with no dequeue, and three packets to queues 16, 40 and 63.
       Exactly three packets must be dropped on port 0 and four on port 1,
       whole, with ``QUEUE_CELLS`` and ``CELLS_WRITTEN`` to match. Then drop
       grants behind a waiting grant and an admission at the threshold
       against a dequeue (see `Review cases`_). Then the
       buffer is filled from all four write ports with port 0's queues,
       each write port alternating between two of them; the write ports
       must stop with ``FREE_CELLS`` at 0 and nothing dropped. Queues 4 and
       12 are then dequeued by 128 cells, and 16 cells for port 1's queues
       must be accepted and read back.
     - R16, C3, E3, E10
   * - ``+test=registers``
     - Reset values of every register, the writable fields and their
       widths, ``SPARE_COUNT`` above 16, and the error flag for writes to
       read-only registers and accesses to unmapped addresses. Reads and
       writes of ``THRESHOLD`` and ``QUEUE_CELLS`` for queues 16, 17, 31,
       32, 63 and 255 must set the error flag, and every ``THRESHOLD`` of
       the slice must keep its value. The revision is read from ``ID``. In
       b0 the compaction registers are checked the same way, and in a0
       their addresses must set the error flag and ``STATUS[3]`` must read 0.
       Last, with every bank awake, one-beat and then four-beat one-cell
       packets, one port at a time, each followed by a lone dequeue, must
       leave ``CONTENTION`` at 0, and two one-cell packets sent to one queue
       in the same cycle must raise it.
     - register map
   * - ``+test=compaction`` (b0 only)
     - Light steady traffic over leftover cells, with compaction off and
       then on, which prints ``FIGURE awake_bank_cycles_per_kcycle_off``
       and ``FIGURE awake_bank_cycles_per_kcycle``. Then directed moves from
       two layouts, each case swept over the cycles around its move, the
       compaction registers written around a move, and register port and
       core resets in mid-move (see `Compaction`_).
     - b0 compaction, model check C1 to C5

The binding check in the wakes run starts with ``WAKE_DELAY`` 1 and
``SPARE_COUNT`` 16. Write port p sends one cell to each of its queues p,
p + 4, p + 8 and p + 12 in turn, ports in order, so by the placement
preferences in *Sobral-PBUF specification* (an empty bank before a bound
bank with heads, banks in the fixed order 0 to 15) queue p + 4k lands in
bank 4p + k. In round k, ``SPARE_COUNT`` is set to 0 and every queue but
p + 4k is dequeued, so ``BANK_AWAKE`` must settle to the four banks 4p + k.
A second cell for each queue p + 4k then has exactly one qualifying bank,
its own bound one, so ``WAKES`` must not count and ``BANK_AWAKE`` must not
change. When both cells are read, every bank must sleep. Over the four
rounds every bank is the kept one once, so a bank that loses its binding
while it holds cells, or keeps it while it is empty, is seen.

The preference check covers the first class of the placement preferences,
a bound bank without heads ahead of an empty bank. With every bank awake
and empty, each write port p sends one cell to queue p, then one to queue
p + 4, then a second cell to each, all four ports at once. The two heads
take banks 4p and 4p + 1, and the second cell of queue p finds no bound
bank without a head, so it takes the next empty bank, 4p + 2, where it is
no head. The second cell of queue p + 4 must then go to bank 4p + 2 as
well, so with ``SPARE_COUNT`` 0 ``BANK_AWAKE`` must settle to 0x7777. A
cell placed in the empty bank 4p + 3 instead keeps that bank awake too.

The wake delay check repeats one profile with ``WAKE_DELAY`` 1, 0 and 24.
With every bank asleep and no spares, write port 1 sends eight one-cell
packets for queue 1 at full rate, and they are read back and compared.
Then ``SPARE_COUNT`` is set to 16, and we count the cycles from the start
of that write until ``BANK_AWAKE`` reads all sixteen banks. Delays 0 and 1
must each give one wake and the same ``DEFERRED_CELLS`` count, and must
wake all banks within 30 cycles of each other (about one register read,
which is the resolution of the poll). Delay 24 must defer more cells and
take at least 384 cycles longer (16 wakes of 24 cycles), which shows that
both measures follow the delay. On the RTL, delays 1 and 0 defer one of
the eight cells and wake every bank in 110 cycles, while delay 24 defers six
and takes 826. With the wake control changed on a copy of the RTL to
pass a delay of 0 through unchanged, the check fails, because each wake then
lasts 256 cycles and ``BANK_AWAKE`` still shows only ten banks at the end
of the poll.

Latency probes
~~~~~~~~~~~~~~

Write placement fills each egress port's home partition first, so a cell
of port j reaches another partition only when the banks before it in port
j's order (from bank 4j, wrapping round) are taken. A probe for port j and
partition k = j + d (mod 4), with d from 1 to 3, takes them with heads.
Port j and the ports j + 1 to j + d - 1 send one cell to each of their four
queues. The first cell of a queue takes an empty bank of its own home
partition, so these partitions fill with heads bound to their ports. Port j
then sends a second cell of queue j. No bank bound to port j is without a
head and the banks of the ports in between are bound to them, so the cell
takes the first empty bank in port j's order, bank 4k. With
``SPARE_COUNT`` set to 0 the empty banks sleep, and ``BANK_AWAKE`` must show
exactly the held partitions and bank 4k. For example, for port 0 and P3,
ports 0, 1 and 2 fill P0 to P2 and the probe cell lands in bank 12.

The heads give the latency from the own partition and the probe cell the
latency from partition k, so the twelve probes cover every port and
partition. Each request is taken alone, so no latency includes contention.
The run measured these latencies (``clk`` edges as in *Sobral-PBUF
interface*), which are ``6 + o(j) + o(k) + hops(k, j)`` of the cycle
contract in every case:

.. list-table:: Dequeue latency by port and partition of the bank
   :header-rows: 1

   * - port
     - P0
     - P1
     - P2
     - P3
   * - 0
     - 8
     - 8
     - 9
     - 11
   * - 1
     - 8
     - 6
     - 7
     - 9
   * - 2
     - 9
     - 7
     - 6
     - 8
   * - 3
     - 11
     - 9
     - 8
     - 8

Before the probes the run wrote one cell per queue, and since placement
fills the home partitions every port read only its own partition, so
``FIGURE dequeue_latency_cycles`` was 8. It is now 11, the worst case of
the specification (an outer port and a bank of the far outer partition).

Pacing checks
~~~~~~~~~~~~~

Some outcomes are fixed to the cycle by the scheduling rules of
*Sobral-PBUF specification*, and we check those exactly when nothing else
runs. A read takes the least wait that fits both the egress output and the
bank, and both are used for the cell's beats, so cells whose requests
are already waiting come out back to back, with ``rd<j>_valid`` high from
the first beat of the first cell to the last beat of the last one. The
latency run checks this with all banks awake:

* on each port, six cells of one queue, the head in one bank and the rest
  in the next (same-queue reads are taken four cycles apart, each without
  a wait);
* on each port, six cells each of two queues, requested alternately, with
  the two heads in two banks and the rest in a third (reads taken ahead
  with a wait);
* on port 3, four cells of queue 3 read from bank b, for every bank b.
  Port 3 places cells in the order 12 to 15, then 0 to 11. Heads of other
  queues hold the banks before b in that order: the heads of port 3's other
  queues banks 12 to 14, and those of the other ports their own partitions
  from the first bank, one more for each step. The probe's head takes the
  bank before b, or from bank 0 on the last free bank of P3, and its other
  four cells take bank b. The head is read first and alone, and then the
  four cells with their requests waiting. Bank 12 comes last. Queue 7's
  head moves from bank 12 to bank 15, so every bank holds a head, and all
  five cells of the probe then go to bank 12, the first bound bank with
  heads in port 3's order.

The head is not part of the stream because a read decided when its request
arrives cannot start later. With the head in P3 and the other cells in P0,
the second read of port 3 reaches ``rd3`` three cycles later than the
first, and the specification allows the idle cycle that follows.

The write lane of a port is also used for the cell's beats, and a grant
may come up to three cycles before the lane is free, so the second cell of a
packet is sent right after the first. In the one-cell run each port writes
packets of 5 to 8 beats alone and requests both cells 0 to 8 cycles after
the last beat. Whenever the first response carries data, its four beats
must follow each other, and a second cell that comes must follow them
without an idle cycle, also when the read of the first cell has waited for
its write. A request decided before its cell's grant gets an empty
response, and the cells are then requested again. This can happen to the
second request alone, because a dequeue that empties the queue starts no
wait and a queue can be dequeued every other cycle, so the second request
can be decided before the second cell is granted.

Last in the latency run, each write port alone sends 90 packets of 5 beats
(450 beats) at full rate, with no dequeue. A cell holds the lane for its
beats only, so a packet uses the lane for five cycles and the port must take
a beat in every cycle. At that rate the assembly buffer holds about 12 beats
and 6 cells, against ready limits of 22 beats and 10 cells, so ready does
not fall, at start-up either, unless the lane loses cycles. We allow 4
cycles of start-up, less than one packet, so the port must take all 450
beats within 454 cycles of its first one. With the short cell holding the
lane for four cycles, as before the full-rate change, the port took them in
709 cycles.

R10 to R13 and R18 concern the floorplan, routing, the b0 revision and scan,
and are covered by the flow's own checks. R17 relies on the partition's
assertion on an access to a sleeping bank, which every run with wakes and
sleeps exercises.

Throughput
~~~~~~~~~~

*Sobral-PBUF specification* asks for four beats written and four read per
cycle for every packet length of four beats or more, in steady state and
with credits to spare. A throughput figure is the number of beats taken on
the four write ports (or returned with ``rd<j>_valid`` on the four read
ports) in a window, times 1,000, divided by the window's cycles and rounded
down. At full rate every port moves a beat in every cycle of the window, so
both figures are exactly 4,000, and a single lost beat gives 3,999. The
goals of 4,000 therefore leave no slack inside the window.

The workload run sends the specification's mix of 4, 5, 6, 7, 8, 12, 16
and 95 beats (a 1,518-byte frame) in equal shares. Each write port takes
the lengths in turn, and its packet n goes to egress port (i + n + n / 8)
mod 4 (integer division), so over 32 packets every egress port gets each
length once from every write port. Within each run of eight packets the
four write ports send the same lengths to four different egress ports, so
every egress port is sent 153 beats in every 153 cycles.

The five-beat worst case is the last part of the latency run, where every
bank is awake. It has two phases of back-to-back five-beat packets on all
four write ports:

* spread, with packet n of write port i for egress port (i + n) mod 4, so
  each write port uses its four queues in turn;
* one queue per egress port, with write port i sending only to queue i,
  which egress port i reads at 0.4 cells a cycle.

The worst-case figures are the lower of the two phases, so a slice that
reaches full rate over many queues but not from a single queue misses its
goal.

In every phase the traffic manager starts after the writers (200 cycles in
the workload, 100 in the worst case), so every egress port holds a backlog
of about that many beats before the first request. The backlog covers the
unevenness of the mix inside a run of eight packets, and the traffic
manager then always has requests for queues that hold cells, as the
specification assumes. It asks only for cells that it has seen complete at
a write port, keeping two of each queue back. Each port has 64 credits,
and with 256 the figures of the RTL at commit 506055d did not change, so
credits are to spare. The workload window opens 1,000 cycles after the
writers start, once the wakes have brought every bank awake (after about
600 cycles, read from ``BANK_AWAKE`` on the same RTL), and lasts 2,001
cycles. A worst-case window opens 400 cycles after its writers start and
lasts 1,001 cycles. Each phase ends with a drain and the counter checks.

.. list-table:: Throughput figures with this testbench (beats per 1,000 cycles)
   :header-rows: 1

   * - RTL
     - workload written
     - workload read
     - worst written
     - worst read
   * - 7186d5c, one grant and one dequeue a cycle
     - 3,652
     - 3,581
     - 2,474
     - 1,990
   * - 506055d, two grants and two dequeues a cycle
     - 3,858
     - 3,755
     - 3,416
     - 3,051
   * - ddd5ecb, home partitions
     - 3,485
     - 3,475
     - 3,535
     - 3,439

On 7186d5c the latency run fails at the five-beat write pacing (709 cycles
for 450 beats), and its worst-case figures were taken with that check
switched off in a copy of the testbench. No RTL has reached the goals yet.

The windows above open early, while the buffer is still filling, so they
show more than the slice keeps up. The steady-state test
(``+test=throughput``, run by ``make throughput`` outside CI and outside
the sign-off bench) drives the interface's condition for a longer time.
The write ports send back to back from cycle 0 in one of four workloads:
five-beat packets or the 4 to 95-beat mix, drawn at random, with write
port i sending either to the four queues of egress port i or to queues 4i
to 4i+3. From cycle 200 a traffic manager keeps one request up on every
egress port, held until it is taken, for a queue with cells complete for
20 cycles and not yet asked for. It picks the queue with the most such
cells (``+tm=most``), the queues in turn (``round``), or the queue of its
last request again while it has one (``same``). Every port starts with
255 credits, and each beat's credit is returned as the beat arrives. Every
workload fills the buffer, after 4,000 to 62,000 cycles, and the read rate
then falls for tens of thousands of cycles more, so ``make throughput``
counts beats from cycle 112,000 to cycle 192,000 (``+warmup``,
``+window``); the testbench's store of 131,072 packets ends a run of
five-beat packets after about 205,000 cycles. By default it runs 16 seeds of each workload and traffic
manager, and the table script gives each run's figure over the 80,000
cycles and the lowest and highest over any 16,000 of them, from the
occupancy samples that the test prints every 2,000 cycles. The test prints
the cells held at the window's start and end, and the table script marks a
run whose count moves by more than 64 cells. Each run ends with every cell
read back and checked. The interface (Latency and throughput) gives the
figures of 120 seeds of each workload and traffic manager
(``THROUGHPUT_SEEDS``).

Model-check traces
~~~~~~~~~~~~~~~~~~

Each fault trace of the pipeline model in *Model checks of the queue
manager* is driven at the ports. Its cycles are the top's decision cycles,
so we place the port events with the offsets of the cycle contract in
*Sobral-PBUF specification*. A request accepted in cycle a is decided from
D = a + 1 + o(j). A cell whose last beat is taken in cycle e is granted from
about G = e + 4 + o(i), one cycle later when it has to start a wake. Because
the grant depends on the ingress loop's internal stages, every case sweeps
a range of offsets around the target. The deferral case confirms the
estimate at the ports. A request whose decision falls in the grant's cycle
gets an empty response, the next one gets the cell after 11 cycles because
it waits for the deferral write, and from four cycles later the direct read
takes the uncontended 7 cycles.

.. list-table::
   :header-rows: 1

   * - trace
     - case at the ports
     - run
   * - P1, P4
     - a one-cell queue is dequeued with D - G from -6 to +4 while its
       next cell is granted; the old cell, then the new one, and no empty
       response
     - ``+test=onecell``
   * - P2
     - three requests for one queue 1 to 4 cycles apart, on every queue;
       each cell once, in order
     - ``+test=onecell``
   * - P3, M3
     - a one-cell packet from wr0 or wr3 deferred into the bank that wakes
       for it and requested with D - G from -7 to +8; one return with the
       cell's data, ``DEFERRED_CELLS`` counted and the deferral buffer empty
     - ``+test=deferral``
   * - finding 14
     - three one-beat cells of queue 8 or 9 on ports 0 and 1, and four
       requests in four cycles from 0 to 11 cycles after a fourth cell is
       driven; the cells in order, the first three starting at most two
       cycles apart on ``rd<j>``, the fourth as data or, when its request is
       decided before its grant, as an empty response
     - ``+test=onecell``
   * - finding 15
     - queues 0 and 4 with one cell each in slot 0 of banks 0 and 1 (link
       macro 0), write ports 0 and 1 sending a cell for each 0 to 2 cycles
       apart, and queue 0 dequeued 2 to 6 cycles after the first; all four
       cells back in order
     - ``+test=onecell``
   * - finding 16
     - a one-beat cell of queue 1 requested 4 to 6 cycles after it is
       driven, and a one-beat cell of queue 5 driven 0 to 9 cycles after
       it, so that it can take the freed slot; both cells with their own
       data
     - ``+test=onecell``

Review cases
~~~~~~~~~~~~

The findings E2, E3, E6 and E10 of *Design review* each have a directed
case. Like the traces above, each sweeps the port events over a range of
cycles around the meeting it is after, and the ranges were set by following
the top's decisions in a simulation of the RTL. The scoreboard checks every
response, and each case adds the counts below.

.. list-table::
   :header-rows: 1

   * - finding
     - case at the ports
     - checks
     - run
   * - E2
     - ``SPARE_COUNT`` 0. Queue 1's head and 63 cells of queue 5 fill bank
       4, so a second cell of queue 1 is deferred into bank 5 as it wakes
       (``WAKE_DELAY`` 24), and queue 1 is dequeued 27 to 38 cycles after
       that cell, which puts one dequeue in the cycle of its drain. Port 2
       then sends 32 cells while bank 8 wakes for 250 cycles, so every
       deferral entry is taken again, and queue 1 is requested behind a
       read of queue 5. In every third round port 2's cells are requested
       only after the deferral buffer has emptied.
     - the three cells of port 1 back with their data, ``DEFERRED_CELLS``
       up by 33, and in those rounds ``STATUS[1]`` back to 0 within 1,000
       cycles of port 1's last response, because with no request waiting
       every drain into bank 8 fits once it is awake
     - ``+test=deferral``
   * - E3
     - ``SPARE_COUNT`` 0, and only bank 0 awake, bound to egress port 0.
       Write ports 1 to 3 send three cells each for queue 4, more than bank
       0 can take, and 0 to 11 cycles later write port 0 sends a cell for
       queue 8, a 12-beat packet for queue 12 (threshold 0) and another cell
       for queue 8, so that port 0's grants wait for bank 0 and the drop
       grants follow them.
     - the eleven admitted cells back with their data, ``PACKETS_DROPPED0``
       up by exactly one
     - ``+test=admission``
   * - E6
     - Every bank awake. Queue 5 gets its head in bank 4 and a second cell
       in bank 5, and a one-beat cell of write port 3 for queue 1 then
       takes bank 5, the bank bound to port 1 without a head. Queue 5 is
       requested twice, 0 to 12 cycles after that cell is driven, so the
       second read of bank 5 is decided behind the first one's beats around
       the one-row write.
     - the three cells back with their data, and the partition's assertion
       on a taken pending register quiet
     - ``+test=order``
   * - E10
     - Queue 5 holds two cells under a threshold of 2, and a one-cell packet
       for it is driven 0 to 15 cycles before a dequeue of queue 5 is
       requested.
     - ``PACKETS_DROPPED0`` up by 0 or 1, ``QUEUE_CELLS5`` 2 or 1 to match,
       both outcomes seen over the range, and the dropped packets never
       returned (the scoreboard's drop count equals the counter)
     - ``+test=admission``

In the E2 case the dequeue of the head and the drain of the second cell
fell in the same cycle for one of the twelve offsets. In the E6 case the
read of bank 5 was decided four cycles after the write's grant when the
first read came in the grant's cycle, two cycles later than the egress
output alone would allow, as the pending register rule requires. The E3
case reaches send waits of up to 3 cycles at port 0, not the 7 of the
finding, and no grant found another send still waiting at the ingress
unit. In the case of finding 16 the freed slot was granted again four cycles
after the dequeue at the earliest, when the first cell's read had already
ended, so two bookings of one slot are not reached from the ports. Each check of the four cases and of findings 14 to 16 was seen to
fail once with its expected value changed in a copy of the testbench.

Compaction
~~~~~~~~~~

Revision b0 has one run more than a0, ``+test=compaction``, which is listed
only in the b0 design file. The testbench tells the revisions apart by
``ID``. The compaction run measures its a0 figure first and then stops with
``BENCH FAIL`` when ``ID`` does not read b0, so on an RTL without compaction
it fails plainly and at once. CI runs b0's bench, this run included, as
well as a0's. Every check is made at the ports and registers. A move is
never seen directly, so each case places its port events from the rules of
*Sobral-PBUF specification* (Revision b0) and sweeps them over the cycles
around the move.

Steady traffic
^^^^^^^^^^^^^^

With ``SPARE_COUNT`` 0 and ``WAKE_DELAY`` 4, each write port j places 140
one-beat cells, every eighth for queue j and the others for queue j + 4.
They fill banks 4j and 4j + 1 and put twelve cells into bank 4j + 2.
Queue j + 4 is then read empty, which leaves queue j's 18 cells in three
banks: its head and next cell with six more in bank 4j, eight in bank
4j + 1 and two in bank 4j + 2. The twelve banks stay awake in a0 as long as
queue j waits. The traffic that follows is the same in both windows. Every
48 cycles write port j sends one four-beat cell for queue j + 4 at step j,
and egress port j asks for it 12 cycles later, so no two ports act in the
same cycle and the second half of each period is idle. Each of these cells
is placed in one of port j's three banks and is a head there until it is
read, which keeps moves off that bank, so the cells are read before the
idle part. With the traffic spread over a 32-cycle period (steps of 8j, the
read 20 cycles later), the cells of ports 2 and 3 sat in their move's
target bank, or for port 3 in its source bank, in every cycle quiet enough
for a move, and those banks never emptied.

The first window runs with compaction off. Then ``COMPACT_SOURCE_MAX`` is
set to 8, ``COMPACT_TARGET_MIN`` to 4, ``COMPACT_INTERVAL`` to 16 and
``COMPACT_CONTROL`` to 1. Bank 4j + 2 then qualifies as a source (two
cells, no head or next cell) and bank 4j + 1 as its target, so both cells
move and the bank sleeps, while bank 4j + 1 holds ten cells, more than the
source limit. The second window opens 640 cycles after the write, once the
moves are over.

The figure is awake bank-cycles per 1,000 cycles. During a window of 2,000
cycles ``BANK_AWAKE`` is read back to back (about one read every 50
cycles), each reading counts its awake banks for the cycles since the
previous reading, and the sum times 1,000 is divided by the cycles between
the first and the last reading. Twelve banks awake throughout give 12,000.
The run requires:

* ``BANK_AWAKE`` 0x7777 at the end of the window with compaction off and
  0x3333 with it on,
* ``CELLS_MOVED`` counting and ``MOVES_ABANDONED`` not, since no moved cell
  is dequeued,
* a lower figure with compaction on,
* every dequeue latency in both windows within the limit of 12, and every
  response with its data and in order.

Layouts of the directed moves
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

With ``SPARE_COUNT`` 0 a port's cells pack into its awake banks, and a new
bank wakes only when they are full, in the port's placement order. We use
that to put the cells of egress port j where a case needs them. Queue
j (F) fills bank A and bank T but for three slots, queue j + 4 (G) takes
T's free slots, and queue j + 8 (Q) is the case.

.. list-table:: Layouts
   :header-rows: 1

   * - egress port
     - bank A
     - bank T
     - bank S
     - move
   * - 3
     - 12
     - 13
     - 14
     - inside P3
   * - 0
     - 0, with banks 1 and 2 full of F
     - 3
     - 4
     - from P1 to P0 through the deferral buffer

Each case writes, from the port's own write port, one cell of G, which
lands in T and gives it a head, then Q's head X and next cell Y, which take
the two free slots of A, then two more cells of G, which fill T, and last
Q's source cells, which find no free slot and wake bank S. Reading G's
three cells frees T. The cycle in which the last of those requests is
accepted is the case's anchor, because no move can start before it. After
its events the case reads Q empty, and bank S must go back to sleep. On
the a0 RTL ``BANK_AWAKE`` showed exactly A, T and S after every refill, and
S asleep after every case.

.. list-table:: Directed cases, offsets in cycles after the anchor
   :header-rows: 1
   :widths: 20 35 30 15

   * - case
     - events
     - checks
     - model fault
   * - plain move, both layouts
     - none
     - one cell moved. Bank S asleep while Q still holds three cells,
       ``FREE_CELLS`` and ``QUEUE_CELLS`` unchanged by the move,
       ``STATUS[3]`` low at rest
     -
   * - three source cells, P3
     - none, then in eight more cases a read of X at 2 to 9
     - all three moved when nothing is read. ``STATUS[3]`` seen high and
       ``FREE_CELLS`` at most one less in the reads taken meanwhile
     - C3
   * - reads against the move, both layouts
     - three requests for Q back to back, at 2 to 17
     - over each sweep some moves completed and some abandoned
     - C5 (P1 to P0)
   * - a read just before the relink, P3
     - one request for Q at 4 to 15, the rest 40 cycles later
     -
     - C2
   * - a new tail during the copy, P1 to P0
     - a cell of Q from write port 0 at 0 to 15, so that its enqueue falls
       during the copy and in the cycle before the relink
     -
     - C1, F2
   * - a grant into the target bank, P1 to P0
     - a cell of G from write port 0 at 0 to 11, granted around the move
       start into T, whose registered first free slot is the target
     - no slot granted twice (assertion on a grant into a move's target)
     - F1
   * - reads after the relink, P1 to P0
     - requests for X and Y at 6 to 15, while write ports 1 and 2 send
       three cells each for queues 5 and 6 from three cycles earlier
     -
     - C4
   * - a source cell above slot 31, P3
     - 32 cells of queue 15 fill S ahead of Q's source cell and are read
       empty before T is freed, so the cell sits in slot 32 with every lower
       slot free
     - as for the plain move
     -
   * - a drain into P3 at a move start, P3
     - write port 2 first fills banks 8 to 11 with 256 cells of queue 6.
       Its next cell, for queue 2, wakes bank 15 with ``WAKE_DELAY`` 40 and
       waits in the deferral buffer, and T is freed while the bank wakes.
       The cell is sent 12 to 19 cycles after a poll on port 1, one case
       each
     - one cell moved in every case, both cells intact, the cell for queue
       2 deferred in at least one case
     -

The last case aims at the drain lane, which a move inside a partition
shares with the drains into it. The move waits only for the wake, so it
starts in the cycle in which the wake ends, and the drain of the deferred
cell becomes ready a cycle or two later and must wait for the move's beats.
The compaction search turns to the next egress port only in a cycle in
which a move may start, so the search stops at whichever port it reached
when the cell's request arrives. The eight send offsets stop it at each
port in turn, and in the cases that stop it at port 3 the move and the
drain meet.

The scoreboard checks every response of every case, every sweep must move
at least one cell, and no case may count more moves and abandoned moves
together than it has source cells (one more with C1's new cell). The
traces of *Model checks of the queue manager* move heads and next cells,
which the specification never starts. The cases therefore move Q's third
cell or a later one and make it the next cell or the head by reads during
the move, which reaches the same rows of the relink. C1's one-cell queue
becomes a three-cell queue whose tail is moved, and C4's two-cell queue a
three-cell queue whose tail is moved.

Registers and resets around a move
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A register write lands in the core about 25 cycles after its request, too
late to meet a move started from the anchor. Instead, requests for queue
63 on port 1 hold every move off, because one of them waits at the top in
every cycle, and they stop a chosen number of cycles after the write is
requested. In the P3 layout with two source cells and
``COMPACT_INTERVAL`` 40, fourteen writes of ``COMPACT_CONTROL`` (0),
``COMPACT_SOURCE_MAX`` (0) or ``COMPACT_TARGET_MIN`` (127) in turn meet
polls that stop 2 to 41 cycles after the request, so the first move starts
before, during or after the write. The first move must then have finished
or never started (``CELLS_MOVED`` up by 0 or 1, nothing abandoned), the
second must never start, and both outcomes must be seen.

In the same layout a register port reset falls 2, 6 and 10 cycles after the
anchor, with a write of ``COMPACT_INTERVAL`` (30 over 40) under way. Both
cells must still move, the interval must read 40 or 30, and the other
compaction registers keep their values.

Last, a core reset falls 3, 6, 9 and 12 cycles after the anchor, with the P3
layout built again each time. Every compaction register must be back at its
reset value, ``CELLS_MOVED`` and ``MOVES_ABANDONED`` at 0, ``FREE_CELLS`` at
1,024 and ``STATUS`` bits 1 to 3 low. The layout is then built once more
with ``COMPACT_SOURCE_MAX`` written but not ``COMPACT_CONTROL``. No cell may
move for 300 cycles, and once ``COMPACT_CONTROL`` is written the cell must
move and bank S must sleep.

What the compaction run leaves out
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

These are known weaknesses of the run, and each stays listed until a case
covers it:

* No case reaches a relink time-out, so an abandon that meets a dequeue of
  the source in its own cycle (finding F3) is checked only by the
  compaction model.
* ``STATUS[1]`` and ``DEFERRED_CELLS`` are not read during a move through
  the deferral buffer (finding F8).
* The idle cycles that ``rd<j>`` can show after a moved cell read from the
  deferral buffer (finding F7) are not measured.
* No move of a head or a next cell is started, because the specification
  never starts one, so those rows of the relink are reached only by moves
  of later cells that become the head or the next cell during the move.
* The moves of the steady traffic are all inside a partition.
* The sweep of a grant into the target bank (finding F1) also passed on a
  copy of the RTL without the fix. A move starts only when no cell request
  waits, so no grant candidate exists for M+1 and the case is out of reach
  from the ports. The sweep stays in as a check of placement around a move
  start, and the compaction model covers the fix.

Reference model
---------------

``refmodel/pbuf_model.py`` is a port-level model: it holds queues of
packets, thresholds, credits, counters and the register map, and accepts
any timing that the interface leaves free. Where timing decides an outcome,
it keeps every allowed outcome. A threshold drop is accepted only when the
queue could have held the threshold's number of cells when the packet's
first cell was placed, and a write abandoned by a register port reset
leaves either value. With ``+trace`` the testbench prints one line per
transfer (``TRACE`` cycle, kind, fields), and ``refmodel/check_trace.py``
replays such a log and reports the first event that the model does not
allow:

.. code-block:: sh

   python3 refmodel/check_trace.py run.log
   python3 -m unittest refmodel/test_pbuf_model.py
   refmodel/expect_mismatch.sh

The last command replays ``tests/cases/trace_good.log`` and its copy
``tests/cases/trace_corrupt.log``, which differs in one data beat, and
passes only when the checker rejects the copy. Both are short inputs of
45 events in the ``+trace`` format, kept with the project's own test inputs.

Building and running
--------------------

The testbench is a single file, ``tb/pbuf_tb.sv``. It is built with the
RTL and the macro models in this order, plus a model of the kit's clock
gate cell:

.. code-block:: sh

   verilator --binary --timing -Wno-fatal --top-module pbuf_tb \
       rtl/pbuf_pkg.sv $(ls rtl/pbuf_*.sv | grep -v pbuf_pkg) \
       rtl/model/*.sv <clock gate model> tb/pbuf_tb.sv
   obj_dir/Vpbuf_tb +test=workload +period_ns=1.0
   obj_dir/Vpbuf_tb +test=order +period_ns=1.0 +trace > order.log
   python3 refmodel/check_trace.py order.log

A full build takes about 100 seconds on four threads. The eleven runs
together take about 15 seconds on RTL and simulate about 152,000 ``clk``
cycles, none more than 28,000 (the latency run, with the one-cell and
deferral runs close behind). The sign-off command repeats them on
netlists, so they are kept that short. The compaction run of b0
takes about 97,000 cycles. On a0 it stops at its revision check after the
window with compaction off, which was not run again with the new traffic.
On the b0 RTL of commit b544bf6 it passes, with these figures:

.. list-table:: Compaction run on b0
   :header-rows: 1

   * - part
     - result
   * - steady traffic, compaction off
     - ``BANK_AWAKE`` 7777, 12,000 awake bank-cycles per 1,000 cycles, worst
       latency 8
   * - steady traffic, compaction on
     - ``BANK_AWAKE`` 3333, 8,000 awake bank-cycles per 1,000 cycles, worst
       latency 8, 8 cells moved, none abandoned
   * - moves of a next cell and its successors, offsets 2 to 9
     - 1 moved
   * - three reads against the move, P3, offsets 2 to 23
     - 4 moved, 8 abandoned
   * - three reads against the move, P1 to P0, offsets 2 to 23
     - 4 moved, 8 abandoned
   * - a read of the head just before the relink, offsets 4 to 15
     - 4 moved
   * - a new tail during the copy, offsets 0 to 15
     - 20 moved
   * - a grant into the target bank, offsets 0 to 11
     - 12 moved
   * - reads right after the relink, offsets 6 to 15
     - 3 moved
   * - register writes around a move
     - 13 before the move, 1 during or after it
   * - register port reset and core reset in mid-move
     - passed

Its first run on b0 (commit a654daa) failed in the steady traffic, with
``BANK_AWAKE`` 7773. Two causes were traced. The compaction search turned
every cycle over the four ports, so the one usable cycle of a 32-cycle
period always searched the same port. The search now turns only in a
usable cycle (*Sobral-PBUF specification*, Revision b0). Then the cells of
the traffic itself were heads in the move's target bank of ports 2 and 3,
or in port 3's source bank, in every usable cycle, which the specification
forbids, so the traffic was moved to the first quarter of a 48-cycle
period. The reads against the move abandon every move up to an offset of
about 13, because the relink waits while a request for its queue is
waiting, so that sweep runs to 23 to see moves complete.

Loops in the run sequences that call timed tasks have bounds held in
variables, because a constant bound lets the simulator unroll them and the
generated code then takes many minutes to compile.

Coverage
--------

The sign-off command measures line and branch coverage of the RTL over all
eleven runs, with a bar of 90% for each. The slice's figures below come
from ``signoff run signoff/slice.toml --only bench,coverage`` and the
partition's from ``signoff run signoff/bank_group.toml --only coverage``,
both on revision a0 with the wake delay check in place. The runs before
that check gave exactly the same counts, because every point that the
eleven runs miss is out of reach from the ports.

.. list-table::
   :header-rows: 1

   * - level
     - lines
     - branches
   * - slice
     - 1,631 of 1,637 (99.6%)
     - 590 of 594 (99.3%)
   * - partition
     - 354 of 358 (98.9%)
     - 153 of 155 (98.7%)

The points not reached are listed below. The partition's two are the
first two rows.

.. list-table::
   :header-rows: 1

   * - place
     - why no input reaches it
   * - ``pbuf_ingress`` lines 197 to 200, a grant that arrives while
       another send still waits (second slot of the send queue)
     - A grant with wait w starts its send w cycles after it arrives. The
       top books the write lane four cycles a cell and takes a port's
       candidate only while the lane wait is at most three, so the port's
       next grant comes at least w + 1 cycles later, after the first send
       has started. The second slot is never filled, and the ingress
       assertion on a full send queue watches for it.
   * - ``pbuf_sleep_control`` line 41, a wake delay of 0
     - The top's wake control takes a ``WAKE_DELAY`` of 0 as 1 before the
       wake command is sent, so the partition never receives 0. The wake
       delay check drives 0 through the register and judges it at the
       ports.
   * - ``pbuf_wake_control`` line 73, a spare count above 16
     - The register file writes 16 for any ``SPARE_COUNT`` value above 16,
       so the field never holds more.
   * - ``pbuf_wake_control`` lines 198 and 199, a bank state mismatch
     - This sets ``STATUS`` bit 2 when a partition's reported bank state
       differs from the top's for 15 cycles. Both count the same delay from
       the same wake command, so only a fault in the design sets it. The
       bench reads the bit after every drain and requires it low.

Project checks
--------------

The sign-off command does not simulate resets in four states or shift the
scan chains, so the project has short checks of its own for both. Each is a
make target, and each has a case under ``tests/cases`` on which it must fail
with the expected message, which CI runs.

Four-state reset
~~~~~~~~~~~~~~~~

``make four-state`` runs a short simulation of ``pbuf_slice`` in four
states, once on the RTL with the macro models and the kit's clock gate
model, and once on the synthesized netlists of the top and the partition
with the kit's cell models. Flops without reset start at x, so an output
that depends on one stays unknown until the logic behind it is loaded. The
testbench, ``tests/four_state/four_state_tb.sv``, drives every input to a
known value from the start, holds ``reg_rst_n`` low for 8 ``reg_clk``
cycles and ``rst_n`` for 48 ``clk`` cycles, and releases the register port
first. It then runs 200 idle cycles, a little traffic and 300 more idle
cycles. In the traffic every write port sends a four-beat and a six-beat
packet to its own queue, every egress port dequeues the three cells and asks
once for an empty queue (port + 4), and the register port reads ``ID``,
writes and reads back ``THRESHOLD0`` and reads an unmapped address.

From the first ``clk`` cycle after ``rst_n`` rises, every bit of every
control output is sampled between ``clk`` edges and must be 0 or 1. The
watched bits are taken from the top's port list by ``scripts/four_state.py``,
so an output added later is watched without a change to the testbench.

.. list-table::
   :header-rows: 1

   * - outputs
     - bits
     - checked
   * - ``wr<i>_ready``, ``dq<i>_ready``, ``rd<i>_valid``, ``rd<i>_eop``,
       ``rd<i>_empty``
     - 20
     - every cycle after reset
   * - ``reg_ack``, ``reg_error``
     - 2
     - every cycle after reset
   * - ``scan_out``
     - 20
     - every cycle after reset
   * - ``rd<i>_data``
     - 512
     - only while ``rd<i>_valid`` is high
   * - ``reg_rdata``
     - 32
     - only while ``reg_ack`` is high

The data buses are left out of the every-cycle check because the interface
defines them only with their valid signal (*Sobral-PBUF interface*, Ports
and Register port). The run also fails when the traffic does not complete,
that is, when a port has not written and read its 10 beats and one empty
response, or a register access goes unacknowledged, because a design that
never moves can look clean.

We run it on the synthesized netlists and not on the routed ones. After
stitching, ``scan_out`` carries the last flop of each chain, which in
functional operation is a data flop without reset, so those bits are x
until it is loaded (15 of the 20 bits on a first routed top), while every
other control output was known there too.

``make four-state-case`` runs the same testbench on
``tests/cases/four_state_bad``, a stand-in with the slice's ports in which
``dq2_ready`` comes from a flop without reset and ``rd3_eop`` is undriven.
It passes only when the check fails with exactly those two outputs, x and z
in every cycle.

Scan shift through the slice
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make scan-shift-slice`` simulates the top's netlist as written after
routing, with the partition's routed netlist in its four instances, the
kit's cell models and the macro models. It uses the testbench of the
partition's ``make scan-shift`` (``tests/scan/scan_shift_tb.sv``), and
``scripts/scan_files.py`` builds the chain table for it from the two chain
plans of the scan stitch stage. The slice has 20 chains. Top chain
4k + j runs through chain j of ``u_group<k>`` for chains 0 to 15, chains 16
to 18 are the top's own on ``clk``, and chain 19 is on ``reg_clk``. With
``scan_en`` high and the functional inputs left open, every chain is fed a
random bit in each cycle of its clock for twice the length of the longest
chain, and every ``scan_out`` bit is compared from the cycle in which the
first bit can arrive. ``clk`` runs at 100 MHz and ``reg_clk`` at half that
rate, so a chain stitched on the wrong clock comes out of step.

``make scan-shift-slice-case`` runs it on ``tests/cases/scan_shift_slice_bad``,
a small top with four whole partitions, an inverter between ``scan_in[6]``
and its partition chain, and chain 19 clocked by ``clk``. It passes only
when chains 6 and 19 fail and no other chain does.

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - run
     - design
     - result
   * - ``four-state``
     - RTL
     - pass, 42 bits known in each of 676 cycles after reset
   * - ``four-state``
     - synthesized top and partition
     - pass, 42 bits known in each of 676 cycles after reset
   * - ``four-state-case``
     - stand-in
     - fails as it must: ``dq2_ready`` x, ``rd3_eop`` z
   * - ``scan-shift-slice``
     - routed top and partition of the final sign-off runs
     - pass, chains 0 to 15 of 1296 or 1297 flops, 16 to 18 of 2014 or
       2015, chain 19 of 83
   * - ``scan-shift-slice-case``
     - hand-written top
     - fails as it must, on chains 6 and 19
   * - ``scan-shift``
     - routed partition
     - pass, unchanged with the shared testbench

Timing and IR drop across the levels
------------------------------------

The sign-off command judges the partition and the top one at a time, and
times the top against the partition's Liberty view. Paths inside the four
partitions, the clock arrival at their flops and the sum of the two levels'
IR drop are therefore left out, and three checks of our own cover them. All
three run after both levels are routed and write their results to
``build/timingchecks/``. Each has a failing case in ``tests/cases/`` and a
``-case`` target that passes only when the check fails on it with the
expected messages.

Flat timing
~~~~~~~~~~~

``make flat-timing`` times the whole slice in OpenSTA, with the partition's
routed netlist linked in for ``u_group0`` to ``u_group3``. The top's SPEF is
extracted from its routed database by the router (``scripts/extract_top.tcl``,
one file for SS and one for FF, both from the kit's single set of extraction
rules). The extraction stops on shorts and opens, so an unclean top fails
the check there. The partition's SPEF of each corner comes from its final
views. ``TIMING_LAYOUT`` points the check at another build folder, such as a
trial route, and ``TIMING_BUILD`` keeps its results apart.

Read one by one, with ``read_spef -path`` for each instance, the two levels'
parasitics both stop at the partition pins, and OpenSTA then leaves every net
that crosses a partition edge partly unannotated (8,150 drivers on a first
routed top). ``scripts/merge_spef.py`` therefore writes one SPEF a corner in
which each such net is joined at the pin, with the couplings kept as
capacitance to ground. On that top it joined 8,162 nets and
moved the worst setup slack from -6.9 ps to -21.5 ps, since the wire inside
the partition now loads the top's driver.

Each mode (functional and scan shift, from the top's own constraints) is
timed at SS and at FF in a session of its own, with the libraries that the
flow reads at those corners and the register files' and banks' typical
views. The banks get the partition's 10% derate, which the top's
constraints do not name.

The top ties low the enable of one write lane's data clock gate in each
partition (lane 1 in P0 and P3, lane 4 in P1 and P2). OpenSTA propagates
that constant through the gate and holds its clock off even in scan shift,
where ``scan_en`` is free and the gate's ``SE`` pin passes the clock on
silicon; the 128 flops behind each such gate then launch nothing, and the
next flop on each of their chains has no timed path into ``SI`` (512
unconstrained endpoints in every mode and corner of the first routed top).
Each session therefore finds, right after linking and from the netlist's
ties alone, every clock-gate enable held at 0, and takes it off its tie once
the parasitics are read, before any timing. The gate then passes the clock
in both modes; in the functional mode this times flops that never clock,
which only adds paths. The opened enables are written to ``held_gates.txt``
and are the only unconstrained endpoints that the check leaves out, by name.
The check fails on:

* negative setup or hold slack in any mode and corner,
* a driver with loads whose net has no parasitics, or has them only in part
  (drivers with no load have no wire and are only counted),
* any unconstrained endpoint (``check_setup -unconstrained_endpoints``),
* a SPEF that does not match the netlists (any warning while it is read),
* a missing input, a session that stops, or a logic cell without a timing
  view (fill and tap cells are linked as empty boxes).

It prints setup and hold WNS and TNS for each run and the three worst
endpoints of each check, and ``build/timingchecks/flat/MODE_CORNER/``
keeps the full paths.

Clock arrival at the port flops
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make port-clocks`` takes the functional sessions of the flat timing at SS
and FF. For every flop that captures from a top port or launches to one,
inside the partitions too, it reads the clock arrival midway between early
and late, and compares it with the mean over all flops of the same clock.
Clock gates and macros are not counted as flops, as in the sign-off
command's own clocks check. The flops are grouped by port:

.. list-table::
   :header-rows: 1

   * - group
     - ports
     - clock
   * - ``wr*``
     - write ports and ``wr<i>_ready``
     - ``clk``
   * - ``rd*``
     - read ports and ``rd<i>_credit``
     - ``clk``
   * - ``dq*``
     - dequeue ports
     - ``clk``
   * - ``reg_*``
     - register port
     - ``reg_clk``
   * - ``scan``
     - ``scan_in``, ``scan_out``
     - ``clk``, ``reg_clk`` for chain 19

The resets reach only their synchronizers and ``scan_en`` reaches every
flop, so neither belongs to a group. For each group and corner the check
prints the insertion delay (least, mean and largest), the clock's mean and
the skew, the largest distance of a port flop from that mean. The bar is the
one that ``signoff help timing`` gives for the clocks check on ASAP7: every
port register within 5% of the period or 30 ps of the mean, whichever is
wider. That is 50 ps for ``clk`` and 250 ps for ``reg_clk`` in the
functional mode. A group with no flop found fails.

IR drop over the levels
~~~~~~~~~~~~~~~~~~~~~~~

The specification allows 3% of static drop on a rail. The partition's
sign-off limits give it 1% and the top's give it 2%, and because the drops
add, ``make ir-levels`` reads each level's worst static drop per supply net
from the ``ir`` check of its whole sign-off run
(``build/signoff/bank_group-a0/report.json`` and
``build/signoff/slice-a0/report.json``), adds them for each net, and fails
above 3% or when a level gives no figure for a net.

Results
~~~~~~~

The checks were run on the layouts of the final sign-off runs: the
partition built from the RTL at commit 2271b24, and the top rebuilt at
commit 5dffb53 with the register files' own grid, no router violation at
either level. The flat timing sessions are those of commit 549a9bd.

.. list-table:: Flat timing (ps)
   :header-rows: 1

   * - mode, corner
     - setup WNS
     - setup TNS
     - hold WNS
     - unconstrained endpoints
   * - functional, SS
     - 51.9
     - 0
     - 19.1
     - 0
   * - functional, FF
     - 232.5
     - 0
     - 9.9
     - 0
   * - scan shift, SS
     - 567.9
     - 0
     - 19.1
     - 0
   * - scan shift, FF
     - 802.1
     - 0
     - 9.9
     - 0

Setup and hold are met flat in both modes, every endpoint is timed, and the
check passes. Each session opened the same four clock-gate enables. On the
previous top (commit 2271b24), before the enables were opened, the same
check had failed on the 512 ``SI`` pins behind those gates in every mode and
corner, with every slack met. An earlier run failed scan shift by 4.2 ns on
the ``SE`` pins of the register port's chain, because the 1 ns bound between
the clocks caught ``scan_en``; the top's shift constraints now set that
bound between registers.

.. list-table:: Clock arrival at the port flops, functional mode (ps)
   :header-rows: 1

   * - group
     - flops
     - insertion at SS (min, mean, max)
     - skew at SS
     - skew at FF
     - bar
   * - ``wr*``
     - 548
     - 354, 361, 376
     - 14.2
     - 15.8
     - 50
   * - ``rd*``
     - 528
     - 356, 364, 382
     - 14.2
     - 10.1
     - 50
   * - ``dq*``
     - 76
     - 356, 371, 382
     - 14.2
     - 12.2
     - 50
   * - ``reg_*``
     - 80
     - 148, 148, 149
     - 0.4
     - 1.2
     - 250
   * - ``scan`` on ``clk``
     - 38
     - 354, 367, 386
     - 18.1
     - 21.0
     - 50
   * - ``scan`` on ``reg_clk``
     - 2
     - 148, 148, 148
     - 0.1
     - 0.3
     - 250

The mean arrival over all ``clk`` flops was 367.8 ps at SS and 216.5 ps at
FF, and every group passes (``make port-clocks`` on the top of commit
5dffb53).

.. list-table:: Static IR drop over the levels (worst point of each level)
   :header-rows: 1

   * - net
     - partition
     - top
     - sum
     - limit
   * - VDD
     - 0.896%
     - 0.919%
     - 1.815%
     - 3%
   * - VSS
     - 0.901%
     - 0.848%
     - 1.749%
     - 3%

``make ir-levels`` read the partition's whole run on commit 2271b24 and
the top's final whole run on commit 5dffb53, and passes. On the top of
commit 2271b24, before the register files had a grid of their own, the
top's share had been 3.94% and 4.08%, and the sums 4.83% and 4.98%.

Mutant survivors
----------------

The sign-off mutant check draws 30 mutants over all modules and 20 more in
control logic, for each revision apart, because b0's compaction logic
changes the draw. CI runs a0's draw only, so b0's is run by hand
(``make mutants REV=b0``) and in the whole sign-off. The survivors below are
the ones that no test can catch. Some change no output in any state that the
slice can reach, which the check's proof did not settle within its time on a
design of this size. The others change nothing that the interface defines at
the ports. Each was traced through the RTL to its last use, and any other
survivor is answered with a sharper test.

.. list-table:: Mutants caught
   :header-rows: 1

   * - revision
     - all modules
     - control logic
     - commit
   * - a0
     - 26 of 30, one more proved equivalent
     - 17 of 20
     - 0b2e058
   * - b0
     - 28 of 30, one more proved equivalent
     - 17 of 20
     - 0b2e058

Both revisions pass both bars (85% over all modules, 70% in control
logic). a0 stood at 25 of 30 on commit 23a5c96, one short of the bar of 26.
Its survivor 15, the first flop of the register port's reset synchronizer
stuck at 1, let the port leave reset one ``reg_clk`` edge early. The
interface states the two-flop release as one ``reg_clk`` cycle more for an
access raised in the first cycle after it, and the last case of
``+test=reset_reg`` now checks that at the ports and catches the mutant in
both revisions (b0's survivor 15 too, so b0 rose from 27 to 28). The
mutant check was run alone (``make mutants``) for each revision on that
bench. b0 stood at 26 of 30 and 16 of 20 on
commit 338013e. It had two survivors that a port can show, one over all
modules and one in control logic, and the last two directed cases of the
compaction run now catch them (see `Compaction`_). In the first, the
move's source slot had bit 4 forced high in the step for slot 26, so a
cell in slots 32 to 47 with every lower slot free was moved from 16 slots
higher. In the second, a move start booked the drain lane for one cycle
instead of five, so a drain that became ready just after the start wrote
the move's beats into the drained cell.

The draw of ade5125 also held the decoded line of queue 0 in port 2's
request queue, the recent-dequeue bit of queue 10 and the valid bit of the
``INNER1`` write lane. Neither revision draws them now, so their rows are
gone.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - place and change
     - number
     - why the ports cannot show it
   * - Dequeue scheduler, bypass flag of port 2's oldest request, the flag
       gathered over queues 0 to 9 cleared in queue 10's term
     - a0 2, b0 1
     - The request select is a decoded queue number, one-hot or zero. When
       it selects queue 10, no earlier term has set the flag, so it is 0
       already.
   * - Dequeue scheduler, bypass flag of port 0's oldest request set
       whenever it asks for queue 1
     - a0 28, b0 29
     - Queue 1 belongs to port 1, so the request gets an empty response and
       makes no link read. The flag only chooses which link macro the
       pairing check compares, and that compare counts only when both
       dequeues make a link read, so no pairing changes.
   * - Queue manager, the queue compare of the drain clearing of the next
       register stuck at 1
     - a0 104, b0 105
     - A drain of entry e then also clears the deferred flag of another
       queue's next register that names e. A valid next register holds a
       deferred flag only while its cell waits in that entry, and an entry
       holds one cell, whose own queue the drain names. In another queue's
       register that names e the flag is clear already, or the register is
       invalid, and every load of the register writes the flag anew.
   * - Write allocator, the search miss counter of a port counts on past 2
       instead of holding there
     - a0 102, b0 102
     - After three missed searches in a row a cell may start a wake on
       demand or take any awake bank. The counter then runs through 3, 0
       and 1 instead of holding, so a cell that cannot act at once (a wake
       under way, or the last wake too recent) gets its next chance up to
       three cycles later. The interface fixes no cycle for a wake or a
       placement, so only the length of a wait changes.
   * - Write allocator, reset value of the write lane counter of port 3 set
       to 4
     - a0 99, b0 99
     - The counter only feeds the send wait of the port's next grant, which
       for the outer port 3 is 0 while the counter is 4 or less (offset
       ``3 + o(3)`` = 4). The wait stays 0 through the count down, and no
       grant changes.
   * - Deferral buffer, read enable of one macro stuck at 1
     - a0 20
     - The macro reads in idle cycles too. Its output reaches the read and
       drain lanes only with their valid bit, and lane data registers load
       only with valid, so only power changes. The RTL states the gating
       rule as an assertion in the deferral buffer (the read enable is high
       exactly in the four rows of a drain or direct read), and the mutant
       check reads the RTL without its assertions.
   * - Write allocator, one candidate's head bit of bank 2 stuck at 1 in the
       class of bound banks with heads
     - a0 0
     - The bit only reaches the third class of the placement preferences,
       the first class has a head bit of its own. It adds bank 2 to the
       third class only when the bank is bound to the port and holds none
       of its heads, and such a bank is in the first class too. The third
       class is looked at only when the first is empty, so the pick, its
       send wait and the found flag never change.

Assumptions
-----------

These points of the interface were open to more than one reading, and the
testbench takes the reading given here.

.. list-table::
   :header-rows: 1

   * - text
     - reading
   * - ``SPARE_COUNT``: "[4:0] empty banks kept awake, 0 to 16 (larger
       values read back as 16)"
     - Only the field [4:0] is tested (a write of 31 reads 16). A write
       with higher bits set is not tested, and the model accepts either the
       clamped field or 16.
   * - "three ``clk`` edges after ``rst_n`` falls", "low in every cycle in
       which that logic is held in reset"
     - The port logic is in reset from edge 3, so the ready outputs
       sampled on edge 4 are low. Transfers on edges 1 to 3 are lost.
   * - "low from the fourth cycle after ``rst_n`` falls"
     - The fourth cycle starts at edge 4, so the response outputs sampled
       on edge 5 are low. The first cycle after the fall is the one that
       starts at edge 1.
   * - "``wr<i>_ready`` and ``dq<i>_ready`` are low in every cycle in which
       that logic is held in reset" (after ``rst_n`` rises)
     - The release is not given to the cycle, so ready may rise on any edge
       after the rise. A transfer taken then must not be lost.
   * - "The slice takes beats again within 8 ``clk`` cycles after ``rst_n``
       rises"
     - With valid held through the reset, the first beat is accepted on one
       of the first 8 edges after the rise.
   * - "gives its credits by pulsing ``rd<j>_credit`` ... after reset"
     - The first credit pulse comes in the cycle after those 8.
   * - "When the response ends, the credits it did not use come back"
     - Refund timing is not checked cycle by cycle. The exact count is
       checked at rest, where it must equal the credits given less the
       beats used.
   * - "its acknowledge does not rise until the core has left reset" and
       "may still be acknowledged in the first cycles of the reset"
     - ``reg_ack`` may rise in the first four ``reg_clk`` edges after
       ``rst_n`` falls (a two-flop synchronizer and an output register),
       and the access then counts as finished before the reset. It must not
       rise later while ``rst_n`` is low or in the first two ``clk`` cycles
       after it rises. The sweep uses resets of 30 cycles, so the two
       cases cannot meet.
   * - When a bank is bound by a write
     - A cell placed in an empty, unbound bank binds the bank to the cell's
       egress port, as the placement preferences imply. The binding check
       of the wakes run relies on this.
   * - When a bank's binding ends
     - An empty bank that is not waking has no binding, so with
       ``SPARE_COUNT`` 0 it goes back to sleep (the deferral run waits for
       ``BANK_AWAKE`` to read 0 between steps).
   * - Which banks the spares are after reset
     - The first sleeping banks in order, so with a spare count of 4 the
       awake banks are 0 to 3.
   * - "``dq<j>_ready`` is high only when the count holds four credits or
       more and a request token is free"
     - Read both ways, so ready is also high whenever the count holds four
       or more and a token is free, after the four credits and the token
       that an accepted request takes at once. At rest with four tokens and
       16 credits or more, four requests are taken in four consecutive
       cycles.
   * - 16 requests in 16 cycles
     - Request tokens come back only when the top takes a request, so
       acceptance of one request a cycle is not required. The run checks
       that all 16 are taken and answered in order, and prints the cycles.
   * - Latency limits of 11, 7 and 7 cycles without contention
     - Printed per response in the latency run, which fails only above the
       limit of 12.
   * - ``STATUS[3]``: "a move is under way (b0)"
     - High at least from a move's start to its relink or abandon. The
       compaction run requires only that some read during moves sees it.
   * - "During a move its target slot is taken, so ``FREE_CELLS`` reads one
       less until the move ends"
     - While moves may run, a read is accepted from one less than the
       free count of the cells that the testbench holds before and after it,
       up to that count plus the dequeue requests still unanswered, whose
       cells may already be freed. The exact count is required at rest. The
       two-less case after a dequeue of the moving cell is not required.
   * - "a move starts only when no request waits at the top"
     - A request for another slice's queue waits at the top like any other,
       so polls of queue 63 hold moves off.
   * - A cell "finds no bank and no wake for its port"
     - With ``SPARE_COUNT`` 0, a port's cells go into its awake banks with
       a free slot whatever their heads, and a bank wakes for the port only
       when those are full. The layouts of the compaction run rely on this.
