Top routing through the strip
=============================

The first route of the top (run record *First route of the top*) stopped at
5,609 router violations, nearly all in the north strip and the south margin
near the west end of P2. Design review D4 put it down to every east-west top
wire having to take the 5 um strip or the 2 um margins. This record follows
the cause to the placer and the outline, and ends with a top that routes
with a handful of violations at the partitions' edges. Every run took the
a0 RTL of commit a75b197 and ran on 4 threads.

Cause
-----

Counting the cells of the placed top by where they stand showed what filled
the strip. The placer had spread the top's logic over every row it could
reach, not only over the top region:

.. list-table:: Top cells outside the top region, first placement
   :header-rows: 1

   * - place
     - cells
     - most common
   * - strip over P0, P1, P2
     - 1,014, 1,715, 1,572
     - SDFHx1, OAI22, buffers
   * - south margin under P2
     - 387
     - NOR2, OAI221, SDFHx1
   * - far west and east margins
     - some
     - ``u_scheduler.u_banks.free_map`` flops at x = 533 um

The nets that crossed P1 in the strip were 184, and 114 of them joined top
logic cells to each other. The clock trunk, the resets, the register port and
the scan nets, which the strip is for, were a small part. The top region
itself stood at about 60% once the cells were held in it, so they were
pushed out wherever rows were free.

Fixes
-----

* Soft placement blockages cover everything west and east of the top region,
  strip, margins and channels. The global placer keeps out; port buffers,
  ties and repair buffers are still legalized there, beside their pins.
  A first try blocked only the strip and the south margin over the
  partitions, and the placer then pushed the bank table into the west and
  east margins, 300 um from the rest of it (global route: overflow 6,965
  tracks, setup -399 ps).
* The outline is sized from routed area (floorplan document, Outline). The
  routed a0 partition held 58.1% against the 48% meant for b0, because its
  port, clock, repair and hold buffers add 39% to the netlist's area. The
  bank row fixes the partition's width, so its height went from 118.0 to
  135.8 um, and the top region is sized the same way at 55% with a growth of
  1.25. The die went from 535.2 x 125.3 um to 538.3 x 143.1 um.
* The top's M5 straps cross the strip and the south margin, and some ports
  stood on them (53 M5 spacing violations). Ports now take the nearest M5
  track clear of the top's straps.
* The top's M6 straps in the channels ran at the top's own offset, through
  the heights of lane pins. They now lie in line with the partitions' straps.
* Lane pins at the partitions' east and west edges keep 0.4 um from the M6
  straps on M4 and on M6, where the straps end in supply pins with vias.
* The scan ports in functional mode get 250 ps outside the slice instead of
  500 ps: the test controller holds them still, and the chains of P0 and P3
  run about 200 um along the strip to the middle of the north edge.
* The partition's clock tree limits the slew at every register pin (50 ps)
  and the span of a sink cluster (60 um), for the one pin that failed the
  clocks check at TT (see *Partition clock slew* below).

Results
-------

.. list-table:: Top, SS setup and worst hold over SS and FF
   :header-rows: 1

   * - run
     - change
     - clock tree setup, hold
     - global route setup, overflow
     - detailed route setup, hold
     - router violations
   * - first route
     - (as in the first route of the top)
     - +20.7, +10.1 ps
     - -65.6 ps, 3,769 tracks
     - -45.9, +7.5 ps
     - 5,609, stopped
   * - strip blocked
     - blockages over the strip and the south margin only
     - +48.1, +10.0 ps
     - -399.5 ps, 6,965 tracks
     - not run
     - -
   * - tall 1
     - routed-area outline, blockages outside the region
     - -36.5, +9.9 ps
     - +10.8 ps, none reported
     - +16.4, +6.4 ps
     - 189
   * - tall 2
     - ports off the top's M5 straps, M6 straps moved, scan budgets
     - +60.9, +10.0 ps
     - +28.6 ps, none reported
     - -5.2, +10.8 ps
     - 60
   * - tall 3
     - lane pins 0.4 um from the straps, cluster span 60 um
     - +57.6, +10.3 ps
     - +28.0 ps, none reported
     - +8.2, +9.8 ps
     - 72
   * - tall 4
     - the top's M6 straps on the partitions' strap centres (8.592 um)
     - +59.7, +10.3 ps
     - +42.8 ps, none reported
     - +62.3, +10.8 ps
     - 33
   * - tall 5
     - the top's grid kept 0.59 to 0.76 um off the partitions
     - +58.2, +10.1 ps
     - +26.9 ps, none reported
     - +41.6, +11.5 ps
     - 0

The violations left after tall 2 and tall 3 sat at the partitions' east and
west edges, at the heights of the partitions' M6 straps. The top's straps in
the channels had been moved by the partitions' offset (5.4 um above their
origin) and not by their strap centre (6.48 um, the core margin included),
so they still ran 1.08 um off the partitions' straps, across lane pins.

The 33 violations of tall 4 were all at the partitions' north edge: the
top's M5 straps in the strip came down to 0.13 um from the partitions and
stood beside their north pins. The grid of the partitions now has a keep-out
up to the first rows beside them (``pdn_partition_halo``), and the strip's
straps end 0.84 um above the partitions. The top's supply nets stay in one
piece.

The final run (tall 5) routes with no router violation, no wiring fault and
no antenna violation, and its clock tree reaches the partitions' ``clk`` at
121 to 141 ps, the top's registers by 321 ps:

.. code-block:: text

   route_detail: router violations 0
   stage final: setup wns 41.63 tns 0.0 hold wns 11.53 tns 0.0
   CTS-0901  Latency 121.2 - 321.3 ps, skew 200.1 ps, largest slew at a register 40.0 ps

Hold repair still varies a lot from run to run: global route added between
88 and 4,278 hold buffers over these runs, most of them on the read data
ports, which the partitions drive from registers that are clocked earlier
than the top's own at FF. The top's tree is balanced at SS against the
partitions' largest insertion delay, and the two scale differently to FF.
In tall 2 that padding cost the read ports 5 ps of setup. This is open: a
clock target for the partitions' pins between their SS and FF insertion
would be the cure, and the tree builder has no setting for it.

Partition clock slew
--------------------

The partition's clocks check had failed at TT on one register pin (72.4 ps
against 60 ps), on a leaf net of six lane registers spread over 40 um. The
tree builder now limits the slew at each register pin (50 ps) and the span
of a sink cluster. A span of 25 um raised the insertion delay from 268 to
355 ps; 60 um keeps it at 276 ps with 458 clock buffers. The whole sign-off
of the partition that follows checks the pin again.

What was not done
-----------------

The scan ports' functional budget was cut to 250 ps without a review of the
chip's test controller; it only keeps the ports timed. No GDS was checked for
DRC or LVS in these runs; that is left to the whole sign-off.
