Partition east strip: one more M5 pair, built at global routing
=================================================================

Release 1.1 left the b0 partition's static drop on VDD at 1.022% against
its 1% share (``bank_group-b0:ir:drop/VDD`` in ``signoff/pending``). The
cause is in :doc:`edge-strips-and-slew-guard`: the east edge strip, the
4 um between bank 3's halo (100.04 um) and the core's east edge, has its
only M5 pair at its outer side (103.71 um), and the M1 and M2 rails stop
at the halo, so the port buffers and registers at the strip's inner side
draw through nearly 4 um of rail. The worst point was a clock leaf buffer
at (100.926, 85.05). Both tries below were run in the main build on 4
threads a layout, sign-off on 4 or 7.

First try: the pair in the power grid stage
-------------------------------------------

One pair (VDD at 100.34 um, VSS at 100.532 um) was added to the east strip
alone, in the power grid stage, as the inner pairs of the earlier trial
were. This try was not committed.

.. code-block:: text

   b0, pair built with the grid             partition        top
   static drop, VDD                         0.61%            -
   port-register skew                       45.3 ps          -
   setup after global route                 -                -225 ps

Global placement is routability-driven and reads the power grid, so every
cell and clock buffer of both partitions moved, as in the earlier trial.
The b0 top on those views then missed setup at global route by 225 ps,
with horizontal congestion in the band below the partitions, where lane
nets got rebuffer and slew buffers that legalization set down 50 um from
their nets. The try was dropped.

Second try: the pair built late
-------------------------------

The grid is now built by one procedure, ``partition_grid``
(``flow/bank_group/grid.tcl``). The power grid stage calls it with no extra
pairs. The global route stage, once the cells are placed and the clock tree
is built, removes the supply nets' wiring (``pdngen -ripup``) and calls it
again with the extra offsets of ``pdn_late_m5_offsets`` in the partition's
settings (99.26 um from the core's west edge, the pair at 100.34 and
100.532 um in the die). The strip holds no M5 pin, so no pin moves. The
stage's extra inputs are named in ``flow/flow.mk``, so that a change of the
grid script reruns it.

Read in the main build at af2b626:

* The detailed placement of both partitions equals release 1.1's, and so
  does the abstract (equal MD5 sums of its LEF and timing views), so the
  top's synthesis and placement are unchanged by the pair.
* The b0 partition ended at +28.6 ps of setup in the router's own final
  timing.
* Whole sign-off of each partition, before the record was written:

  .. code-block:: text

     partition sign-off, af2b626       a0                      b0
     verdict                           SIGNOFF PASS, 29        28 passed, failed only on
                                       checks passed           ir (the pending row, then
                                                               still listed, read 0.474%)
     static drop VDD / VSS             0.459% / 0.460%         0.474% / 0.462%
     port-register skew at SS          13.8 ps                 12.7 ps
     setup / hold                      +23.0 / +10.7 ps        +30.4 / +9.8 ps
     cell area                         3,640 um2               3,612 um2

  The b0 failure was the pending row itself: sign-off fails a pending row
  under which nothing fails, and the row was then removed.

The top's routed repair
-----------------------

The partitions' final timing views change with the routed partition, so
the tops were rebuilt from their final stage on. The top's routed repair
was raised from two rounds to three (``routed_repair_rounds`` in the top's
settings). With three rounds the b0 top went from -146.7 ps after global
route to +0.71 ps after detailed route and +0.48 ps at the end in the
router's own timing; the slew guard turned 9 drivers into stronger ones.
The a0 top ended at +24.37 ps. A sign-off run of the b0 top with
``--only slack,electrical`` read +4.0 ps of setup and +9.1 ps of hold, and
13 of 13 electrical items passed. Six pins of the b0 top stay over 305 ps
in the guard's own reading; they are register file inputs and outputs of
cells whose Liberty gives no limit on output pins, and sign-off's
electrical check passed them.

The router's log of each round, from the b0 top's detailed route stage of
:doc:`release-1.2` (the same layout, rebuilt from a clean clone):

.. code-block:: text

   Round 1 kept: setup slack -15.376, total -63.432, hold slack 9.464, pins at or over limits 1.
   Round 2 kept: setup slack -4.948, total -11.758, hold slack 9.464, pins at or over limits 0.
   Round 3 kept: setup slack 0.699, total 0.000, hold slack 9.194, pins at or over limits 0.

With two rounds, as before, the b0 top would have ended about 5 ps short
of setup in the router's timing. The a0 top met its target in its first
round (+41.3 ps), so it never reaches a second or third.

The whole run of both revisions at af2b626 is :doc:`release-1.2`.
