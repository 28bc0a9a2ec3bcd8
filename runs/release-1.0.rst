Release 1.0
===========

``make signoff SIGNOFF_THREADS=8 SIGNOFF_RECORD=--record`` ran once from a
fresh clone with an empty build folder. It rebuilt both levels of a0 and
then of b0 from the RTL (synthesis, layout on 4 threads, GDS and views),
judged each level with the sign-off command and the project's own checks,
and compared the two revisions' layouts.

The clone started at commit 428ce6a at 19:32. While the a0 top was being
judged, it was fast-forwarded to d9dc291, which adds two b0 compaction
cases to the testbench, the survivor tables of both mutant draws, and the
pending row for mutants narrowed to a0 (b0's draw passes both bars, and a
row under which nothing fails breaks the verdict). Every b0 step ran at
d9dc291. b0's layout steps were started by hand in the same clone at 21:00,
alongside a0's sign-off, and the run's own b0 layout steps then found their
inputs unchanged. The a0 files that d9dc291 changes are the testbench's b0
compaction cases and documents.

.. list-table::
   :header-rows: 1

   * - item
     - a0
     - b0
   * - partition ``bank_group``
     - SIGNOFF PASS, 28 checks
     - SIGNOFF FAIL: 27 passed; failed: ir (VDD 1.022%, at most 1%)
   * - slice ``pbuf_slice``
     - SIGNOFF OPEN: 26 passed; open: mutants, size, goals
     - SIGNOFF FAIL: 25 passed; failed: electrical, levels; open: size, goals
   * - partition, sign-off slack
     - +25.4 ps setup, +10.3 ps hold
     - +33.7 ps setup, +8.1 ps hold
   * - top, sign-off slack
     - +27.7 ps setup, +9.4 ps hold
     - +5.4 ps setup, +9.3 ps hold
   * - flat timing of the slice
     - +23.8 ps setup at SS, +10.0 ps hold at FF
     - +6.1 ps setup at SS, +7.9 ps hold at FF
   * - port clocks, worst skew
     - 18.7 ps (scan, SS)
     - 28.4 ps (scan, FF)
   * - static IR drop, summed
     - 1.98% VDD, 1.90% VSS
     - 2.19% VDD, 2.38% VSS (partition 1.02% and 1.00%, top 1.17% and 1.38%)
   * - power of the slice
     - 150.0 mW
     - 153.3 mW
   * - project checks
     - floorplan checks, SLVT share, channels, four-state reset, scan shift
       of both levels, flat timing, port clocks and IR drop passed
     - all passed but the floorplan check of the top (utilization 57.9%
       against 55%); revision identity passed at both levels (outline,
       1,235 and 3,209 pins, 10 and 4 macros)

Wall time: 259 minutes, from 19:32 to 23:51. The target failed on three
b0 steps:

.. code-block:: text

   signoff: failed: b0:signoff-bank_group b0:signoff-slice b0:floorplan-check-slice-routed

``SIGNOFF_RECORD=--record`` wrote ``runs/signoff.csv``, which is copied
here from the clone.

The sign-off reports of a0 end:

.. code-block:: text

   SIGNOFF PASS bank_group-a0: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   OPEN  size         1 of 2 items passed
   OPEN  mutants      1 of 2 items passed
   OPEN  goals        1 of 6 items passed
   SIGNOFF OPEN slice-a0 (not signed off): 26 passed; open: mutants, size, goals; not applicable: frozen, antenna, rebuilt, faults, record

The slice's timing checks took 104 minutes, most of it the constraint audit
of shift mode at SS on one thread, within the time-out that ``patience = 3``
allows.

The b0 partition failed on static IR drop, 1.022% of VDD against the
partition's 1% share, at a clock leaf buffer near its east edge (100.926,
85.05 um), and passed the other 27 checks:

.. code-block:: text

   FAIL  ir           1 of 2 items passed
         fail drop/VDD: 1.022 % (at most 1), 7.15 mV at clkbuf_leaf_70_clk (100.926, 85.05)
   SIGNOFF FAIL bank_group-b0 (not signed off): 27 passed; failed: ir

The b0 top failed the slew limit at SS on six pins. The a0 top, with the
same recovery, passed at 309.5 ps worst:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 6 pins over; worst _077308_/B 0.3453 ns (at most 0.32), _105770_/A 0.3452 ns (at most 0.32)

Commit 8915b21 bounds the recovery by the slew of each swapped cell's net
(290 ps). The b0 top rebuilt with it in the main build, and the command's
electrical check alone (``--only electrical``) then found one pin over,
``rebuffer329/A`` at 332.9 ps, on a net whose BUFx5 driver the recovery did
not touch. Whether each of the six drivers had been swapped was not
checked one by one. That pin and the partition's IR drop stand in
``signoff/pending``; neither has a fix yet.

The top's ``levels`` check fails because it reads the partition's FAIL,
and its constraint audits took 100 minutes, as a0's did:

.. code-block:: text

   SIGNOFF FAIL slice-b0 (not signed off): 25 passed; failed: electrical, levels; open: size, goals

b0's mutants pass both bars (27 of 30 over all modules), its bench passes
16 of 16 runs with the same throughput and latency figures as a0, and the
compaction run reads 12,000 awake bank-cycles per 1,000 cycles with
compaction off and 8,000 with it on.

What was not run or not checked: the command's usual notes hold (the DRC
deck on a sample of the die's windows, the stock blocks' markers not judged,
the banks and register files as black boxes with typical-only views, so
power and IR drop are estimates). The views were built by the run but not
read back.
