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
     - SIGNOFF OPEN: 26 passed; open: size, levels (reads the partition's OPEN), goals
   * - partition, sign-off slack
     - +25.4 ps setup, +10.3 ps hold
     - +33.7 ps setup, +8.1 ps hold
   * - top, sign-off slack
     - +27.7 ps setup, +9.4 ps hold
     - +5.4 ps setup, +9.3 ps hold
   * - top, worst slew at SS
     - 289.3 ps (``rebuffer25906/A``), at most 320
     - 312.2 ps (``rebuffer329/A``), electrical 13 of 13 items passed
   * - flat timing of the slice
     - +23.8 ps setup at SS, +10.0 ps hold at FF
     - +6.1 ps setup at SS, +7.9 ps hold at FF
   * - port clocks, worst skew
     - 18.7 ps (scan, SS)
     - 28.4 ps (scan, FF)
   * - static IR drop, summed
     - 1.98% VDD, 1.90% VSS
     - 2.19% VDD, 2.38% VSS (partition 1.02% on VDD, listed)
   * - power of the slice
     - 150.0 mW
     - 153.3 mW
   * - project checks
     - floorplan checks, SLVT share (5.6%, 4.9%, 5.3%), channels, four-state
       reset, scan shift of both levels, flat timing, port clocks and IR drop
       passed
     - SLVT share, channels, four-state reset and scan shift of both levels passed; the floorplan check of the top failed on utilization (57.9% against 55%, listed); flat timing, port clocks and summed IR drop passed; revision identity passed at both levels (outline, 3,209 and 1,235 pins, 4 and 10 macros)

The a0 results equal release 1.0's: the guard made two drivers of the a0
top faster and left its figures as they were. The b0 partition is release
1.0's layout, and its one miss, the static drop, is now listed, so its
verdict is OPEN. The b0 top passed the slew limit that it failed in
release 1.0.

Wall time: 288 minutes, from 02:39 to 07:27. The target failed on one
step, the project's own floorplan check of the b0 top, whose utilization
(57.9% against 55%) stands in ``signoff/pending`` as
``floorplan_top_utilization_b0``:

.. code-block:: text

   SIGNOFF PASS bank_group-a0: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN slice-a0 (not signed off): 26 passed; open: mutants, size, goals; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF OPEN bank_group-b0 (not signed off): 27 passed; open: ir; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN slice-b0 (not signed off): 26 passed; open: size, levels, goals; not applicable: frozen, antenna, rebuilt, faults, record
   signoff: failed: b0:floorplan-check-slice-routed

The b0 top's ``levels`` check is open because it reads the partition's
OPEN verdict. ``SIGNOFF_RECORD=--record`` wrote ``runs/signoff.csv``, which
is copied here from the clone. The b0 slice's timing checks took 114
minutes (``clocks`` ended at 6,862 s). What was not run or not checked is
as in release 1.0: the DRC deck on a sample of windows, the stock blocks'
markers not judged, the banks and register files as black boxes with
typical-only views (power and IR drop are estimates), and the views built
but not read back.

After the run, 12a6f38 had the slew guard take the loaders' own library and
LEF lists and a shared slack procedure, with no change of behaviour: both
levels of both revisions, rebuilt from the floorplan in the main build,
gave final DEFs equal to this run's, and the same guard and recovery logs.

Weaknesses seen in this run, not failures of a check:

* The b0 partition's VSS drop is 0.99957%, just under its 1% share.
* Only the top's final stage gives the vias their resistance before
  extracting. The other stages' extractions, the partitions' views among
  them, leave it out, and sign-off counts it. The resistances are set in
  the top's final database, from which the top's views are extracted;
  whether those views count them was not checked.
* The guard's reading on its own extraction differs from sign-off's by tens
  of ps on some nets, both ways. The a0 top's register file read enable
  reads 371.7 ps there and passed sign-off, so the guard may make cells
  faster that sign-off did not need.
