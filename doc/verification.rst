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
A watchdog stops a run after 40,000 ``clk`` cycles.

Scoreboard
~~~~~~~~~~

Responses on a port are matched to that port's requests in order. For each
request the scoreboard checks:

* a request for another port's queue or for queue 32 or above gets exactly
  one beat with ``rd<j>_empty`` high and ``rd<j>_valid`` low;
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

From the first ``clk`` edge after ``rst_n`` has fallen, ``wr<i>_ready``,
``dq<i>_ready``, ``rd<i>_valid`` and ``rd<i>_empty`` must be low, and the
scoreboard forgets every packet, request and credit. The drivers keep a
fresh first beat on every write port through the reset, and each port must
take it on one of the first 8 edges after ``rst_n`` rises. The traffic
manager starts its credit pulses in the cycle after those 8. ``reg_ack``
must be low from the first ``reg_clk`` edge after ``reg_rst_n`` has fallen.
Outputs are not judged during the power-on reset until it has lasted 8
cycles, because a netlist starts from unknown values.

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
     - From reset, all four write ports at full rate with packets of 4, 8,
       12 and 16 beats, random data, each ingress port on its own two queues
       of every egress port (so all 32 queues are active). The traffic
       manager dequeues all four ports at full rate with 64 credits each.
       Over a 2,000-cycle window after 600 cycles of warm-up it prints
       ``FIGURE write_beats_per_kcycle`` and ``FIGURE read_beats_per_kcycle``
       (beats per 1,000 cycles over four ports, goal 4000), then drains and
       prints ``FIGURE contention_cycles`` from ``CONTENTION``.
     - R1 cold start at full rate, R2, R8, throughput, activity for power
   * - ``+test=latency``
     - ``WAKE_DELAY`` 1 and ``SPARE_COUNT`` 16, so all banks are awake.
       One cell is written into each of a port's 8 queues, then into each
       of a second port's, so that with empty banks the first port's cells
       take banks 0 to 7 and the second's banks 8 to 15. The pairs (1, 0),
       (0, 1), (3, 2), (2, 3) give every port cells in near and far banks.
       Each cell is then dequeued alone, with empty and foreign polls. It
       prints ``FIGURE dequeue_latency_cycles``, the worst over all cases,
       and fails above 12.
     - R9
   * - ``+test=reset_core``
     - Random traffic on all ports. A core reset while a register write is
       under way (the write must be applied after reset), one while a read
       is under way (it must return the reset value), and one with the
       register port idle, followed by an access in the first ``reg_clk``
       cycle after ``rst_n`` rises. Registers must be back at their reset
       values, every write port must take a beat within 8 cycles, and the
       traffic after each reset is checked to the end.
     - R15, core reset alone
   * - ``+test=reset_reg``
     - Random traffic on all ports. Register port resets during a write,
       while the acknowledge of a read is high, and just after a request
       rises, each followed by an access in the first ``reg_clk`` cycle
       after release. The abandoned write may or may not be applied, other
       registers must keep their values, and the traffic must carry on
       unchanged to the final drain.
     - R15, register port reset alone
   * - ``+test=wakes``
     - ``SPARE_COUNT`` 0 until every bank sleeps, then one cell written and
       read back. Then two bursts of 40 packets per write port at full rate
       with no dequeue, so banks fill and wake one after another, while
       ``WAKE_DELAY`` is rewritten between 40 and 3 every 37 cycles. After
       each burst ``STATUS`` must show the deferral buffer empty and no
       state disagreement. ``WAKES`` and ``DEFERRED_CELLS`` must have
       counted.
     - case 6, R1 wake with the awake banks full, R2, R14, R17
   * - ``+test=deferral``
     - ``SPARE_COUNT`` 0 and ``WAKE_DELAY`` 50. Twelve times, two one-cell
       packets for two queues of one port are written while its bank wakes,
       and the second queue is dequeued 2 to 84 cycles later, then the
       first, so that direct reads meet drains. Then 16 cells are each
       dequeued 0 to 15 cycles after their last beat, while their write may
       still be under way.
     - case 2, R3
   * - ``+test=order``
     - All banks awake. Banks are bound to ports 0, 1 and 3 by single cells,
       then write ports 0 and 3 send cells back to back alternating between
       a far and a near bank. All four ports then issue shuffled requests
       over their queues with foreign, unused and empty queues mixed in.
       Then 16 requests back to back on port 0 with 64 credits, 300 empty
       polls on port 2 with slow credit return, and a check that with
       credits held back the port takes exactly the held count less three
       polls, first from the count left by the polls and then from a
       count saturated at 255 (252 polls).
     - R4, R6, case 4, case 5
   * - ``+test=gaps``
     - Eight rounds in which write ports 0 and 2 start packets for queue 5,
       and ports 1 and 3 for queue 6, in the same cycle. Then random lengths
       of 1 to 16 beats, 30% valid gaps inside cells, random queues shared
       by all ports, and credits returned at 70% of the beat rate.
     - case 1, R5
   * - ``+test=onecell``
     - Four one-cell queues. For offsets from -12 to +4 cycles between the
       dequeue of the only cell and the last beat of the next one, every
       port at once. The first dequeue must return the old cell, the second
       the new one, and the third an empty response.
     - R7
   * - ``+test=admission``
     - Thresholds of 3 and 2 cells: six one-cell packets and two three-cell
       packets with no dequeue, and two packets to queue 40. Exactly three
       packets must be dropped on each of ports 0 and 1, whole, with
       ``QUEUE_CELLS`` and ``CELLS_WRITTEN`` to match. Then the buffer is
       filled from all four write ports with port 0's queues, alternating
       0 and 4 (8 and 12, and so on); the write ports must stop with
       ``FREE_CELLS`` at 0 and nothing dropped. Queues 4, 12, 20 and 28 are
       then dequeued by 128 cells, and 16 cells for port 1's queues must be
       accepted and read back.
     - R16, case 3
   * - ``+test=registers``
     - Reset values of every register, the writable fields and their
       widths, ``SPARE_COUNT`` above 16, and the error flag for writes to
       read-only registers and accesses to unmapped addresses, including
       ``THRESHOLD`` and ``QUEUE_CELLS`` of queue 32.
     - register map

