Throughput in steady state, long windows and more draws
=======================================================

The earlier record (:doc:`steady-throughput`) gave the lowest and highest
figure of four random draws in one window of 16,000 cycles from cycle
80,000. Further draws of the same workloads fell below its lowest figure
of each row: one window is no steady figure, and five-beat packets to each
egress port's own queues were still falling at cycle 96,000. These runs
count longer, later and over more draws. Their lowest figures, the lowest
of 48 draws less 25, were not kept by further draws of the 4 to 95-beat mix
to queues 4i to 4i+3; the figures that the documents give come from
:doc:`steady-throughput-draws`.

Runs
----

The RTL and testbench of commit 5248218 (the commit that adds this record
changes only a comment of the testbench), with the ``throughput`` target and
``scripts/throughput_table.py`` of that commit, in the main build:

* ``make throughput REV=a0``: 4 workloads, 3 traffic managers and seeds 1
  to 16, 192 runs, beats counted from cycle 112,000 to cycle 192,000. It
  was run as twelve makes side by side, one a workload and traffic manager
  (``THROUGHPUT_WORKLOADS``, ``THROUGHPUT_MANAGERS``, ``THROUGHPUT_BUILD``),
  five at a time.
* The same for workload 1 alone with seeds 17 to 48
  (``THROUGHPUT_WORKLOADS=1``, ``THROUGHPUT_SEEDS``), 96 runs more, since
  its figures spread most between draws.
* ``make throughput REV=b0``, the 192 runs of the first item on b0's RTL
  (compaction registers at their reset values, so compaction is off).

The last two items ran as makes of 16 seeds each, four at a time.

Each run takes about a minute of the simulator. Every run printed BENCH
PASS, read back and checked every cell, and dropped no packet, and no run
moved its count of cells held by more than 64 over the window. The table
script then printed, over the 288 a0 logs, the following (in beats per
1,000 cycles; the rows are cut from its output, which gives each seed's
figure over the 80,000 cycles, and here the lowest and highest of them
stand in their place, with the lowest and highest over any 16,000 of
those cycles):

.. code-block:: text

   workload  manager  seeds  written, 80000  read, 80000  written, 16000  read, 16000  empty responses
   1         most     1-48   2939-3113       2937-3114    2876-3169       2877-3169    32403
   1         round    1-48   2860-3107       2860-3108    2803-3137       2803-3137    54640
   1         same     1-48   2988-3163       2987-3163    2949-3188       2946-3193    18106
   2         most     1-16   3119-3159       3119-3159    3088-3178       3087-3178    1844
   2         round    1-16   3076-3133       3077-3132    3038-3158       3039-3157    3192
   2         same     1-16   3134-3181       3133-3180    3109-3202       3108-3203    1377
   3         most     1-16   3288-3445       3288-3445    3153-3515       3151-3516    3510
   3         round    1-16   3339-3489       3337-3488    3151-3518       3150-3517    2536
   3         same     1-16   3284-3445       3285-3445    3195-3494       3196-3496    4055
   4         most     1-16   3267-3291       3268-3291    3213-3336       3215-3336    18898
   4         round    1-16   3257-3286       3257-3285    3215-3334       3214-3333    19691
   4         same     1-16   3269-3301       3269-3301    3214-3328       3214-3325    19346
   workload 1: 144 steady runs (0 drifting and 0 failed left out), written and read over the window 2860 to 3163; over 4752 stretches of 16000 cycles 2803 to 3193, lowest written 2803 from cycle 112049 (round, seed 47)
   workload 2: 48 steady runs (0 drifting and 0 failed left out), written and read over the window 3076 to 3181; over 1584 stretches of 16000 cycles 3038 to 3203, lowest written 3038 from cycle 140049 (round, seed 6)
   workload 3: 48 steady runs (0 drifting and 0 failed left out), written and read over the window 3284 to 3489; over 1584 stretches of 16000 cycles 3150 to 3518, lowest written 3151 from cycle 154049 (round, seed 5)
   workload 4: 48 steady runs (0 drifting and 0 failed left out), written and read over the window 3257 to 3301; over 1584 stretches of 16000 cycles 3213 to 3336, lowest written 3213 from cycle 162049 (most, seed 3)
   throughput_table: PASS, 288 runs

Workloads 1 and 2 send five-beat packets, from write port i to the queues
of egress port i and to queues 4i to 4i+3. Workloads 3 and 4 send the 4 to
95-beat mix, to queues 4i to 4i+3 and to the queues of egress port i.

The 192 b0 logs are byte for byte the same as the a0 logs of the same
workload, traffic manager and seed (``cmp``), so the figures hold for both
revisions with compaction off. Compaction on was not run here.

What the runs show
------------------

* The buffer is full (``FREE_CELLS`` first read below 64) after 6,000 to
  38,000 cycles, read every 2,000 cycles.
* The figure over 80,000 cycles spreads most between draws in workload 1
  with the queues in turn: 2,860 to 3,107 over 48 seeds, 38 of them
  between 2,860 and 2,918. Its lowest stretch of 16,000 cycles, 2,803, opens
  the window of seed 47.
* Comparing the second 40,000 cycles of the count with the first, workload
  1 still falls by 15 beats per 1,000 cycles on average over its 144 runs
  (standard error 3); workloads 2 and 4 change by less than 4 (standard
  error 3), and workload 3 rises by 13 (standard error 8).
* The lowest figure that the interface gave from these runs for each
  workload was the lowest stretch seen, less at least 25 and rounded down
  to a multiple of 50: 2,750, 3,000, 3,100 and 3,150. The margin is a
  choice, not a bound:
  no run checked that further draws or later windows stay above it.

Checks and what was not run
---------------------------

* The table script's stretches were seen to fail a run on four changed
  copies of one log: an occupancy sample removed at the window's edge, one
  removed inside the window, one line made unreadable, and a sample at the
  window's end changed by 100 beats so that the samples disagree with the
  window's own count. A span that is no whole number of sample intervals
  failed too. On the 48 logs of the earlier record, with a span equal to
  their window, the stretches gave each run's own window figure.
* No run counts beyond cycle 192,000: the testbench's store of 131,072
  packets ends a five-beat run after about 205,000 cycles. Whether
  workload 1 keeps falling after that was not measured here.
* Only these three traffic managers were run; figures for other traffic
  managers can be lower.
