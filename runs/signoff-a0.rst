Whole sign-off of a0
====================

Each level was judged by ``signoff run`` on its whole configuration, the
partition first, one run at a time. The layouts of the final runs were built
from the RTL in a clean build folder at commit 2271b24 (RTL at 98e3617,
outline frozen), on 4 threads: partition +44.5 ps setup at SS and +10.7 ps
hold at FF, top +27.3 ps and +10.6 ps, no router violation at either level.

Partition
---------

.. list-table:: Whole runs of the partition
   :header-rows: 1

   * - run
     - layout
     - failed
     - figures
   * - 1
     - first taller outline (23cd515)
     - gatesim, ir, clocks, record
     - gatesim: a queue-manager check fired at the first edge of every
       random start; ir: 1.39% VDD, 1.06% VSS (limit 1%); clocks: only the
       stale pending row, the pin slew now passes
   * - 2
     - seven M6 pairs (54ee402)
     - gatesim, ir, record
     - gatesim: the scheduler's check, from seeds 1 and 3; ir: 1.37% VDD at
       the east edge's port buffers
   * - 3
     - M5 straps to both core edges
     - ir, record
     - ir: 1.0087% VDD at a clock leaf buffer; record: the pending row
       had been removed after the run read it
   * - final
     - eight M6 pairs (2271b24)
     - see below
     - see below

Causes and fixes, in order:

* Gate-level runs start every flop at a random value, RTL flops included,
  and the core reset reaches the top's units through a register pipeline.
  The units' own checks fired in the first cycles, before reset had acted.
  The checks of seven units now start once reset has reached them (commits
  c3029f6 and 98e3617); both netlists stayed the same bit for bit.
* Static IR drop: the taller outline had left the top 19 um of the north
  band without an M6 strap, and the last VDD strap on M5 fell outside the
  core, beside the 1,637 port buffers of the east edge. Twenty M5 pairs now
  reach both edges and eight M6 pairs are spread over the height:

  .. code-block:: text

     FAIL  ir  fail drop/VDD: 1.3856 % (at most 1), 9.7 mV at input7529 (103.761, 128.79)
     FAIL  ir  fail drop/VDD: 1.3711 % (at most 1), 9.6 mV at input8531 (103.815, 99.63)
     FAIL  ir  fail drop/VDD: 1.0087 % (at most 1), 7.06 mV at clkbuf_leaf_39_clk (100.44, 79.65)
     PASS  ir  2 of 2 items passed

* The clock pin slew at TT (72.4 ps on one pin in the first route) passes
  since the tree limits each register pin's slew and a cluster's span.

The final run passes every check that applies:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed    (0.90% VDD, 0.90% VSS, limit 1%)
   PASS  gatesim      22 of 22 items passed
   PASS  clocks       10 of 10 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS bank_group-a0: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its figures stand in ``runs/signoff.csv`` (setup slack +47.6 ps, hold
+10.6 ps, 3,791.8 um2 of cells, 21.1 mW). The command's own notes say what
it left out or estimated, and they hold for this pass: the DRC deck ran on
36 of the die's 154 windows; ASAP7 has no LVS deck, so the GDS's metal was
traced to the cells' pins and no device was extracted; the banks are black
boxes in the GDS, and their timing views are typical only, so paths that
touch them, and power and IR drop, are estimates; 19,822 DRC markers lie in
twelve rules that stock blocks break too and are not judged.

Top
---

A first whole run of the top, on the layout with seven M6 pairs in the
partitions, was stopped after 30 minutes to make way for the final layouts.
Every check it had reached had passed, slack (42 items, both modes at SS and
FF) among them. The final run, on the partition that passed above:

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  power        4 of 4 items passed
   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 3.9384 % (at most 2), 27.6 mV at u_scheduler.u_deferral.u_low.u_macro (264.028, 68.784)
         fail drop/VSS: 4.075 % (at most 2), 28.5 mV at u_scheduler.u_deferral.u_low.u_macro (264.028, 68.4)

When this record was written the run was still in its DRC check (89 of 162
windows done) and in the timing audits of the clocks and constraint checks,
so drc, mutants, clocks, sdc, constrained, exceptions, levels and record had
not reported, and the run had written no verdict. Every other check had
passed: lock, placement, size, design, structure, grid, equiv, rtl,
crossings, routing, lvs, bench, macros, coverage, parasitics, electrical,
slack, corners, power and gatesim.

The top's static drop is worst at the deferral buffer's register file. Each
register file draws the 0.7 mW that the limits give it, through M4 supply
pins that only the top's M5 straps feed (0.12 um wide at 5.4 um, so one or
two pairs over an 8.36 um wide macro). The drop is about twice the top's
share, and added to the partition's it gives 4.83% on VDD and 4.98% on VSS
against the 3% of the specification (``make ir-levels``). A denser feed over
the register files, on M5 and from M6, is the next work; it was not tried
in this pass. Both misses stand in ``signoff/pending``.

The top is timed by the partition's Liberty views as given; the project's
flat timing covers the four partitions with their own parasitics (see the
verification document, Timing and IR drop across the levels).
