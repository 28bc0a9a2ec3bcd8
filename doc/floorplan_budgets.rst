Partition port budgets
======================

The bank-group partition is timed on its own, so every path that crosses its
edge is split between the partition and whatever lies outside it. This page
shows how we split the 1,000 ps of ``clk`` and where the partition's port
delays come from. The slice's own port budgets are the specification's and
are not repeated here.

Floorplan figures
-----------------

The split rests on the frozen outline (*Floorplan*, sections *Top* and
*Outline at RTL freeze*), and on the rule that every partition output comes
straight from a register and every input reaches a register through at most
one multiplexer.

.. list-table::
   :header-rows: 1

   * - item
     - size
   * - partition
     - 105.144 um wide, 135.810 um high
   * - channel between P0 and P1, and between P2 and P3
     - 4.0 um, against a limit of 10 um
   * - top region between P1 and P2
     - 125.7 um wide (216.312 to 342.048 um)
   * - lane and bus registers
     - near the middle of the partition, so about 52.6 um from its east and
       west edges
   * - north strip above the partitions
     - about 5 um
   * - margin on the south edge
     - about 2 um

Lanes and control buses
-----------------------

A lane beat leaves a lane register in one partition and is taken by the lane
register of the next one. In the worst case the beat crosses the top region
(P1 to P2, with the top's direct-read multiplexer on the read lanes), so it
travels about 52.6 + 125.7 + 52.6 = 231 um in one cycle. The up and down
buses, the drain lane and the partition's reset follow the same pattern, with
the top's entry and exit registers in place of the neighbour's. We split the
cycle in three parts.

.. list-table::
   :header-rows: 1

   * - part
     - owner
     - share
     - what it holds
   * - register to east or west pin
     - sending partition
     - 350 ps
     - clock to output of the lane register (about 120 ps at SS in
       synthesis), about 52.6 um of wire and a buffer
   * - channel or top region
     - top
     - 250 ps
     - up to 125.7 um of wire, one multiplexer, and the difference in clock
       arrival between the two partitions
   * - pin to register
     - receiving partition
     - 400 ps
     - about 52.6 um of wire, one multiplexer and the setup time

The partition's output delay is then 1,000 - 350 = 650 ps and its input delay
1,000 - 400 = 600 ps. The 30 ps of setup uncertainty is taken from each
side's own share, as its constraints apply it. For example, a beat on
``wi_out`` that leaves P1's register 180 ps after the clock still has 140 ps
of its 320 ps before it must reach the edge, and P2 has 370 ps from its pin
to the setup of its own register, of which the wire and multiplexer take about
80 ps. We keep most of the slack inside the partitions because the top sees
them only through their timing views.

The top's share holds more than twice the wire of either partition's share.
With the platform's figures for M4, 0.0203 kohm and 0.189 fF a micrometre,
the 125.7 um run has about 2.6 kohm and 24 fF, so the wire alone adds
about 0.5 RC, 30 ps, if it is not buffered. That leaves about 220 ps of the
250 ps share for the driving buffer's delay into that load, the multiplexer
and the difference in clock arrival, which stayed within 24 ps of the
clock's mean at the port flops of both revisions in release 1.3. The crossings are timed whole, with extracted parasitics, in the flat timing of
the slice, which in release 1.3 left at least +24.9 ps of setup at SS on
every path of a0, and in b0 missed by 0.1 ps at one endpoint in the top's
dequeue scheduler (run record *Release 1.3*).

Own ports
---------

The write, read and dequeue ports of the slice meet the partition's north and
south pins through the top's port buffer and a few micrometres of wire in the
north strip or the south margin. We give the top 50 ps for that, so the
partition's budget is the slice's budget plus 50 ps.

.. list-table::
   :header-rows: 1

   * - partition ports
     - input delay
     - output delay
     - slice budget
   * - ``wr_valid``, ``wr_data``, ``wr_queue``, ``wr_eop``, ``wr_ready``
     - 450 ps
     - 450 ps
     - 400 ps
   * - ``rd_valid``, ``rd_data``, ``rd_eop``, ``rd_empty``, ``rd_credit``
     - 500 ps
     - 500 ps
     - 450 ps
   * - ``dq_valid``, ``dq_queue``, ``dq_ready``
     - 600 ps
     - 600 ps
     - 550 ps
   * - lanes, up and down buses, ``rst_n``, ``scan_in``, ``scan_out``
     - 600 ps
     - 650 ps
     - none

Every minimum delay is 0. In scan shift every port of the partition gets
4.0 ns, as the slice's ports do. The two budgets of a path then leave 2 ns of
the 10 ns period for the strip and the top's buffers.

Note that the dequeue input leaves the partition only 370 ps after the
uncertainty, so ``dq_valid`` must reach its register through very little
logic. The first synthesis met it with no time to spare (the credit counter
of the egress unit is the latest path).
