Runs
====

One row for each run that decided something. Timing is at the SS corner
with 5% derate and 30 ps setup uncertainty, with ideal clocks and placement
parasitics until the clock tree exists. Area is the placed design area,
macros included. Hold buffers are those that hold repair inserted, by stage
(clock tree, global route, detailed route) where the run counted them. A
dash means the stage was not reached.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - hold buffers
     - overflow
     - DRC
     - area
   * - :doc:`first-placement`
     - early RTL
     - bank_group
     - detailed placement, global route
     - +44 ps (-104 ps at global route)
     - 0
     - -
     - not counted
     - 7,291 tracks
     - -
     - 105.1 x 118.0 um
   * - :doc:`first-placement`
     - early RTL
     - slice
     - detailed placement, global route
     - +53 ps (-182 ps at global route)
     - 0
     - -
     - not counted
     - 1,761 tracks
     - -
     - 527.0 x 125.3 um
   * - :doc:`partition-lane-congestion`
     - early RTL
     - bank_group
     - global route, seven floorplans
     - -5 to +52 ps placed
     - -
     - -
     - not counted
     - 5,476 to 12,349 tracks
     - -
     - 97.1 to 105.1 x 118.0 um
   * - :doc:`placement-a0`
     - c013cdb
     - bank_group
     - detailed placement
     - +43.3 ps
     - 0
     - -
     - not counted
     - -
     - -
     - 8,581 um2
   * - :doc:`placement-a0`
     - c013cdb
     - slice
     - detailed placement
     - +15.7 ps
     - 0
     - -
     - not counted
     - -
     - -
     - 56,451 um2
   * - :doc:`partition-first-route`
     - f881eaf
     - bank_group
     - final views, whole sign-off
     - +5.8 ps (SS, extracted)
     - 0
     - +5.2 ps (FF)
     - not counted
     - 12,089 tracks (25% reserve)
     - 0
     - 105.1 x 118.0 um
   * - :doc:`layout-a0`
     - a75b197
     - bank_group
     - final views
     - +46.8 ps placed, +5.8 ps routed
     - 0
     - +5.2 ps (FF)
     - not counted
     - 12,089 tracks (25% reserve)
     - 0
     - 105.1 x 118.0 um
   * - :doc:`layout-a0`
     - a75b197
     - slice
     - detailed placement
     - +20.2 ps
     - 0
     - -
     - not counted
     - -
     - -
     - 535.2 x 125.3 um
   * - :doc:`top-first-route`
     - 1c5f0cb
     - slice
     - final (detailed route stopped)
     - -45.9 ps (SS, extracted)
     - -654 ps
     - +7.5 ps (FF)
     - not counted
     - 3,769 tracks
     - 5,609
     - 535.2 x 125.4 um
   * - :doc:`top-route-strip`
     - 23cd515
     - slice
     - final (tall 5)
     - +41.6 ps (SS, extracted)
     - 0
     - +11.5 ps
     - not counted
     - none reported
     - 0
     - 538.7 x 143.1 um
   * - :doc:`top-route-strip`
     - 54ee402
     - bank_group
     - final, views
     - +50.6 ps (SS, extracted)
     - 0
     - +9.0 ps
     - not counted
     - none reported
     - 0
     - 105.1 x 135.8 um
   * - :doc:`top-route-strip`
     - 54ee402
     - slice
     - final
     - +62.2 ps (SS, extracted)
     - 0
     - +10.2 ps
     - not counted
     - none reported
     - 0
     - 538.7 x 143.1 um
   * - :doc:`signoff-a0`
     - 2271b24
     - bank_group
     - final, whole sign-off: SIGNOFF PASS
     - +47.6 ps (sign-off, SS)
     - 0
     - +10.6 ps
     - not counted
     - none reported
     - 0
     - 105.1 x 135.8 um
   * - :doc:`signoff-a0`
     - 2271b24
     - slice
     - whole sign-off: ir failed, not finished
     - +27.3 ps (SS, extracted)
     - 0
     - +10.6 ps
     - not counted
     - none reported
     - 0
     - 538.7 x 143.1 um
   * - :doc:`top-regfile-grid`
     - 2271b24 floorplan
     - slice
     - register-file grid trials, power grid to global route
     - +25.3 to +32.3 ps (global route)
     - 0
     - +10.1 to +11.5 ps
     - not counted
     - 157 to 815 congested cells (B ended with congestion)
     - -
     - 538.7 x 143.1 um
   * - :doc:`signoff-a0`
     - 5dffb53
     - slice
     - register files' own grid, whole sign-off: SIGNOFF FAIL, clocks, sdc,
       constrained and exceptions stopped on the 60-minute time-out
     - +30.9 ps (SS, extracted); +69.8 ps (sign-off)
     - 0
     - +9.8 ps; +9.9 ps (sign-off)
     - 3,094 at global route
     - 159 gcell edges over the adjusted capacity, none over the tracks
     - 0
     - 538.7 x 143.1 um
   * - :doc:`signoff-a0`
     - 5dffb53, 5699882
     - slice
     - same layout, patience 3, whole sign-off: SIGNOFF OPEN, goals open
     - +30.9 ps (SS, extracted); +69.8 ps (sign-off)
     - 0
     - +9.8 ps; +9.9 ps (sign-off)
     - 3,094 at global route
     - 159 gcell edges over the adjusted capacity, none over the tracks
     - 0
     - 538.7 x 143.1 um
   * - :doc:`top-hold-balance`
     - 672445b
     - slice
     - global routes timed by the extraction rules, final
     - +53.6 ps (SS, extracted)
     - 0
     - +10.7 ps
     - 129, 1,334, 0 (3,162 at global route before)
     - 149 gcell edges over the adjusted capacity, none over the tracks
     - 0
     - 538.7 x 143.1 um
   * - :doc:`layout-full-rate`
     - 3160340
     - bank_group
     - full-rate RTL, final; sign-off layout checks passed
     - +32.3 ps (+33.9 ps sign-off)
     - 0
     - +9.0 ps (+9.3 ps sign-off)
     - 5,402, 1,717, 719
     - 619 gcell edges over the adjusted capacity, none over the tracks
     - 0
     - 105.1 x 135.8 um, 48.6% utilization
   * - :doc:`layout-full-rate`
     - 3160340
     - slice
     - full-rate RTL (attempt 2), final
     - +9.9 ps
     - 0
     - +9.2 ps
     - 379, 2,264, 0
     - not read
     - 0
     - 538.7 x 143.1 um, 52.7% utilization
   * - :doc:`layout-full-rate`
     - ade5125
     - slice
     - full-rate RTL (attempt 3), final
     - -54.8 ps
     - -3,234 ps
     - +6.6 ps
     - 564, 1,750, 131
     - 605 gcell edges over the adjusted capacity, none over the tracks
     - 11
     - 538.7 x 143.1 um, 57.5% utilization
   * - :doc:`partition-hold`
     - ade5125, 6ddedb5
     - bank_group
     - scan chains in clock-tree order, final
     - +23.0 ps
     - 0
     - +10.5 ps
     - 2,719, 795, 0
     - 1,079 gcell edges over the adjusted capacity, none over the tracks
     - 0
     - 105.1 x 135.8 um, 44.6% utilization
   * - :doc:`full-rate-throughput`
     - 506055d, ddd5ecb, ade5125
     - slice
     - bench only: three attempts at full rate, none at 4,000
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - :doc:`signoff-a0-partition-fullrate`
     - 6ddedb5
     - bank_group
     - final, whole sign-off: SIGNOFF PASS
     - +25.4 ps (sign-off, SS)
     - 0
     - +10.3 ps (sign-off)
     - 2,719, 795, 0
     - 1,079 gcell edges over the adjusted capacity, none over the tracks
     - 0
     - 105.1 x 135.8 um, 44.6% utilization
   * - :doc:`layout-full-rate`
     - 8128244
     - slice
     - full-rate RTL with the decisions reworked for timing, final
     - +15.5 ps
     - 0
     - +9.5 ps
     - 672, 2,878, 0
     - 1,533 gcell edges over the adjusted capacity, none over the tracks
     - 0
     - 538.7 x 143.1 um, 58.8% utilization
   * - :doc:`layout-full-rate`
     - 04a5f1c
     - slice
     - link macro number held at 0 without a read, final
     - +33.3 ps
     - 0
     - +10.2 ps
     - 339, 1,619, 0
     - 1,426 gcell edges over the adjusted capacity, none over the tracks
     - 0
     - 538.7 x 143.1 um, 58.2% utilization
   * - :doc:`signoff-a0-closure`
     - 3ba3952
     - slice
     - region widened to 125.712 um, final and whole sign-off (IR drop failed)
     - +36.9 ps (sign-off +41.9 ps)
     - 0
     - +9.6 ps
     - 327, 1,138, 0
     - not read
     - 0
     - 558.6 x 143.1 um, 48.4% utilization
   * - :doc:`signoff-a0-closure`
     - 01aea44
     - bank_group
     - final and whole sign-off, SIGNOFF PASS
     - +23.0 ps (sign-off +25.4 ps)
     - 0
     - +10.5 ps
     - 2,719, 795, 0
     - not read
     - 0
     - 105.1 x 135.8 um, 44.6% utilization
   * - :doc:`signoff-a0-closure`
     - 01aea44
     - slice
     - register files under M7 straps of both nets, final and whole sign-off, SIGNOFF OPEN
     - +31.6 ps (sign-off +34.8 ps)
     - 0
     - +9.6 ps
     - 936, 321, 91
     - not read
     - 0
     - 558.6 x 143.1 um, 49.7% utilization
   * - :doc:`layout-b0-top`
     - 1f4d09b (b0)
     - slice
     - final, timing missed
     - -144.3 ps
     - -161,745 ps
     - +10.1 ps
     - not counted
     - not read
     - not read
     - 558.6 x 143.1 um, 57.2% utilization
   * - :doc:`layout-b0-top`
     - b544bf6 (b0)
     - slice
     - relink from registered state, final, timing missed
     - -351.2 ps
     - -292,140 ps
     - +7.5 ps
     - not counted
     - not read
     - not read
     - 558.6 x 143.1 um, utilization not measured
   * - :doc:`top-balance-and-thresholds`
     - f3055de (a0)
     - slice
     - final, clock tree balanced to the partitions, SLVT recovered
     - +23.8 ps
     - 0
     - +10.0 ps
     - 394 / 1,560 / 35
     - none left
     - 0
     - 558.6 x 143.1 um, 49.5% utilization
   * - :doc:`top-balance-and-thresholds`
     - f3055de (b0)
     - slice
     - final, SLVT recovered
     - +6.3 ps
     - 0
     - +9.6 ps
     - 741 / 1,614 / 45
     - none left
     - 0
     - 558.6 x 143.1 um, 57.9% utilization
   * - :doc:`top-balance-and-thresholds`
     - uncommitted, before f3055de (a0)
     - slice
     - final, delay cells legalized as they went in (failed)
     - -359.0 ps
     - -628 ps
     - +9.4 ps
     - not counted
     - none left
     - 0
     - 558.6 x 143.1 um
   * - :doc:`release-1.0`
     - d9dc291 (a0, b0)
     - bank_group, slice
     - whole sign-off of both revisions from a clean clone
     - a0 +25.4 / +27.7 ps; b0 +33.7 / +5.4 ps (partition / top, sign-off)
     - 0
     - a0 +10.3 / +9.4 ps; b0 +8.1 / +9.3 ps
     - as in :doc:`top-balance-and-thresholds`
     - none left
     - 0 router violations
     - 558.6 x 143.1 um
   * - :doc:`edge-strips-and-slew-guard`
     - 81384ea + inner strip pairs (a0)
     - bank_group, slice
     - sign-off of the partition; top to final
     - partition +48.1 ps (sign-off); top +21.9 ps after detailed route
     - 0
     - partition +10.1 ps
     - not counted
     - none left
     - 0
     - 105.1 x 135.8 um, drop 0.56%
   * - :doc:`edge-strips-and-slew-guard`
     - 81384ea + inner strip pairs (b0)
     - bank_group, slice
     - sign-off of the partition (failed on port skew, 51.5 ps); top to detailed route (failed)
     - partition +14.0 ps (sign-off); top -222.9 ps after detailed route
     - top -102,490 ps
     - partition +9.6 ps
     - not counted
     - top 7,351 after global route
     - -
     - 105.1 x 135.8 um, drop 0.55%
   * - :doc:`edge-strips-and-slew-guard`
     - 64f5a4c (b0)
     - slice
     - final with the slew guard; sign-off's electrical check alone
     - +6.3 ps
     - 0
     - +9.6 ps
     - as in :doc:`top-balance-and-thresholds`
     - none left
     - 0
     - 558.6 x 143.1 um, worst slew 312.2 ps at SS
   * - :doc:`east-strip-late-pair`
     - uncommitted, before af2b626 (b0)
     - bank_group, slice
     - partition with the east pair in the grid stage; top to global route
     - top -225 ps after global route
     - -
     - -
     - not counted
     - not counted
     - -
     - 105.1 x 135.8 um, drop 0.61%, port skew 45.3 ps
   * - :doc:`east-strip-late-pair`
     - af2b626 (a0, b0)
     - bank_group
     - whole sign-off of both partitions, in the main build
     - a0 +23.0 ps, b0 +30.4 ps (sign-off)
     - 0
     - a0 +10.7 ps, b0 +9.8 ps
     - not counted
     - none left
     - 0
     - 105.1 x 135.8 um, drop 0.459% and 0.474%
   * - :doc:`release-1.2`
     - af2b626 (a0, b0)
     - bank_group, slice
     - whole sign-off of both revisions from a clean clone
     - a0 +23.0 / +20.4 ps; b0 +30.4 / +4.0 ps (partition / top, sign-off)
     - 0
     - a0 +10.7 / +9.8 ps; b0 +9.8 / +9.1 ps
     - not counted
     - none left
     - a0 top 1 (V4 cut spacing); others 0
     - 558.6 x 143.1 um, top 49.0% (a0) and 58.3% (b0)
   * - :doc:`release-1.3`
     - f210cde (a0), 6460129 (b0)
     - bank_group, slice
     - both revisions rebuilt; partitions signed off; a0 top killed before its audits ended; b0 top partial
     - a0 +23.0 / +27.4 ps; b0 +30.4 / +5.4 ps (partition / top, sign-off)
     - 0
     - a0 +10.7 / +9.2 ps; b0 +9.8 / +9.2 ps
     - not counted
     - none left
     - 0 (b0 after the routed ECO)
     - 558.6 x 143.1 um, top 48.8% (a0) and 58.4% (b0)
   * - :doc:`release-1.4`
     - 042f559 with b01cf3e's patches
     - slice
     - a0 top whole: audits passed, FAIL on levels only (its partition's run came after); a0 partition PASS; b0 top electrical and slack passed; again at 5248218, a0 partition PASS and then a0 top whole OPEN (size, goals), summed IR drop and revision identity passed; at 8df0e1f, b0 partition PASS and then b0 top whole OPEN (size, goals), summed IR drop passed
     - a0 +23.0 / +27.4 ps; b0 +30.4 / +7.5 ps (partition / top, sign-off)
     - 0
     - a0 +10.7 / +9.2 ps; b0 +9.8 / +9.2 ps
     - not counted
     - none left
     - 0 on both tops
     - 558.6 x 143.1 um, top 48.8% (a0) and 58.4% (b0)
   * - :doc:`top-route-eco`
     - 1bc9474 (a0)
     - slice
     - routed ECO stage; sign-off of every check that reads the wires (three partial runs)
     - +20.4 ps (sign-off)
     - 0
     - +9.8 ps
     - not counted
     - none left
     - 0
     - 558.6 x 143.1 um
   * - :doc:`top-route-eco`
     - 6460129 (b0)
     - slice
     - routed ECO of three shorts south of P1; sign-off of routing, electrical and slack
     - +5.4 ps (sign-off)
     - 0
     - +9.2 ps
     - not counted
     - 32 of 23 tracks at the shorts
     - 0 (two loads over the slew limit)
     - 558.6 x 143.1 um
   * - :doc:`steady-throughput`
     - b736c7a
     - slice
     - steady-state throughput, 48 bench runs
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - :doc:`steady-throughput-long`
     - 5248218
     - slice
     - steady-state throughput over 80,000 cycles, 288 bench runs on a0
       and 192 on b0
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - :doc:`steady-throughput-draws`
     - 8df0e1f
     - slice
     - steady-state throughput over 80,000 cycles, 960 bench runs that set
       the lowest figures and 480 that check them, on a0
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - :doc:`bench-and-mutants`
     - 1dce659
     - slice
     - ``make ci`` with b0's bench: passed in a clean clone (964 s), failed
       only on b0's bench in a copy with a scheduler fault on b0's moves
     - -
     - -
     - -
     - -
     - -
     - -
     - -

Function runs are recorded in :doc:`bench-and-mutants`, and the tie cells of
the top's margins in :doc:`top-tie-cells`. The pictures here are generated:
``make runs/<level>.png`` draws a placed level (``flow/picture.tcl``),
``make runs/bank_group_route.png`` and ``make runs/slice_route.png`` the
routed levels. ``bank_group_route.png`` is the a0 partition of the main
build at 1bc9474, whose sign-off figures release 1.3 repeated, and
``slice_route.png`` the a0 top of release 1.4 (its routed patch of b01cf3e,
drawn in the release clone; a clean clone of 042f559 wrote the same final
DEF, :doc:`release-1.4`). Each is drawn full
size in the build folder and kept here at 1,600 pixels wide and 64 colours.
