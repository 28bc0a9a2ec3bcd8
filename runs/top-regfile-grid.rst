Register-file grid of the top
=============================

The first whole sign-off of the a0 top (commit 2271b24) failed static IR
drop at the register files: 3.94% on VDD and 4.08% on VSS against 2%
(:doc:`signoff-a0`). These runs chose the grid that each register file now
has (commit 5dffb53).

How they were run
-----------------

All start from the top's floorplan database of commit 2271b24, which the
change leaves as it was. The power grid stage ran with the register files'
M5 and M6 pitches of each row, and the later stages as the flow runs them
up to global route, on 4 threads. They were started by hand with the
flow's own stage scripts and a copy of the top's settings with the two
pitches changed, not through make, so no make target repeats them; the
chosen grid is rebuilt by ``make slice-final``. Row B is the first full
build of the change in the main build folder, stopped in detailed routing.

The drop figures are an estimate for comparing the grids, made with the
router's own static IR analysis on the grid alone: 6.2 mW on each register
file (the figure of the sign-off command's IR run), nothing on any other
cell, and every M7 strap taken as a source. They are not the sign-off
figure; the old grid read 60 mV there against the command's 27.6 mV.

.. list-table::
   :header-rows: 1

   * - row
     - M5 pairs over a file (pitch)
     - M6 pairs over a file (pitch)
     - estimated worst drop, VDD and VSS
     - congested cells at global route
     - setup and hold at global route
   * - A, O
     - top's straps only
     - top's straps only
     - 60.1 and 62.0 mV
     - 230, no congestion left (O)
     - +25.3 ps, +10.4 ps (O)
   * - B
     - 4 (2.16 um)
     - 8 (4.2 um)
     - 6.5 and 4.2 mV
     - 815, ended with congestion
     - +26.8 ps, +10.1 ps
   * - C
     - 4 (2.16 um)
     - 4 (8.4 um)
     - 17.6 and 12.5 mV
     - not routed
     - not routed
   * - D
     - 4 (2.16 um)
     - 4 (8.4 um), 0.544 um wide
     - 13.1 and 10.7 mV
     - not routed
     - not routed
   * - E (chosen)
     - 8 (1.08 um)
     - 4 (8.4 um)
     - 10.4 and 8.0 mV
     - 157, no congestion left
     - +30.6 ps, +10.2 ps
   * - F
     - 4 (2.16 um)
     - 5 (6.3 um)
     - 7.9 and 4.8 mV
     - not routed
     - not routed
   * - G
     - 8 (1.08 um)
     - 4 (8.4 um), 0.544 um wide
     - 7.9 and 6.4 mV
     - not routed
     - not routed
   * - H
     - 8 (1.08 um)
     - 5 (6.3 um)
     - 5.4 and 3.7 mV
     - 303, no congestion left
     - +32.3 ps, +11.5 ps

Over the files the top's horizontal wires have M6 alone, since the files
block M2 and M4, and every M6 pair there takes their tracks: most of B's
congested cells (about 590 of 815) lay over and beside the two columns of
files, the rest in the south margin under P0 and P1. E cut the estimate by
a factor of six
and left fewer congested cells than the old grid. The top rebuilt with E
routed with no violation, and its whole sign-off read 0.92% on VDD and 0.85%
on VSS (:doc:`signoff-a0`).
