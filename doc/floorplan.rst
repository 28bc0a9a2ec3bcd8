Floorplan
=========

The slice is a row of five regions between the ingress pipeline on the north
side and the egress traffic manager on the south side. From west to east it
holds P0 (``u_group0``), P1, the top region, P2 and P3. P2 and P3 are the
same hardened partition mirrored about the vertical axis, so every partition
has its outer edge toward the die edge and its inner edge toward the top
region. Every size below is worked out by ``flow/floorplan.py`` from the
netlist of the level and the settings in ``flow/settings/``. The figures are
those of the a0 netlists at RTL freeze. The outline is then frozen: the
partition's die width and height, the banks' y and the top region's width
stand in ``flow/settings/outline.tcl`` (``fp_frozen_width``,
``fp_frozen_height``, ``fp_frozen_bank_y``, ``fp_frozen_region_width``),
which only the floorplan stage reads, and the floorplan only
reports the figures it would have derived. Pins and macro places follow from
those figures and the port names, so b0 lands on a0's outline, pins and
macros as long as its ports are the same.

.. image:: ../runs/slice.png
   :width: 100%

Partition
---------

The four banks stand upright in a row across the middle, in two pairs. Bank
0 is mirrored so that its pins face east toward bank 1, bank 2 is mirrored
toward bank 3, and each pair shares the logic channel between its pin edges.
The banks' write pins are on the upper half of their pin edge and the read
pins on the lower half, so the ingress unit and the write lanes take the band
north of the banks, and the egress unit and the read lanes the band south of
them.

.. image:: ../runs/bank_group.png
   :width: 50%

Outline
~~~~~~~

The bank row sets the width: four banks, the two edge margins, the middle
gap and two channels wide enough for the banks' hold buffers. The height is
then what the b0 netlist needs at 48% utilization once it is routed.
Utilization is the standard-cell area over the core area that the macros
leave free, taps and fill left out. A routed layout holds much more cell
area than its netlist, because every port gets a buffer and the clock tree,
the repair and the hold buffers come on top. The routed a0 partition of the
run record *First route of the partition* had 3,665.7 um2 of cells against
2,632.3 um2 in its netlist with scan flops, a growth of 1.39, and the
netlist's area is scaled by that. With the 118 um height that a 4:1 outline
first gave, the routed a0 partition stood at 58.1%.

.. list-table:: Partition size from the a0 netlist
   :header-rows: 1

   * - item
     - value
     - derivation
   * - cells, area
     - 14,836, 2,254.1 um2
     - synthesized netlist
   * - area with scan flops
     - 2,632.3 um2
     - every flop at the area of its scan twin
   * - b0 area
     - 2,809.7 um2
     - scaled by (14,836 + 1,000) / 14,836
   * - b0 area, routed
     - 3,905.5 um2
     - growth of 1.39
   * - least channel
     - 8.03 um
     - two keep-outs of 2.0 and 202.9 um2 of hold buffers at 60% over the bank's 84 um
   * - core width
     - 102.978 um
     - 4 banks of 16.72, two edges of 6.0, middle gap of 8.0, two channels of 8.03
   * - core height
     - 133.65 um (495 rows)
     - (3,905.5 / 0.48 + 4 x 1,404.5) / 102.978, rounded up to a row
   * - core, die
     - 102.978 x 133.650, 105.144 x 135.810 um
     - core margin of 1.08 um
   * - utilization
     - 44.9% (a0), 47.9% (b0), routed estimates
     - the netlist alone gives 32.3% and 34.5%

The die width is an odd number of half M5 pitches (0.024 um past a multiple
of 0.048 um), so that a mirrored copy keeps its north and south pins on the
top's M5 tracks.

