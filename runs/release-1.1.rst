Release 1.1
===========

``make signoff SIGNOFF_THREADS=8 SIGNOFF_RECORD=--record`` ran once from a
fresh clone of commit 45e4070 with an empty build folder, started at
02:39. It rebuilt both levels of a0 and then of b0 from the RTL
(synthesis, layout on 4 threads, GDS and views), judged each level with
the sign-off command and the project's own checks, and compares the two
revisions' layouts at the end. b0's build steps (synthesis, layouts, GDS
and views) were started by hand in the same clone at 02:39, alongside a0's,
as in release 1.0, and finished at 02:56; the run's own b0 build steps then
found their inputs unchanged. The clone stayed at 45e4070 throughout.

What changed since release 1.0: the top's final stage has the slew guard
(cea5ef2, 64f5a4c; :doc:`edge-strips-and-slew-guard`), and the pending
rows follow it. The partitions are built as in release 1.0.

.. list-table::
   :header-rows: 1

   * - item
     - a0
     - b0
   * - partition ``bank_group``
     - SIGNOFF PASS, 28 checks
     - SIGNOFF OPEN: 27 passed; open: ir (VDD 1.022%, at most 1%)
   * - slice ``pbuf_slice``
     - SIGNOFF OPEN: 26 passed; open: mutants, size, goals
     - not known at this commit: b0's slice sign-off was still running
   * - partition, sign-off slack
     - +25.4 ps setup, +10.3 ps hold
     - +33.7 ps setup, +8.1 ps hold
   * - top, sign-off slack
     - +27.7 ps setup, +9.4 ps hold
     - not known at this commit: b0's slice sign-off was still running
   * - top, worst slew at SS
     - 289.3 ps (``rebuffer25906/A``), at most 320
     - 312.2 ps (``rebuffer329/A``), electrical 13 of 13 items passed
   * - flat timing of the slice
     - +23.8 ps setup at SS, +10.0 ps hold at FF
     - not known at this commit: b0's slice sign-off was still running
   * - port clocks, worst skew
     - 18.7 ps (scan, SS)
     - not known at this commit: b0's slice sign-off was still running
   * - static IR drop, summed
     - 1.98% VDD, 1.90% VSS
     - not known at this commit: b0's slice sign-off was still running
   * - power of the slice
     - 150.0 mW
     - not known at this commit: b0's slice sign-off was still running
   * - project checks
     - floorplan checks, SLVT share (5.6%, 4.9%, 5.3%), channels, four-state
       reset, scan shift of both levels, flat timing, port clocks and IR drop
       passed
     - not known at this commit: b0's slice sign-off was still running

The a0 results equal release 1.0's: the guard made two drivers of the a0
top faster and left its figures as they were. The b0 partition is release
1.0's layout, and its one miss, the static drop, is now listed, so its
verdict is OPEN. The b0 top passed the slew limit that it failed in
release 1.0.

This record was written while the run was still judging the b0 slice
(its timing and constraint checks, after 26 of its checks had passed with
electrical among them), at 06:20. The b0 slice's verdict, b0's project
checks, the revision identity check and the wall time are added when the
run ends.

