Partition lane congestion
=========================

The placed partition does not pass global routing without overflow, which is
what the design review's lane finding (bands above and below the banks too
narrow for the lanes) asked of it. This record covers the first placed
netlists (a0, early RTL, 12,438 and then 12,483 cells) and the floorplan
changes tried against it. Routing was global only, on M2 to M6 with the
router's usual 25% reserve on every layer, at the slow corner with ideal
clocks.

What we saw
-----------

The router finds tracks for every wire (no gcell edge is short of real
tracks), but M6 is 84 to 91% used and an eighth to a third of the die is
over what detailed routing can fill. For the flow as it stands:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - M6 used
     - 84.6% (183,810 of 217,221 track segments)
   * - all layers used
     - 60.2%
   * - overflow
     - 7,291 tracks on 6,894 gcell edges, 4,951 of them on M6
   * - gcell edges short of real tracks
     - 0
   * - die over what detailed routing can fill
     - 18.5%, worst 121% at x 100.3 to 102.6 um, y 84.4 to 86.6 um

.. image:: bank_group_congestion.png
   :width: 40%

The map (overflow per micron, brighter is worse) shows the load over
bank 2, in the south band under the inner banks and along the east edge, and
little over the outer banks. Nine tenths of it is horizontal. In the first
run, sorting the wires in the congested middle by what they join gave the
read side first: bank read data (16%), read-lane logic (14%), ``ro_in``
(13%) and ``ri_in`` (7%), then the bank write data and the other lanes. Over
a bank only M5 and M6 are free, and M6 is the one horizontal layer there. By
the lane ports, about 1,150 lane and bus bits pass through each partition
from edge to edge (for example ``wo_in`` to the second lane of ``wi_out``,
the first two lanes of ``wi_in`` to the last two of ``wo_out``, and
``di_in`` to ``do_out``). That is nine tenths of the roughly 1,270 M6 tracks
over the 84 um of bank height, before the bank data that runs between the
channels and the middle.

What we tried
-------------

Each row is one placement and global route of the same netlist, with one
change to the floorplan or placement.

.. list-table:: Netlist of 12,483 cells, scan flops not sized
   :header-rows: 1

   * - edge margins
     - middle gap
     - lane registers in edge strips
     - die width
     - WNS placed
     - overflow
     - die over 100%
     - M6 used
     - WNS at global route
   * - 4 um
     - 8 um
     - no
     - 97.128
     - +52 ps
     - 9,192
     - 21.3%
     - 88.6%
     - -33 ps
   * - 4 um
     - 8 um
     - yes
     - 97.128
     - -5 ps
     - 12,349
     - 34.1%
     - 91.0%
     - -157 ps
   * - 6 um
     - 8 um
     - yes
     - 101.112
     - +12 ps
     - 9,418
     - 28.4%
     - 90.0%
     - -194 ps
   * - 4 um
     - 12 um
     - yes
     - 101.112
     - +31 ps
     - 12,159
     - 34.3%
     - 90.4%
     - -154 ps
   * - 6 um
     - 8 um
     - no
     - 101.112
     - +23 ps
     - 8,009
     - 20.5%
     - 87.1%
     - -21 ps
   * - 6 um, channels of 8.05 um
     - 8 um
     - no
     - 105.144
     - +30 ps
     - 5,476
     - 12.6%
     - 83.9%
     - -48 ps

.. list-table:: Netlist of 12,438 cells, edge margins of 4 um, scan flops not sized
   :header-rows: 1

   * - change
     - overflow
     - die over 100%
     - WNS at global route
   * - none
     - 8,635
     - 22.6%
     - -125 ps
   * - bands split evenly instead of by register area
     - 10,969
     - 30.6%
     - -125 ps
   * - east and west pins on M4 only beside the bands, M6 beside the banks
     - 8,978
     - 24.6%
     - -96 ps
   * - lane registers held in 5 um strips along the north and south edges
     - 7,580
     - 19.6%
     - -71 ps