Banks and margins
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - value
     - reason
   * - keep-out around each bank
     - 2.0 um
     - no rows there, so no cell lands against the bank's pins
   * - west and east edge margins
     - 6.0 um
     - the keep-out and 4 um of rows, where the 1,276 west and 1,637 east pins change layer and get their buffers
   * - middle gap (bank 1 to bank 2)
     - 8.0 um
     - the banks' backs face each other here, and the logic between the two pairs is placed in it
   * - channels (bank 0 to 1, bank 2 to 3)
     - 8.05 um
     - room for the hold buffers of the 139 inputs of each bank that faces the channel, 5 a pin
   * - banks' y
     - 17.28 to 101.28 um
     - see below
   * - north band, south band
     - 33.45 um, 16.20 um
     - 49.65 um of spare height split by the units' register area

The spare height is split between the bands in proportion to the register
area of the units that go there. The north band holds the ingress unit and
the write lanes (884 um2 of registers), the south band the egress unit and
the read lanes (201 um2). That share (0.81) is held within 0.35 to 0.65, so
the north band gets 0.65, and the banks' y is rounded down to a 2.16 um grid,
on which the banks' M4 pins fall on M4 tracks and rows stay whole. An even
split was tried and gave more global-route overflow, as did narrower edge
margins (see the run record *Partition lane congestion*).

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - layer
   * - north
     - ``wr_*``, ``clk`` (at the middle), ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - M5
   * - south
     - ``rd_*``, ``dq_*``
     - M5
   * - west (outer), upper half
     - ``wo_in``, ``wo_out``, ``do_out``, ``up_outer_in``, ``dn_outer_out``
     - M4, M6
   * - east (inner), upper half
     - ``wi_out``, ``wi_in``, ``di_in``, ``up_inner_out``, ``dn_inner_in``
     - M4, M6
   * - west (outer), lower half
     - ``ro_in``, ``ro_out``
     - M4, M6
   * - east (inner), lower half
     - ``ri_out``, ``ri_in``
     - M4, M6

The halves are split at the middle of the banks. An input on one edge sits at
the height of the output that feeds it in the neighbour: bit k of ``wi_out``
on the east edge is level with bit k of ``wo_in`` on the west edge, because
P0's ``wi_out`` meets P1's ``wo_in`` across the channel. The pairs are
``wi_out`` and ``wo_in``, ``wi_in`` and ``wo_out``, ``di_in`` and
``do_out``, ``up_inner_out`` and ``up_outer_in``, ``dn_inner_in`` and
``dn_outer_out``, ``ri_out`` and ``ro_in``, ``ri_in`` and ``ro_out``. A bit
without a partner (``wi_out[257:129]``, for example) gets a height of its
own. With the pairs level and P2 and P3 mirrored, every wire between
neighbours and across the top region is straight.

East and west pins take every second track of M4 and M6, spread evenly over
their half, and stay 0.4 um clear of the M6 straps on both layers. The
straps end at these edges in supply pins with vias below them, and with a
clearance of 0.1 um the top's wires to the pins beside them broke
end-of-line and spacing rules on M4 and M6. North and south pins take
every second M5 track clear of the M5 straps, with the clock and the strip's
signals nearest the middle and the data ports spread over the width between
the edge margins. A port that no rule places stops the floorplan.

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - layer
     - shape
     - pitch
   * - M1, M2
     - rails, 0.018 um
     - every row
   * - M5
     - straps, 0.12 um, VDD and VSS 0.072 um apart
     - 5.4 um
   * - M6
     - straps, 0.288 um, VDD and VSS 0.096 um apart, supply pins
     - 17.1 um

The M6 straps are sparse because the lanes run over the banks on M6: eight
pairs, with the pins' clearance, take about 180 of the 2,088 M6 tracks of
the height. They are spread evenly, the outer pairs 6.8 um from the core's
edges. The partition's share of static drop is 1%, and six pairs at 21.6 um
from the bottom left the top 19 um of the north band without a strap (1.39%
on VDD), seven pairs at 19.8 um still gave 1.01%, and eight give 0.90%. The
twenty M5 pairs start 0.033 um inside the core, so that the last VDD strap
still lies in it, beside the east edge's port buffers. The banks' M4
supply pins are fed by the M5 straps that cross them, three pairs a bank.

