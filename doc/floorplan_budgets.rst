Partition port budgets
======================

The bank-group partition is timed on its own, so every path that crosses its
edge is split between the partition and whatever lies outside it. This page
shows how we split the 1,000 ps of ``clk`` and where the partition's port
delays come from. The slice's own port budgets are the specification's and
are not repeated here.

Floorplan figures
-----------------

The split rests on the floorplan of the plan (*Sobral-PBUF specification*,
section *Partitions and positions*), and on the rule that every partition
output comes straight from a register and every input reaches a register
through at most one multiplexer.

.. list-table::
   :header-rows: 1

   * - item
     - size
   * - partition
     - about 106 um wide, 118 um high
   * - channel between P0 and P1, and between P2 and P3
     - at most 10 um
   * - top region between P1 and P2
     - about 58 um wide
   * - lane and bus registers
     - near the middle of the partition, so about 53 um from its east and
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
travels about 53 + 58 + 53 = 164 um in one cycle. The up and down buses, the
drain lane and the partition's reset follow the same pattern, with the top's
entry and exit registers in place of the neighbour's. We split the cycle in
three parts.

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
       synthesis), about 53 um of wire and a buffer
   * - channel or top region
     - top
     - 250 ps
     - up to 58 um of wire, one multiplexer, and the difference in clock
       arrival between the two partitions
   * - pin to register
     - receiving partition
     - 400 ps
     - about 53 um of wire, one multiplexer and the setup time

The partition's output delay is then 1,000 - 350 = 650 ps and its input delay
1,000 - 400 = 600 ps. The 30 ps of setup uncertainty is taken from each
side's own share, as its constraints apply it. For example, a beat on
``wi_out`` that leaves P1's register 180 ps after the clock still has 140 ps
of its 320 ps before it must reach the edge, and P2 has 370 ps from its pin
to the setup of its own register, of which the wire and multiplexer take about
80 ps. We keep most of the slack inside the partitions because the top sees
them only through their timing views.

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
