Release 1.4
===========

Release 1.4 is the routed patches of b01cf3e and the routed ECO window of
042f559 (:doc:`top-route-eco`), on the layouts of release 1.3 up to
detailed routing. The RTL, constraints and partition are those of release
1.3. All runs stood in one clone under the work folder, first at b01cf3e
and then, once pulled, at 0bd8de3 and 042f559, so that every ``lock`` check
compared the locked limits. Each layout step ran with four threads.

* a0 top: built at b01cf3e and again, after the pull, at 042f559 in the
  same folder, and a third time from the RTL in a fresh clone of 042f559;
  the three final DEFs are the same file (MD5 9e8d4351...). Its GDS
  differs only in the file's date stamp, which the merge writes. The
  sign-off and project checks below judged it.
* b0 top: built at 042f559 (route_eco and final again; the stages before
  them equal release 1.3's). Its final DEF equals that of the scratch run
  of the same stage described in :doc:`top-route-eco`.
* One whole sign-off ran, the a0 top's, with nothing else of its size
  beside it. The b0 top had one partial run, ``--only electrical,slack``
  on two threads (2,370 s), beside the a0 run's constraint audits, in its
  own output folder. The a0 partition was judged again in the same clone
  during the a0 top's audits, so that the top's ``levels`` check finds its
  run there.

.. list-table::
   :header-rows: 1

   * - item
     - a0
     - b0
   * - partition ``bank_group``
     - SIGNOFF PASS, 28 checks passed (2,921 s, three threads)
     - not run again (SIGNOFF PASS in release 1.3; layout unchanged)
   * - slice ``pbuf_slice``
     - SIGNOFF FAIL: 26 groups passed, the four constraint audits among
       them; failed: levels (judged before the partition's run of the
       same clone had finished); open: size and goals, as listed
     - partial: electrical 13 of 17 passed, every slew and capacitance
       item passed (worst slew ``_106164_/B2`` 305.1 ps at SS, at most
       320); the four failures were the pending rows for the slews of
       release 1.3, under which nothing fails now, and are removed; slack
       42 of 42 passed (+7.5 ps setup, +9.2 ps hold)
   * - routed ECO
     - hold buffer ahead of ``u_scheduler.u_banks.free_map[559]/SI``, no
       router violation
     - 3,259 window nets and ``rebuffer48735`` made LVT, no router
       violation; ``net25942`` and ``net25919`` 75.7 and 78.1 um
   * - final stage (the flow's own timer)
     - +24.1 ps setup, +9.4 ps hold
     - +1.6 ps setup, +9.6 ps hold
   * - flat timing of the slice
     - passed: +24.9 ps setup at SS, +9.5 ps hold at FF;
       ``free_map[559]/SI`` now +10.7 ps
     - passed: +1.6 ps setup at SS
       (``u_scheduler.u_queues.next_entry[29]/D``), +9.6 ps hold at FF
   * - port clocks, worst skew
     - 31.1 ps (scan, FF): passed
     - 28.9 ps (scan, FF): passed
   * - project checks
     - floorplan checks of both levels (top 48.8%), SLVT share (5.2%,
       5.4%, 5.3%), channels, four-state reset and scan shift of both
       levels passed
     - floorplan check of the partition, SLVT share (8.2%, 7.1%, 7.7%),
       channels, four-state reset and scan shift passed; the floorplan
       check of the top failed on utilization (58.4% against 55%, listed)

Not run in this release: a whole sign-off of the b0 top (its constraint
audits take about 225 minutes, and only one whole run fits beside the
builds), the other groups of b0's top, b0's partition, the revision
identity check, and the summed IR drop of b0.

Results
-------

The a0 top's whole sign-off (``make REV=a0 SIGNOFF_THREADS=8
SIGNOFF_RECORD=--record signoff-slice``) started at 08:25 at 0bd8de3. A
first start at b01cf3e was stopped after 15 minutes: its electrical check
failed on the four slew rows of ``signoff/pending``, which named the slice
for both revisions and so covered a0, where nothing fails under them;
0bd8de3 narrows them to b0.

The run ended at 12:39 with SIGNOFF FAIL. Its constraint audits finished
for the first time on a top, after 15,233 s (about 254 minutes), within
patience 6, and passed. The ``levels`` check failed because the a0
partition's own run in this clone started at 11:39, after the top's run,
and had not finished when the top was judged; that partition run then
passed whole (SIGNOFF PASS, 28 checks), on the same GDS. A run of that
check alone afterwards, at 5cd28a9 in the same clone (``--only levels``,
its own output folder, 31 s), passed: ``PASS levels 1 of 1 items
passed``. That run is partial, so the a0 top still has no whole-run
verdict of OPEN; a whole run after the partition's is the next step.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 958 s
   PASS  slack        42 of 42 items passed, 961 s
   PASS  clocks       16 of 16 items passed, 15233 s
   PASS  exceptions   3 of 3 items passed, 15233 s
   PASS  constrained  19 of 19 items passed, 15233 s
   PASS  sdc          23 of 23 items passed, 15235 s
   OPEN  size         1 of 2 items passed, 76 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail pbuf_bank_group: no run of its own has judged this GDS; see 'signoff help levels'
   OPEN  goals        1 of 6 items passed, 0 s
   SIGNOFF FAIL slice-a0 (not signed off): 26 passed; failed: levels; open: size, goals

   SIGNOFF PASS bank_group-a0: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures of the a0 top: +27.4 ps setup and +9.2 ps hold (sign-off's slack
check), 58,641 cells (at most 52,500, listed), and the bench's 3,893 and
3,694 beats per 1,000 cycles, 3,814 and 3,492 in the five-beat case,
latency 11 and 3,302 contention cycles, as in release 1.3.

Whole a0 sign-off after the partition's run
-------------------------------------------

A second clone of 5248218 (release 1.4's layouts and RTL; the commits after
042f559 up to it changed documents only) was made in the same folder and with the same
build as above. Its first make of the a0 layouts redid no stage, but it
merged both GDS files and wrote every view again, because those steps
depended on their scripts' dates; the partition's GDS then had a new
digest, since the merge wrote new date records into it, so the partition's
earlier run no longer served the top's ``levels`` check. 74cbb9e makes those steps
depend on content, and the merge writes no date stamps. The a0 final DEF
is still MD5 9e8d4351...

* The a0 partition was judged whole again (``make REV=a0
  SIGNOFF_THREADS=8 SIGNOFF_RECORD=--record signoff-bank_group``, 16:23 to
  16:55, 33 minutes): ``SIGNOFF PASS bank_group-a0: 28 passed``, +23.0 ps
  setup and +10.7 ps hold, as in its earlier runs.
* The a0 top's whole run (``make REV=a0 SIGNOFF_THREADS=8
  SIGNOFF_RECORD=--record signoff-slice``) started at 16:56, with nothing
  else of its size beside it.