One more M5 pair stands in the east edge strip, the 4 um between bank 3's
halo (100.04 um) and the core's east edge, at 100.34 um. The pattern's pair
there is at the strip's outer side (103.71 um) and the rails stop at the
halo, so the port buffers and registers at the strip's inner side drew
through nearly 4 um of rail: 1.022% of static drop on VDD in the b0
partition of release 1.1, at a clock leaf buffer at (100.926, 85.05). The
strip holds no M5 pin, so no pin moves. The pair is built late: the global
route stage removes the supply nets' wiring once the cells are placed and
the clock tree is built, and builds the whole grid again with it. Global
placement routes as it places, so a pair built with the rest of the grid
moved every cell and clock buffer of both partitions, and the b0 top on
those views missed setup by over 200 ps. Built late, it leaves both
partitions placed and their trees as before
(:doc:`../runs/east-strip-late-pair`). In release 1.2 the partition's drop
is 0.459% on VDD and 0.460% on VSS for a0, and 0.474% and 0.462% for b0
(:doc:`../runs/release-1.2`).

Top
---

The top region is sized for the b0 netlist at 55% once routed, with
utilization counted as the floorplan check counts it: standard cells over
the rows of the region, over the die's whole height, that the register
files leave. The b0 netlist of the full-rate RTL is scaled by a growth of
1.166, the ratio of routed cell area to synthesized area with scan flops
that the a0 top of the same RTL measured at commit 04a5f1c (7,836 um2 routed,
58.2% of 13,463.8 um2, from 6,718.3 um2 synthesized). The floorplan prints
this derivation from the netlist it reads, so a0's floorplan derives a
narrower region than the frozen one and b0's the frozen width itself.

.. list-table:: Top size from the b0 netlist
   :header-rows: 1

   * - item
     - value
     - derivation
   * - b0 top cells, area with scan flops
     - 68,901, 7,672.8 um2
     - synthesized netlist at 8a5c84a, partitions as timing views
   * - b0 area, routed
     - 8,946.5 um2
     - scaled by the growth of 1.166
   * - register files
     - 6 x 280.9 um2
     - fakeregfile_128x64, 8.36 x 33.6 um
   * - top region width
     - 125.712 um
     - (8,946.5 / 0.55 + 1,685.4) / 143.1 = 125.45 um, rounded up to 0.432 um
   * - a0 at this width
     - 48.4%
     - 7,897.2 of 16,307.4 um2, the a0 top routed in this outline at 8a5c84a
   * - channels P0 to P1, P2 to P3
     - 4.0 um
     - the lanes cross straight between level pins
   * - west and east margins
     - 2.0 um
     - tie cells for the outer partitions' unused inputs
   * - keep-out at the partitions
     - 0.5 um
     - narrow, so that rows stay in the margins and channels for the tie cells
   * - south margin
     - 2.112 um
     - 2 um rounded up to 0.192 um, so that the partitions' pins lie on the top's tracks
   * - north strip
     - 5.0 um
     - clock trunk, resets, register port and scan nets
   * - die
     - 558.576 x 143.100 um
     - 3.90 to 1

The region was first frozen at 105.84 um, from the a0 top of the earlier
RTL scaled by 3,500 cells for b0 and a growth of 1.25. The full-rate RTL
grew the a0 top from about 36,000 to 59,207 cells, and b0 adds 9,694 more,
so the a0 top routed at 58.2% there and b0 would have needed about 67%.
The region is wider by 19.872 um, and the slice's die area grows from
77,088.5 to 79,932.2 um2, which misses the die-area goal of the outline
frozen with the earlier RTL (listed in ``signoff/pending``). The partitions'
outline, their pins and the register files' placement within the region
are unchanged.

Only the top region and the strip above it are open to the global placer.
West and east of the region, soft placement blockages cover the strip, the
margins and the channels, so that the placer keeps the top's logic together
while port buffers, ties and repair buffers can still be legalized next to
their pins. Without them the placer spread 4,400 cells of the top along the
strip and some into the far margins, and their wires filled the only way
east and west (see the run record *Top routing through the strip*).

