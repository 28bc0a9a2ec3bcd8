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

The throughput figures miss the goal of 4,000 beats per 1,000 cycles on
each side. The cause and the change under way are in the design review
(finding D2). Coverage and gate-level simulation were not run.
