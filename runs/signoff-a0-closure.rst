Whole sign-off of a0 from a clean checkout
==========================================

Two runs of ``make signoff SIGNOFF_REVISIONS=a0 SIGNOFF_THREADS=8
SIGNOFF_RECORD=--record``, each from a fresh clone with an empty build
folder, rebuilt both levels of a0 from the RTL (synthesis, layout on 4
threads, views) and then judged them with the sign-off command and the
project's own checks. The first run, at commit 3ba3952, found the top's
static IR drop over its bar. Its fix moved the register files, and the
second run, at commit 01aea44, is the one that the README's tables name.

.. list-table::
   :header-rows: 1

   * - item
     - run 1, 3ba3952
     - run 2, 01aea44
   * - wall time
     - 86 min
     - 64 min
   * - partition ``bank_group``
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 28 checks
   * - slice ``pbuf_slice``
     - SIGNOFF FAIL: size, ir; open: mutants, goals
     - SIGNOFF OPEN: open: mutants, size, goals (26 checks passed)
   * - top after routing (flow's report)
     - +36.9 ps setup, +9.6 ps hold
     - +31.6 ps setup, +9.6 ps hold
   * - top, sign-off slack
     - +41.9 ps setup, +9.0 ps hold
     - +34.8 ps setup, +9.4 ps hold
   * - partition, sign-off slack
     - +25.4 ps setup, +10.3 ps hold
     - +25.4 ps setup, +10.3 ps hold
   * - top utilization (floorplan check)
     - 48.4%
     - 49.7%
   * - hold buffers, clock tree / global route / detailed route
     - partition 2,719 / 795 / 0, top 327 / 1,138 / 0
     - partition 2,719 / 795 / 0, top 936 / 321 / 91
   * - static IR drop of the top, VDD and VSS
     - 5.40% (fail, 2% bar), VSS passed
     - 1.12% and 1.13%; summed with the partition 2.05% and 2.10% (3%)
   * - project checks
     - SLVT share, channels, scan shift, four-state reset, flat timing and
       port clocks passed; summed IR drop failed on VDD (6.33%)
     - SLVT share failed at the top (28.1% against 28%), so channels, scan
       shift and four-state reset did not run; port clocks failed on the scan
       group at SS (69.0 ps against 50 ps); flat timing and summed IR drop
       passed
   * - power of the slice (sign-off estimate)
     - 149.9 mW
     - 150.4 mW

Run 1
-----

The slice failed two checks that are not on the pending list:

.. code-block:: text

   FAIL  size         1 of 2 items passed
         fail cells: 59026 cells (at most 52500), buffers and ties aside; 35000 planned
   FAIL  ir           1 of 2 items passed
         fail drop/VDD: 5.3966 % (at most 2), 37.8 mV at u_scheduler.u_queues.u_link.g_macro[1].u_macro.u_macro (284.332, 32.064)

The size bar is 1.5 times the plan's 35,000 cells for the top. The
full-rate change grew the top to about 59,000 cells at 16 queues, the
fewest the specification allows, so this miss stands in
``signoff/pending`` and in the specification's section Queue count.

The IR drop failed on VDD only. The top's M7 straps alternate VDD and VSS
every 5.4 um, and a register file is 8.36 um wide. In the outline widened
for b0, the files' right-hand column fell between two VDD straps (at x
278.4 and 289.2 um, the file from 280.152 to 288.512 um), so of its four
VDD M6 straps only one, which pdngen had extended by chance, reached M7.
Commit a06f5d7 moves both columns of files by the least amount that puts
a strap of each net at least 1 um inside every file (1.728 um here). The
top rebuilt in the main build and the command's IR check alone then read
1.12% on VDD and 1.13% on VSS.

Run 2
-----

Every check of the slice passed but the three on the pending list:

.. code-block:: text

   OPEN  size         1 of 2 items passed
   OPEN  mutants      1 of 2 items passed
         fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
   OPEN  goals        1 of 6 items passed
         fail bench_write_beats_per_kcycle: 3893 (at least 4000)
         fail bench_read_beats_per_kcycle: 3694 (at least 4000)
         fail bench_worst_write_beats_per_kcycle: 3814 (at least 4000)
         fail bench_worst_read_beats_per_kcycle: 3492 (at least 4000)
         fail die_area_um2: 79932 (at most 77089)
   SIGNOFF OPEN slice-a0 (not signed off): 26 passed; open: mutants, size, goals

The mutant draw follows the RTL's text, so it changed with commit 8a5c84a.
It caught 24 of 30, and survivor 16 (the first line of a placement set at
line 8 missed) is new. Both runs drew the same mutants.

Two of the project's own checks failed on this layout, and ``make
signoff`` failed with them:

.. code-block:: text

   FAIL top: 21129 of 75226 cells SLVT, 28.1% (at most 28%)
   scan   SS     clk   38   343.7   419.9   438.4   412.7   69.0   50.0  u_register_file.counter_part[0][21]$_DFFE_PP_/CLK
   FAIL scan SS clk: skew 69.0 ps against the mean of 412.7 ps, over 50.0 ps

Both are new with the moved register files. Run 1's top used 18,754 SLVT
cells of 75,158 (25.0%), and its scan group's clock arrivals spread 13.0 ps
about the mean. The move changed placement, and timing repair and the
clock tree then took a different course: 2,375 more SLVT cells, and the
register file's counter flop at the head of a scan chain now takes its
clock 69 ps before the mean. Neither has been traced further or fixed, so
a0 is not closed by these checks. Flat timing of the whole slice passed
(+20.8 ps setup at SS, +9.6 ps hold at FF, every endpoint timed), and so
did the summed IR drop. The channel widths, scan shift and the four-state
reset simulation did not run in run 2, because ``make project-checks``
stops at its first failing check; they passed in run 1 on the same RTL.

What was not run or not checked: the revision identity check (only a0 was
built), and the command's usual notes hold (the DRC deck on 168 of 840
windows, 107,251 markers in 13 rules that stock blocks break too and are not
judged, the banks and register files as black boxes with typical-only
views, so power and IR drop are estimates).
