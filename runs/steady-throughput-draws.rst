Throughput in steady state, a lowest figure checked on further draws
====================================================================

The earlier record (:doc:`steady-throughput-long`) gave, for each workload,
a lowest figure for any 16,000 cycles that was the lowest of 48 draws (144
for five-beat packets to each egress port's own queues) less 25. The 16,000
cycle figures of the 4 to 95-beat mix to queues 4i to 4i+3 have a long low
tail, which 48 draws seldom reach, and further draws of that workload fell
below its row. These runs set each row's lowest figure from 240 draws and
check it on 120 draws that did not set it. The figures of the interface
(Latency and throughput), the README and ``signoff/pending`` come from
them.

Runs
----

The RTL, testbench, ``throughput`` target and
``scripts/throughput_table.py`` of commit 8df0e1f (the RTL and testbench
are those of 5248218 but for one comment), in a clone of its own, on a0:

* Set A, which sets the lowest figures: ``make throughput REV=a0`` with
  ``THROUGHPUT_SEEDS`` 101 to 180, for each of the 4 workloads and 3
  traffic managers, 960 runs, 240 a workload.
* Set B, which checks them: the same with seeds 201 to 240, 480 runs, 120 a
  workload.
* Seeds 201 to 204 of set B again on b0, 48 runs (see below).

Each make ran one workload, one traffic manager and ten seeds into its own
``THROUGHPUT_BUILD``, four makes at a time at first and nine later (on ten
cores), beside a sign-off run. Beats are counted from cycle 112,000 to
cycle 192,000, as in the earlier record. Every run printed BENCH PASS, read back and checked every
cell, and dropped no packet, and no run moved its count of cells held by
more than 64 over the window. The table script was then run once over the
960 logs of set A, once over the 480 of set B and once over all 1,440; each
printed ``throughput_table: PASS`` with no run left out. Its summary lines
over all 1,440 logs:

.. code-block:: text

   workload 1: 360 steady runs (0 drifting and 0 failed left out), written and read over the window 2855 to 3176; over 11880 stretches of 16000 cycles 2790 to 3204, lowest written 2791 from cycle 156049 (round, seed 160)
   workload 2: 360 steady runs (0 drifting and 0 failed left out), written and read over the window 3052 to 3187; over 11880 stretches of 16000 cycles 3017 to 3216, lowest written 3018 from cycle 164049 (round, seed 125)
   workload 3: 360 steady runs (0 drifting and 0 failed left out), written and read over the window 3283 to 3491; over 11880 stretches of 16000 cycles 3083 to 3530, lowest written 3085 from cycle 154049 (round, seed 178)
   workload 4: 360 steady runs (0 drifting and 0 failed left out), written and read over the window 3250 to 3313; over 11880 stretches of 16000 cycles 3195 to 3360, lowest written 3195 from cycle 172049 (round, seed 225)
   throughput_table: PASS, 1440 runs

The rows below are cut from the table script's output over each set (in
beats per 1,000 cycles). Its rows give each seed's figure over the 80,000
cycles; here the lowest and highest of them stand in their place, with the
lowest and highest over any 16,000 of those cycles and the empty responses
summed over the seeds:

.. code-block:: text

   workload  manager  seeds     written, 80000  read, 80000  written, 16000  read, 16000  empty responses
   1         most     101-180   2950-3099       2949-3099    2900-3166       2902-3166    55046
   1         round    101-180   2855-3125       2855-3125    2791-3146       2790-3145    89166
   1         same     101-180   2989-3176       2989-3175    2933-3204       2936-3204    31310
   2         most     101-180   3100-3169       3099-3169    3048-3188       3046-3188    9136
   2         round    101-180   3052-3161       3052-3161    3018-3210       3017-3209    14596
   2         same     101-180   3129-3187       3129-3186    3065-3216       3063-3215    6858
   3         most     101-180   3314-3481       3314-3481    3130-3526       3132-3522    15660
   3         round    101-180   3283-3474       3284-3474    3085-3530       3083-3529    18243
   3         same     101-180   3299-3463       3300-3462    3103-3509       3101-3507    16411
   4         most     101-180   3257-3310       3257-3309    3219-3360       3221-3358    91879
   4         round    101-180   3253-3291       3253-3292    3197-3341       3196-3342    93122
   4         same     101-180   3261-3304       3261-3304    3228-3357       3228-3355    94760
   1         most     201-240   2954-3107       2954-3106    2909-3133       2910-3133    27798
   1         round    201-240   2867-3115       2867-3115    2821-3147       2821-3149    43119
   1         same     201-240   2979-3147       2979-3147    2914-3169       2915-3171    15324
   2         most     201-240   3121-3164       3121-3164    3084-3184       3083-3182    4262
   2         round    201-240   3071-3139       3072-3138    3039-3183       3041-3182    6949
   2         same     201-240   3128-3181       3128-3182    3087-3211       3081-3212    3961
   3         most     201-240   3299-3491       3299-3490    3180-3526       3180-3526    7425
   3         round    201-240   3316-3480       3315-3480    3154-3530       3153-3525    7291
   3         same     201-240   3291-3471       3291-3470    3149-3500       3146-3501    7883
   4         most     201-240   3265-3309       3264-3309    3225-3347       3226-3345    47344
   4         round    201-240   3250-3287       3251-3287    3195-3340       3198-3339    46747
   4         same     201-240   3262-3313       3263-3313    3229-3350       3230-3352    46476

Workloads 1 and 2 send five-beat packets, from write port i to the queues
of egress port i and to queues 4i to 4i+3. Workloads 3 and 4 send the 4 to
95-beat mix, to queues 4i to 4i+3 and to the queues of egress port i.

The lowest figures
------------------

Each row's lowest figure for any 16,000 cycles is the lowest figure of set
A, written or read, less at least 200 and rounded down to a multiple of 50:

.. list-table::
   :header-rows: 1

   * - workload
     - lowest in set A
     - lowest figure
     - lowest in set B
     - lowest in the earlier record's draws
   * - 1
     - 2,790
     - 2,550
     - 2,821
     - 2,803 (144 draws)
   * - 2
     - 3,017
     - 2,800
     - 3,039
     - 3,038 (48 draws)
   * - 3
     - 3,083
     - 2,850
     - 3,146
     - 3,150 (48 draws)
   * - 4
     - 3,196
     - 2,950
     - 3,195
     - 3,213 (48 draws)

Set B did not set these figures, and its lowest stretch stayed above them
by 271, 239, 296 and 245 beats. In workload 4 it still fell one beat below
set A's lowest, so a lowest figure seen is no floor by itself. The margin of
200 is a choice: it is larger than the distance between the earlier
record's lowest and set A's lowest in any workload (at most 67, in workload
3), and no run here measured how rarely a draw comes closer. The earlier
record's draws did not set the figures either, and stayed above them.

Other figures from these runs
-----------------------------

These two were worked out from the 1,440 logs by short scripts outside the
project, not by the table script.

* The buffer is full (``FREE_CELLS`` first read below 64) after 4,101 to
  62,104 cycles, read every 2,000 cycles.
* Comparing the second 40,000 cycles of the count with the first, from the
  occupancy samples at cycles 112,000, 152,000 and 192,000: workload 1
  falls by 15 beats per 1,000 cycles on average over its 360 runs (standard
  error 2), workloads 2 and 4 by less than 3 (standard error 1), and
  workload 3 rises by 4 (standard error 3).

Checks and what was not run
---------------------------

* Sets A and B ran on a0. Seeds 201 to 204 of set B, every workload and
  traffic manager, 48 runs, ran again on b0 (``make throughput REV=b0``,
  compaction registers at their reset values, so compaction is off): each
  log is byte for byte the same as a0's (``cmp``). The other b0 draws and
  compaction on were not run.
* No run counts beyond cycle 192,000, as in the earlier record.
* Only these three traffic managers were run; figures for other traffic
  managers can be lower. A traffic manager of the same description that
  differs in its details (how it breaks ties, or when it sees a cell as
  complete) was not run.
* The lowest figures are worked out from the table script's output by the
  rule above; the script does not print them.