R10 to R13 and R18 concern the floorplan, routing, the b0 revision and scan,
and are covered by the flow's own checks. R17 relies on the partition's
assertion on an access to a sleeping bank, which every run with wakes and
sleeps exercises.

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
passes only when the checker rejects the copy.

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

A full build takes about 100 seconds and the eleven runs together about
1.5 seconds on RTL.

Loops in the run sequences that call timed tasks have bounds held in
variables, because a constant bound lets the simulator unroll them and the
generated code then takes many minutes to compile.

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
   * - "from the cycle after ``rst_n`` falls"
     - Outputs updated on the first ``clk`` edge after the fall are low.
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
   * - "its acknowledge does not rise until the core has left reset"
     - ``reg_ack`` must not rise while ``rst_n`` is low or in the first two
       cycles after it rises.
   * - When a bank's binding ends
     - An empty bank that is not waking has no binding, so with
       ``SPARE_COUNT`` 0 it goes back to sleep (the deferral run waits for
       ``BANK_AWAKE`` to read 0 between steps).
   * - Which banks the spares are after reset
     - The first sleeping banks in order, so with a spare count of 4 the
       awake banks are 0 to 3.
   * - 16 requests in 16 cycles
     - Request tokens come back only when the top takes a request, so
       acceptance of one request a cycle is not required. The run checks
       that all 16 are taken and answered in order, and prints the cycles.
   * - Latency limits of 11, 7 and 7 cycles without contention
     - Printed per response in the latency run, which fails only above the
       limit of 12.
