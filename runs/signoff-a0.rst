Whole sign-off of a0
====================

Each level was judged by ``signoff run`` on its whole configuration, the
partition first, one run at a time. Both levels were built from the RTL in
a clean build folder at commit 2271b24 (RTL at 98e3617, outline frozen), on
4 threads: partition +44.5 ps setup at SS and +10.7 ps hold at FF, top
+27.3 ps and +10.6 ps, no router violation at either level. The partition's
final run is on that layout. The top was then rebuilt in the same folder,
from its floorplan on, with the register files' own grid (commit 5dffb53),
and its final run is on that layout.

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
FF) among them.

The second run, on the top of commit 2271b24 over the partition that passed
above, was cut short when the session that ran it ended. It had passed
lock, placement, size, design, structure, grid, equiv, rtl, crossings,
routing, lvs, bench, macros, coverage, parasitics, electrical, slack,
corners, power and gatesim, and failed static IR drop at the register
files:

.. code-block:: text

   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 3.9384 % (at most 2), 27.6 mV at u_scheduler.u_deferral.u_low.u_macro (264.028, 68.784)
         fail drop/VSS: 4.075 % (at most 2), 28.5 mV at u_scheduler.u_deferral.u_low.u_macro (264.028, 68.4)

The register files' M4 supply pins were fed only by the top's M5 straps,
one pair of 0.12 um over each 8.36 um wide file, and a file's 6.2 mW (the
figure of the command's IR run) ran along that strap to M6 straps 17.1 um
apart. Cells beside the files read up to 21 mV of drop from the same
straps. Each register file now has a grid of its own (commit 5dffb53): eight
M5 pairs across its supply pins and four M6 pairs to the M7 straps over it,
which the floorplan document explains with the global-route counts that
chose four M6 pairs. The top was rebuilt from that commit's floorplan on 4
threads: no router violation, +30.9 ps setup at SS and +9.8 ps hold at FF
in the flow's final report, 3,094 hold buffers at global route.

A third run, on that layout with 8 threads, passed 24 checks, IR drop
among them, but its clocks, sdc, constrained and exceptions checks stopped
with an error: the command's constraint audits, one thread a mode over the
top's 1,230 ports, had not finished within its 60-minute time-out (954
ports done in func, 811 in shift). The top's configuration now sets
``patience = 3``, which triples the command's time-outs (commit 5699882).

The final run, on the same layout with 8 threads, took 93 minutes:

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 162 of the die's 810 windows; --seed draws others
   PASS  clocks       16 of 16 items passed
   PASS  constrained  19 of 19 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          23 of 23 items passed
   OPEN  goals        1 of 3 items passed
           fail bench_write_beats_per_kcycle: 3738 (at least 4000) [open: ... (design review D2)]
           fail bench_read_beats_per_kcycle: 3668 (at least 4000) [open: ... (design review D2)]
   SIGNOFF OPEN slice-a0 (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

The static drop at the top is now 0.92% on VDD (6.4 mV, at a register
file of the linked list) and 0.85% on VSS (5.9 mV, in P3's pins), against
2%; added to the partition's it gives 1.815% on VDD and 1.749% on VSS,
against the specification's 3% (``make ir-levels``, which passes). Every
check passed but goals, which stays open on the two throughput figures of
``signoff/pending`` (design review D2), so the verdict is SIGNOFF OPEN and
the top is not signed off. The run's figures stand in ``runs/signoff.csv``
(setup slack +69.8 ps, hold +9.9 ps, 5,699.9 um2 of the top's cells,
136.8 mW for the slice). The command's notes hold as for the partition: the
DRC deck ran on 162 of the die's 810 windows, and 91,434 markers lie in 16
rules that stock blocks break too and are not judged; the register files
are black boxes in the GDS, taken as their LEF pins; no device was
extracted; the banks' and register files' views are typical only. Five
mutants survived, the five of the top that the verification document
explains.

The top is timed by the partition's Liberty views as given; the project's
flat timing covers the four partitions with their own parasitics (see the
verification document, Timing and IR drop across the levels).

Rebuild from a clean checkout
-----------------------------

A clone of commit e5b1f87, with an empty build folder, ran the layout steps
of ``make signoff`` one after another (``synth-bank_group``,
``bank_group-abstract``, ``synth-slice``, ``bank_group-final``,
``slice-final``) on 4 threads in 10.5 minutes. Both levels' final DEF files
came out identical, byte for byte, to those of the layouts judged above. The
project's checks then ran in that clone (``floorplan-check-routed``,
``floorplan-check-slice-routed``, ``project-checks``, ``flat-timing``,
``port-clocks``) and all passed with the figures of the verification
document: partition utilization 46.6%, top 39.4%, SLVT 4.7%, 11.0% and
6.6%, flat timing +51.9 ps setup and +9.9 ps hold with every endpoint
timed, port-register skew 21.0 ps at worst. The whole sign-off runs and
``make ir-levels`` were not repeated in the clone.
