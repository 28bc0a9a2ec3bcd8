Throughput in steady state, three traffic managers
==================================================

This record's window, 16,000 cycles from cycle 80,000 over four draws, was
not yet steady, and further draws fell below its figures. The figures that
the documents give come from :doc:`steady-throughput-long`.

The throughput goals are judged on the bench's own traffic manager, which
asks for its queues in turn and keeps two cells of each back, over windows
of 2,001 and 1,001 cycles that open while the buffer is still filling. The
interface promises its rate to any traffic manager that keeps requests
coming for queues that hold cells and returns credits as beats arrive, so
we measured the slice in steady state against three such traffic managers
(verification plan, Throughput).

Run
---

``make throughput REV=a0`` at commit b736c7a, in the main build, under
``taskset -c 11-14``: 4 workloads, 3 traffic managers and 4 seeds, 48 runs
of 96,000 cycles each, with the window of 16,000 cycles from cycle 80,000.
Every run printed BENCH PASS, read back and checked every cell, and
dropped no packet. The same set on b0 (its RTL with the compaction
registers at their reset values, compaction off) gave logs equal to a0's
in the runs made before the commit, with the same test. The table, as
``scripts/throughput_table.py`` printed it, in beats per 1,000 cycles:

.. code-block:: text

   workload  manager  written per seed     read per seed        lowest port read  held at start  held at end  oldest cell  empty
   1         most     3159 2935 3130 2975  3158 2935 3128 2976  660               1019-1046      1032-1043    3707         508
   1         round    2890 3082 3069 3008  2890 3081 3069 3005  644               1031-1044      1035-1045    4986         626
   1         same     3121 3066 3145 3096  3126 3072 3146 3097  717               991-1023       963-1015     5276         154
   2         most     3147 3125 3123 3156  3145 3124 3125 3155  769               1024-1038      1022-1040    2167         65
   2         round    3139 3119 3105 3094  3136 3117 3108 3094  758               1016-1030      1009-1038    4933         155
   2         same     3174 3147 3144 3188  3175 3145 3145 3192  780               1012-1044      1012-1024    3026         72
   3         most     3494 3431 3410 3484  3500 3429 3404 3489  807               1015-1034      1025-1040    5239         43
   3         round    3457 3384 3329 3441  3456 3383 3328 3442  769               1019-1039      1023-1031    8859         222
   3         same     3502 3474 3486 3371  3500 3473 3485 3371  818               1023-1030      1023-1036    5577         52
   4         most     3276 3298 3275 3273  3277 3293 3279 3272  695               1034-1036      1031-1034    5482         1005
   4         round    3268 3296 3282 3274  3269 3297 3284 3275  687               1033-1039      1033-1036    6940         1057
   4         same     3328 3295 3317 3261  3326 3295 3318 3261  695               1030-1038      1030-1039    7840         936
   lowest written in steady state: 2890 (workload 1, round, seed 1)
   lowest read in steady state: 2890 (workload 1, round, seed 1)
   throughput_table: PASS, 48 runs

Workloads 1 and 2 send five-beat packets, from write port i to the queues
of egress port i and to queues 4i to 4i+3. Workloads 3 and 4 send the 4 to
95-beat mix, to queues 4i to 4i+3 and to the queues of egress port i.

What the runs show
------------------

Every workload fills the buffer, after 5,000 to 32,000 cycles, and from
then on the write ports are held to the read rate, so the written and read
figures agree within a few beats and the scoreboard holds 963 to 1,046
cells. The choice of queue changes little: the lowest figure of each
workload is within 270 beats of its highest over the three managers and
four seeds. The lowest, 2,890, is five-beat packets sent to one egress
port's queues per write port.

The rate is lost on the read side. In workload 2 every egress port has a
request up in more than 96% of the window's cycles, and a request waits
untaken in 2,589 to 2,713 of every 4,000 port-cycles. In workloads 1 and 4
the full buffer also starves ports: ports 1 and 2 had no cell to ask for in
6,000 to 12,400 of the 16,000 window cycles, while port 0 always had
requests waiting, because the other ports' queues held the buffer.

Checks and what was not run
---------------------------

* ``scripts/throughput_table.py`` was seen to fail on a log with
  ``FIGURE tm_cells_held_end`` removed, on a missing log and on a log with
  BENCH FAIL.
* Windows of runs of 300,000 cycles, made with the same test before the
  commit, differed from the window at cycle 80,000 by -26 to +76 beats per
  1,000 cycles; some workload 1 seeds were still falling slowly, and ended
  at 2,884 to 3,011. The lowest figure can so be a little below 2,890.
* Only these three traffic managers were run. Figures for other traffic
  managers can be lower, and the slice's starvation of a port under a full
  buffer was not traced to its cause.
* The 20-cycle rule does not prevent empty responses once the buffer is
  full (up to 1,057 over four seeds), because a cell whose last beat was
  taken can wait in its write lane for a free slot.
* The oldest cell waited up to 8,859 cycles (workload 3, round).