The six register files stand back to back in two columns of three in the
middle of the top region, pins facing out: the west column unmirrored with
its pins toward P1, the east column mirrored with its pins toward P2. Their
rows are cut 2 um around them before the partitions are placed, and the
partitions' rows only 0.5 um, because 1,832 partition inputs are tied low at
the top, 1,124 of them on the outer partitions' die-side edges, and their tie
cells belong right at the pins. With a 2 um cut there, the margins and
channels had no rows and global routing failed (see the run record *Top tie
cells*).

Each port that meets a partition pin is placed above or below it, on M5:
``wr<i>_*`` on the north edge over partition i, ``rd<i>_*`` and ``dq<i>_*``
on the south edge under it. A port takes the nearest free M5 track that
keeps 0.15 um clear of the top's own M5 straps, which run through the strip
and the south margin at the top's offset, so it can sit up to a few tracks
beside its partition pin. The register port is on the west
edge, in the strip's height, on M4 and M6. ``clk`` is on the north edge above
the middle of the top region, with the resets and the scan ports beside it.

The top's grid has M1 and M2 rails in its own rows, M5 and M6 straps at the
partition's pitches where no partition or register file stands, and M7 straps
of 0.544 um at 10.8 um over everything. The M7 straps join the partitions' M6
supply pins, with vias at a cut pitch of 0.078 um to keep V6 spacing. Each
register file has a grid of its own, and pdngen keeps the top's M5 and M6
straps off it: eight M5 pairs (pitch 1.08 um) cross the file's 44 M4 supply
pins of each net, and four M6 pairs (pitch 8.4 um) join them to the M7
straps over the file. The M7 straps alternate VDD and VSS every 5.4 um, and
a file is 8.36 um wide, so a file can miss the straps of one net. The
floorplan moves both columns of files along by the least amount (1.728 um
in this outline) that puts a strap of each net at least 1 um inside every
file. In the widened outline without that move, the link files' VDD straps
reached M7 only at their ends, and the whole sign-off read 5.40% of static
drop on VDD at a link file against 2% (:doc:`../runs/signoff-a0-closure`). Fed only by the top's M5 straps, one pair over a file,
the first whole sign-off of the a0 top read 3.94% of static drop at a
register file, against 2%. The top's horizontal wires cross the files on M6
alone, so the M6 pairs were counted at global route, in trial runs of the
a0 top from this floorplan: with eight pairs over a file (and M5 pairs at
2.16 um) the router reported
815 congested cells and ended with congestion, with four 157, and
the grid without them 230 (:doc:`../runs/top-regfile-grid`). The top's M6 straps are in
line with the partitions' own (pitch 17.1 um, offset 9.975 um: theirs are
centred 7.863 um above the partitions' origin, which stands at y 2.112 um),
because at the offset of 5.4 um they ran
through the channels at the heights of lane pins, which the partitions keep
clear only of their own straps.

Outline at RTL freeze
---------------------

.. list-table::
   :header-rows: 1

   * - level
     - die
     - area
     - aspect
   * - partition ``pbuf_bank_group``
     - 105.144 x 135.810 um
     - 14,279.6 um2
     - 1 to 1.29 (taller than wide)
   * - slice ``pbuf_slice``
     - 558.576 x 143.100 um
     - 79,932.2 um2
     - 3.90 to 1

These figures are frozen for a0 and b0. The partitions stand at x 2.016,
111.168, 342.048 (mirrored) and 451.2 um (mirrored), all at y 2.112 um, and
the top region spans 216.312 to 342.048 um.

Scan
----

