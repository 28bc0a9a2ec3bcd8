Release 1.3
===========

``make signoff SIGNOFF_THREADS=8 SIGNOFF_RECORD=--record`` ran from a
fresh clone of commit f210cde (the ``CONTENTION`` mend), under the work
folder so that the ``lock`` check compared the locked limits, started at
01:19. b0's build steps were started by hand in the same clone at the same
time, as in earlier releases. The run did not complete as planned:

* The b0 top's detailed route ended with three M2 shorts south of P1, and
  its final stage stopped on them (``RCX-0577``), so b0 at f210cde has no
  routed top to judge. Commit 6460129 extends the routed ECO stage to
  them (:doc:`top-route-eco`). b0 was therefore rebuilt from the RTL in a
  second clone, of 6460129, and judged there; the a0 layouts of that clone
  and b0's partition and its top up to detailed routing equal the first
  clone's byte for byte (final DEFs and ``route_detail.def``).
* The a0 top's whole sign-off was killed by the kernel's out-of-memory
  killer at about 04:51, 168 minutes in, while its constraint audits ran. By
  then 22 groups had passed and size was open, as listed. The run wrote no
  report, so it has no verdict. Its two audit processes of version 1.6d went
  on after the kill and had covered 975 of the 1,228 ports in func and 846
  of 1,230 in shift at 04:59 and would have run past the 180-minute time-out
  of patience 3 (811a789 raises it to 6). The memory went to a partial
  sign-off of b0 started beside it in the second clone.
* The first run was stopped once it reached b0's sign-off of the top, which
  had no layout. b0's top was judged by one partial sign-off with every
  group but the four constraint audits (clocks, sdc, constrained,
  exceptions), which take about 225 minutes and were not started.