Routability-driven global placement gave exactly the same result as the
timing-driven one. The lane-register strips helped the first netlist and hurt
the second, so they were dropped. The flow now uses edge margins of 6 um and
channels wide enough for the banks' hold buffers (the last row of the first
table), and repair now sizes the scan flops (see the run record *First
placement of the partition and the top*).

Spread
------

Three placement seeds of the floorplan in use, with the scan flops sized,
show how far one run is from the next:

.. list-table::
   :header-rows: 1

   * - seed
     - WNS placed
     - overflow
     - die over 100%
     - WNS at global route
   * - default
     - +44 ps
     - 7,291
     - 18.5%
     - -104 ps
   * - 2
     - +45 ps
     - 7,950
     - 17.5%
     - -14 ps
   * - 3
     - +52 ps
     - 5,382
     - 17.7%
     - -192 ps

Overflow moves by about 2,500 tracks and timing at global route by about
180 ps between seeds. Most rows of the tables above differ by less than
that, so they do not rank the floorplan changes. The margins and channels
are kept for their own reasons (the pins' layer changes and the hold
buffers), not for the overflow they showed once.

Height
------

Only more height adds crossing capacity: the bands above and below the banks
get M2, M4 and M6 for every micron added. The same netlist and floorplan
rules (scan flops not sized) were run at greater partition heights, with the
top's height and aspect ratio that would follow (the top's width stays
527.04 um):

.. list-table::
   :header-rows: 1

   * - partition height
     - top height, ratio
     - WNS placed
     - overflow
     - die over 100%
     - M6 used
     - WNS at global route
   * - 117.99 um
     - 125.28 um, 4.2 to 1
     - +30 ps
     - 5,476
     - 12.6%
     - 83.9%
     - -48 ps
   * - 129.87 um
     - 137.16 um, 3.8 to 1
     - +41 ps
     - 1,778
     - 3.9%
     - 75.7%
     - -23 ps
   * - 139.86 um
     - 147.15 um, 3.6 to 1
     - +46 ps
     - 640
     - 1.4%
     - 66.9%
     - -19 ps
   * - 149.85 um
     - 157.14 um, 3.4 to 1
     - +61 ps
     - 550
     - 0.4%
     - 61.1%
     - +47 ps

What is open
------------

The effect of height is well beyond the spread: about eight times less
overflow at 140 um. At the planned height none of the floorplan changes
removes the overflow, because the fault is the crossing capacity, not the
placement. About 140 um of partition height brings it down to a few hot
spots, at the cost of an outline of 3.6 to 1 and a partition utilization
that falls from 38% to about 28% as placed. The other choices change the
plan too: routing the partition on M7 as well (against the partition's M6
limit), fewer lane bits on each edge, or a detailed-routing trial to show
that M6's straight lane wires route above the router's 25% reserve. None has
been taken. The flow keeps the planned 118 um until the outline is decided.
At that height, timing at global route spreads from -14 to -192 ps over
placement seeds, against the -50 ps goal set for placement.

Detailed routing
----------------

A later set of runs took the placements on to the detailed router instead of
judging them by the global route alone. The planned floorplan (105.144 x
117.990 um, three placement seeds) and a variant with 4 um edge margins
(101.256 um wide, two seeds) all routed with no router violation and no net
left without wire, and the variant's extracted WNS was +27.6 ps. With the
global router's reserve lowered on M6 alone the overflow falls from 8,871
tracks to 475, and with 10% on every layer to 39: over the whole die M6
uses about 62% of its real tracks. So the overflow above measures the 25%
reserve, not a shortage of tracks, and the 118 um height stands.

Banks turned on their side (84 um wide, stacked in a column) cut the global
overflow to 270 to 480 tracks, but the detailed router left about 2,100 M4
shorts and spacing faults along their pin edges, because the banks' pins are
small M4 squares under an M4 obstruction and M4 runs across the pin edge once
the bank is turned. Only the upright orientations can be reached, so the
banks stay upright. We keep the 6 um edge margins, because the clock tree and
hold buffers add about a quarter to the placed cell area.