Every flop is swapped for its scan twin (DFFHQNx\ *n* to SDFHx\ *n*) once the
floorplan is made, and the chains are stitched after the first global
placement, in location order: each clock domain's flops are cut into
vertical slices of equal count, one a chain, and each slice is walked in rows
of 2.16 um, alternating direction. Each chain ends in a buffer on its
``scan_out`` bit. In the partition the chains are linked again once the
clock tree is built: each keeps its flops and its ends, but is walked leaf
net by leaf net in the order of the tree and by nearest neighbour within a
leaf. A link between two leaves shares only the tree's root, and its
derated clock paths cost about 25 ps of hold at FF, so the location order
took 60% of the partition's hold buffers (run record *Hold buffers of the
partition*). The chains run through QN, so every second flop holds the
shifted value inverted.

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - clock
     - ports
   * - partition
     - 0 to 3
     - ``clk``
     - ``scan_in[3:0]``, ``scan_out[3:0]``
   * - top, partition k
     - 4k to 4k+3
     - ``clk``
     - through the strip to ``u_group<k>``
   * - top
     - 16 to 18
     - ``clk``
     - ``scan_in[18:16]``, ``scan_out[18:16]``
   * - top
     - 19
     - ``reg_clk``
     - ``scan_in[19]``, ``scan_out[19]``

The two reset synchronizers' flops reset asynchronously and have no scan
twin in the kit, so they stay off the chains.

Clock tree and thresholds
-------------------------

The top's tree reaches the four partitions' ``clk`` pins in three stages,
about 130 ps at SS, and each partition's own tree then takes another 300 to
400 ps (its view's clock tree paths). The top's registers hang ten stages
deep on the other side of the root. In the a0 top the tree builder left
them 86 ps ahead of the partitions' registers at SS and 25 ps ahead at FF,
so the top's chain ends on the scan ports sat 69 ps from the clock's mean
at SS. The partitions' trees shrink more from SS to FF than the top's, so
no single delay balances both corners. After the tree is built, the clock
tree stage puts delay cells (``BUFx6f``) ahead of each branch that holds
top registers and no partition, one at a time, until the gaps at SS and FF
are nearest equal and opposite. The stage prints the gaps it measured, and
in the a0 top five cells took them from -85.6 and -24.9 ps to -17.7 and
+13.2 ps. The b0 top came out of the builder at +6.4 and +17.5 ps and got
none.

Timing repair takes super-low threshold cells freely, and the a0 top came
out of routing with 28.1% of its cells in SLVT, over the 28% limit, though
most of those cells sit on paths with far more slack than they need. The
final stage turns each SLVT cell off the clock tree into its LVT twin
wherever the worst path through it keeps 25 ps of setup slack at SS and the
slew on its net stays within 290 ps, taking the cells with the most slack
first. The twins have the same outline and pins, so no wire changes, and
the slower cells only add hold slack. The 25 ps leave room for flat timing
of the slice, which read up to 11 ps less than the top alone. The slew
bound came after release 1.0, in which six pins of the b0 top ended at
345 ps of slew at SS against the libraries' 320 ps.
The partitions stay as routed, at 5.6% SLVT in a0 and 8.7% in b0.

The router's own timer reads the slew at some far loads of long branched
nets low: 285 ps at ``rebuffer329/A`` of the b0 top, where sign-off read
333 ps. So after the recovery the top's final stage runs a slew guard:
OpenROAD's timer, which sign-off runs, reads the routed top at SS on the
stage's own extraction, and each cell that drives a net with a pin over
305 ps becomes its faster threshold twin (RVT to LVT, LVT to SLVT), unless
that leaves setup or hold slack under 5 ps. Up to three rounds; the pins
still over are listed in the final stage's log
(:doc:`../runs/edge-strips-and-slew-guard`).

Checks
------

``make floorplan-check`` holds the placed partition and its settings to
these targets: utilization at most 48% (placed and as set), no cell inside a
keep-out, macros fixed and mirrored as above, every pin on its edge and level
with its partner, the clock at the middle of the north edge, the top routing
layer as locked in the sign-off limits (M6) with no pin above it, no flop
without scan, four chains, and each chain whole, reaching its ``scan_out``
and clocked by its one domain. ``make floorplan-check-slice`` does the same
for the top (55% in the top region, the partitions' orientation, channels of
at most 10 um, ports over their partition, M7, three ``clk`` chains and one
``reg_clk`` chain, and the sixteen partition chains reaching their
partitions). ``make floorplan-check-case`` runs the check on a hand-written
layout in ``tests/cases/floorplan_bad`` that breaks seven of the targets, and
passes only when the check fails with those seven findings.