.. list-table::
   :header-rows: 1

   * - item
     - a0 (f210cde)
     - b0 (6460129)
   * - partition ``bank_group``
     - SIGNOFF PASS, 28 checks passed
     - SIGNOFF PASS, 28 checks passed (in the first clone; its final DEF
       equals the second clone's)
   * - slice ``pbuf_slice``, groups judged
     - no verdict (killed): 22 groups passed, size open; clocks, sdc,
       constrained, exceptions and goals not finished
     - partial run: 21 groups passed; failed: electrical and levels (the
       partition's own run was in the other clone); open: size, goals; not
       run: clocks, sdc, constrained, exceptions
   * - partition, sign-off slack
     - +23.0 ps setup, +10.7 ps hold
     - +30.4 ps setup, +9.8 ps hold
   * - top, sign-off slack
     - slack 42 of 42 passed; +27.4 ps setup at SS, +9.2 ps hold at FF in
       its func reports
     - slack 42 of 42 passed; +5.4 ps setup, +9.2 ps hold
   * - top, electrical
     - 13 of 13 passed
     - 9 of 13: ``load_slew25943/A`` 386.6 ps and ``load_slew25920/A``
       355.6 ps at SS, at most 320 (two nets that the ECO made long)
   * - flat timing of the slice
     - failed: +24.9 ps setup at SS, -1.7 ps hold at FF on
       ``u_scheduler.u_banks.free_map[559]/SI`` (a scan path)
     - failed: -0.1 ps setup at SS on
       ``u_scheduler.u_dequeue.candidate_bank_busy[3]/D``, +9.6 ps hold at FF
   * - port clocks, worst skew
     - 31.1 ps (scan, FF): passed
     - 29.1 ps (scan, FF): passed
   * - mutants, slice
     - 86.7% (26 of 30, one equivalent) and 85% (17 of 20 in control):
       passed
     - 93.3% (28 of 30, one equivalent) and 85% (17 of 20): passed
   * - utilization, routed
     - partition 44.7%, top 48.8%
     - partition 44.4%, top 58.4% (at most 55%: failed, listed)
   * - project checks
     - floorplan checks of both levels, SLVT share (5.2%, 5.4%, 5.3%),
       channels (4.008 um), four-state reset of the RTL and the netlists,
       scan shift of both levels and port clocks passed; flat timing
       failed on hold; the summed IR drop failed for want of the top's
       report
     - floorplan check of the partition, SLVT share (8.2%, 7.1%, 7.7%),
       channels, four-state reset, scan shift and port clocks passed; the
       floorplan check of the top failed on utilization (58.4% against
       55%, listed); flat timing failed on setup (-0.1 ps); the summed IR
       drop was not run for want of the top's report; revision identity
       passed at both levels (outline, 3,209 and 1,235 pins, 4 and 10
       macros)

What changed since release 1.2: ``CONTENTION`` no longer counts a cell's
first cycle at the allocator, with a bench case that fails on the old RTL
(f210cde). Both revisions' netlists changed with it, so both tops were
laid out again. The partitions' sign-off figures equal release 1.2's but
for the bench's contention count (cell area 3,640.2 and 3,612.5 um2,
slack +23.0 and +10.7 ps for a0, +30.4 and +9.8 ps for b0).

Figures of the bench from the first run: 3,893 and 3,694 beats per 1,000
cycles for the workload, 3,814 and 3,492 for the five-beat case, latency
11, and 3,302 contention cycles in the workload (3,303 before the mend).
The steady-state figures are in :doc:`steady-throughput`.

Not run or not finished in this release: the a0 top's constraint audits
and goals (killed), b0's constraint audits (not started), the summed IR
drop of a0 (no top report), and a whole sign-off of either top.

Excerpts
--------

The a0 top, first run (killed; its last lines):

.. code-block:: text

   OPEN  size         1 of 2 items passed, 48 s
           fail cells: 58641 cells (at most 52500), buffers and ties aside; 35000 planned [open: ...]
   PASS  slack        42 of 42 items passed, 809 s
   PASS  routing      5 of 5 items passed, 1226 s
   PASS  drc          3 of 3 items passed, 2756 s
   PASS  mutants      2 of 2 items passed, 2894 s
   make[1]: *** [Makefile:181: signoff-slice] Killed

   Out of memory: Killed process 24518 (python3) total-vm:13116228kB, anon-rss:8759504kB

The a0 flat timing, first run:

.. code-block:: text

   mode/corner   setup WNS  setup TNS   hold WNS   hold TNS unannotated  no load unconstrained
   func/ss            24.9        0.0       23.9        0.0           0     2213             0
   func/ff           221.3        0.0       -1.7       -1.7           0     2213             0
   FAIL func/ff: hold WNS -1.7 ps, TNS -1.7 ps

The b0 partition, first run:

.. code-block:: text

   SIGNOFF PASS bank_group-b0: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The b0 top, partial run in the clone of 6460129:

.. code-block:: text

   FAIL  electrical   9 of 13 items passed, 1253 s
           fail slew/func/SS: 2 pins over; worst load_slew25943/A 0.3866 ns (at most 0.32), load_slew25920/A 0.3556 ns (at most 0.32)
   PASS  slack        42 of 42 items passed, 1262 s
   PASS  routing      5 of 5 items passed, 1928 s
   PASS  drc          3 of 3 items passed, 3784 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail pbuf_bank_group: no run of its own has judged this GDS; see 'signoff help levels'
   SIGNOFF FAIL slice-b0 (not signed off): 21 passed; failed: electrical, levels; open: size, goals; not applicable: frozen, antenna, rebuilt, faults, record; not run: clocks, sdc, constrained, exceptions

The b0 flat timing and revision identity, in the same clone:

.. code-block:: text

   func/ss            -0.1       -0.1       24.6        0.0           0     1806             0
   FAIL func/ss: setup WNS -0.1 ps, TNS -0.1 ps
   == slice: build/slice/final.def against build/b0/slice/final.def
   PASS outline: 1 and 1, 0 differ
   PASS pins: 1235 and 1235, 0 differ
   PASS macros: 10 and 10, 0 differ

After the run, the two b0 slew items and both flat-timing misses were put
in ``signoff/pending`` with their figures; no run has judged the top with
those rows.

Wall time: the first run from 01:19 until it was stopped at 06:05; b0's
build in the second clone from 02:57 to 03:45 (a0's there until 04:07);
b0's partial sign-off of the top from 04:39 to 05:45; b0's project checks
and the revision identity check from 05:45 to 06:21. ``runs/signoff.csv``
holds the figures that these runs wrote: both partitions' from the first
run and the b0 top's from its partial run. It holds none for the a0 top,
whose run wrote none.
