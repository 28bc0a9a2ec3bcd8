Testbench and mutants on the first complete RTL
===============================================

The sign-off command's bench and mutant checks were run on revision a0 at
commit 2562540 (RTL as of 0faae8b), with ``--only lock,design,bench`` and
``--only mutants -j 4``, each into its own folder.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        15 of 15 items passed, 79 s
   figures: bench_write_beats_per_kcycle=3669 bench_read_beats_per_kcycle=3351
            bench_contention_cycles=2931 bench_dequeue_latency_cycles=11
   PASS  mutants      2 of 2 items passed, 508 s
     all      90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
     control  90 % (at least 70), 18 of 20 caught

The first mutant run (commit 6eb9e5e) caught 26 of 30 and 16 of 20. Three
of its eight survivors got sharper checks: ``dq_ready`` must take four
requests in four cycles when tokens and credits allow (survivor 10), and
bank binding and sleep are checked bank by bank (survivors 91 and 109). The
other five change nothing that the ports can show. They are listed with
their reasons in :doc:`../doc/verification` (Mutant survivors).

.. list-table:: Before and after
   :header-rows: 1

   * - run
     - all
     - control
     - survivors
   * - 6eb9e5e
     - 26 of 30
     - 16 of 20
     - 8
   * - 2562540
     - 27 of 30
     - 18 of 20
     - 5

After decisions ahead
---------------------

With decisions taken ahead and a wait carried in the commands (commit
06989b8), the workload rose to 3,738 written and 3,668 read beats per 1,000
cycles, and the latency figure stayed at 11. The mutant check on that RTL
first failed its bar (25 of 30), with three new survivors: the grant's send
wait, the re-dequeue wait of one queue and the bank counter after a delayed
read. Two got sharper checks (a packet's cells must come back unbroken when
their requests wait at the top, and five cells of one queue are swept
through every bank), and the check passed again at commit a75b197:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 77 s
   figures: bench_write_beats_per_kcycle=3738 bench_read_beats_per_kcycle=3668
            bench_dequeue_latency_cycles=11
   PASS  mutants      2 of 2 items passed, 559 s
     survivors 12, 15, 18, 29 (all) and 97 (control)

.. list-table::
   :header-rows: 1

   * - run
     - all
     - control
   * - 1c5f0cb
     - 25 of 30 (failed)
     - 19 of 20
   * - a75b197
     - 26 of 30
     - 19 of 20

The throughput figures still miss the goal of 4,000 beats per 1,000 cycles
on each side, for the reason in the design review (finding D2). Coverage
and gate-level simulation were not run.

b0's bench in CI
----------------

Up to commit c8e7def, CI ran the bench of a0 alone, so a fault in b0's
compaction logic passed every test there. One such fault sends a local
move's write valid in the scheduler to the partition named by bit 9 of the
source cell alone, instead of bits 9 and 8. A local move in P1, P2 or P3
then never writes its target, and partition 0 or 1 gets a stray write
command for its bank 0, slot 0, with a wait of 0. b0's compaction run
catches it. In a scratch copy of c8e7def with that line changed,
``make bench REV=b0`` failed:

.. code-block:: text

   FAIL  bench        15 of 16 items passed, 121 s
           fail run/test=compaction: %Error: pbuf_bank_control.sv:293: Assertion failed in
           pbuf_tb.dut.u_group0.u_bank_slice.g_bank[0].u_control: bank write wait out of range

The mutant check reads the RTL without its assertions, so the same run
was repeated in the simulator (seed 1), which reports a failed assertion
and goes on. The scoreboard stopped the run when the moved cells of the
steady traffic were drained:

.. code-block:: text

   BENCH FAIL compaction: rd1: queue 1 returned 004596d9e470ae4c3d89b88b29105ad6, which starts no
   waiting packet (cycle 9352, 9353000)

CI now runs ``make bench REV=b0`` (bench and coverage) after a0's bench and
mutants. On c8e7def it passed:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 134 s
   PASS  coverage     3 of 3 items passed, 172 s

``make ci`` passed in clean clones of commit 1eff6f7 (984 s) and of
1dce659 (964 s), on seven cores. The second takes the other revision from
the revision list instead of naming b0. The same ``make ci`` in the scratch
copy with the changed line ended as below with each Makefile (942 s and
916 s), with every other step passed:

.. code-block:: text

   == ci: bench REV=b0
   FAIL  bench        15 of 16 items passed, 121 s
   ERROR coverage     1 of 2 items passed, 124 s
   ci: failed: bench REV=b0

b0's mutant draw, which holds the compaction logic, still runs only outside
CI (``make mutants REV=b0`` and the whole sign-off).