* The revision identity check of release 1.4's layouts (the a0 final DEFs
  against b0's, the b0 partition unchanged since release 1.3) passed:
  outline, 3,209 and 1,235 pins, and 4 and 10 macros alike.

The top's run ended at 21:44 (17,210 s, about 287 minutes, the constraint
audits within patience 6) with SIGNOFF OPEN: 27 groups passed, ``levels``
among them, and size and goals are open as listed in ``signoff/pending``.
Its power, 150.0 mW, now counts the four partitions' own runs (23.3 mW
each); the earlier run's 56.8 mW, judged before the partition's run, left
them out.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 1030 s
   PASS  electrical   13 of 13 items passed, 1021 s
   PASS  drc          3 of 3 items passed, 3838 s
   PASS  constrained  19 of 19 items passed, 17208 s
   PASS  exceptions   3 of 3 items passed, 17208 s
   PASS  clocks       16 of 16 items passed, 17209 s
   PASS  sdc          23 of 23 items passed, 17210 s
   PASS  levels       1 of 1 items passed, 0 s
   OPEN  size         1 of 2 items passed, 100 s
   OPEN  goals        1 of 6 items passed, 0 s
   SIGNOFF OPEN slice-a0 (not signed off): 27 passed; open: size, goals; not applicable: frozen, antenna, rebuilt, faults, record

   SIGNOFF PASS bank_group-a0: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The summed IR drop of both a0 levels, read from these two runs (``make
REV=a0 ir-levels``), passed: 1.735% on VDD and 1.683% on VSS (0.459% and
0.460% in the partition, 1.276% and 1.223% at the top), at most 3.0%.

Whole b0 sign-off
-----------------

A clone of 8df0e1f was made in the same folder and with the same build as
above, which held release 1.4's b0 layouts. The commits after 5248218 up
to 8df0e1f change no RTL, constraint or layout step; they change documents,
the throughput target and, in 74cbb9e, the GDS merge (no date records) and
what the GDS, views and pictures depend on. Its first make (``make REV=b0
bank_group-final slice-final views``) redid no layout stage: it merged both
b0 GDS files again, now without date records, and wrote the views again.
After every tracked file was touched (``git ls-files | xargs touch``), a
second make redid nothing but copy the four constraint files into the
views. No make ran in the clone between the two sign-offs.

* The b0 partition's whole run (``make REV=b0 SIGNOFF_THREADS=8
  SIGNOFF_RECORD=--record signoff-bank_group``, 00:27 to 00:50, 23
  minutes): ``SIGNOFF PASS bank_group-b0: 28 passed``, +30.4 ps setup and
  +9.8 ps hold.
* The b0 top's whole run (``make REV=b0 SIGNOFF_THREADS=8
  SIGNOFF_RECORD=--record signoff-slice``), 00:55 to 05:46 (17,460 s, about
  291 minutes), beside the throughput runs of
  :doc:`steady-throughput-draws` (four at a time, and nine on ten cores
  once the top's audits began, the audits on the other five): SIGNOFF OPEN, 27 groups passed, ``levels``
  and the four constraint audits among them, and size and goals open as
  listed in ``signoff/pending``.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 1207 s
   PASS  slack        42 of 42 items passed, 1211 s
   PASS  drc          3 of 3 items passed, 4322 s
   PASS  clocks       16 of 16 items passed, 17458 s
   PASS  exceptions   3 of 3 items passed, 17458 s
   PASS  constrained  19 of 19 items passed, 17458 s
   PASS  sdc          23 of 23 items passed, 17460 s
   PASS  levels       1 of 1 items passed, 0 s
   OPEN  size         1 of 2 items passed, 95 s
   OPEN  goals        1 of 6 items passed, 0 s
   SIGNOFF OPEN slice-b0 (not signed off): 27 passed; open: size, goals; not applicable: frozen, antenna, rebuilt, faults, record

   SIGNOFF PASS bank_group-b0: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures of the b0 top: +7.5 ps setup and +9.2 ps hold (sign-off's slack
check), 68,370 cells (at most 52,500, listed), power 153.2 mW with the four
partitions' own runs counted, and the bench's figures as for a0. The summed
IR drop of both b0 levels, read from these two runs (``make REV=b0
ir-levels``), passed: 1.582% on VDD and 1.670% on VSS (0.474% and 0.462% in
the partition, 1.108% and 1.209% at the top), at most 3.0%.

Not run: the a0 rebuild at 74cbb9e, whose GDS files differ from the judged
ones in their date records only.
