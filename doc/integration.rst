Integration notes
=================

The slice is delivered as a hard block, ``pbuf_slice``, with the views that
chip integration needs. The chip places four slices, each serving a quarter
of the switch's ports. Inside, the slice holds four copies of the hardened
bank-group partition, ``pbuf_bank_group``, whose own views come along for
flat timing and simulation across the hierarchy. This page tells what the
block expects from its surroundings. Port behaviour is specified in
:doc:`interface`.

Two revisions are handed over. a0 has no occupancy compaction, and b0 adds
it with four more registers on the register port. Both have the same
outline, pins and macro placement at both levels, which ``make
revision-identity`` checks on their layouts, so a chip floorplan made for
one takes the other. The views of release 1.0 are those that its run of
``make signoff`` built (run record *Release 1.0*).

Views
-----

``make views`` writes the views of both levels into ``views/a0/slice/`` and
``views/a0/bank_group/`` under ``build/``. With ``REV=b0`` it builds b0's
layouts in ``build/b0/`` and writes ``build/b0/views/b0/``.
Every view but the constraints comes from the routed database of its level,
and none is kept in the repository. The partition's abstract, timing views
and SPEF are the ones that ``make bank_group-final`` writes for the top's own
layout, copied. The slice's are written by ``make views``.

The target depends on both final databases, so make runs any layout stage
that is missing or out of date first. The top is synthesized against the
partition's placed abstract, which make reads when it starts, so from a clean
checkout ``make bank_group-abstract`` must run first in a make call of its
own, as in ``make signoff``. ``make views`` then builds the rest. Once the
layouts exist, the views take about half a minute.

.. list-table::
   :header-rows: 1

   * - view
     - files
     - made by
     - use
   * - layout
     - ``pbuf_slice.gds``, ``pbuf_bank_group.gds``
     - the GDS merge after each level's final stage
     - the chip's GDS, with the partitions' layouts merged into the slice's
   * - abstract
     - ``pbuf_slice.lef``, ``pbuf_bank_group.lef``
     - the SS session of each level's views
     - floorplan and routing: pins, supply pins, and every layer up to the
       level's top routing layer blocked (M7 for the slice, M6 for the
       partition)
   * - timing
     - ``pbuf_slice_{ss,tt,ff}.lib``, ``pbuf_bank_group_{ss,tt,ff}.lib``
     - one session a corner
     - timing at the block's pins, with its clock insertion delay
   * - netlist
     - ``pbuf_slice.v``, ``pbuf_bank_group.v``
     - written from each final database by ``make views``
     - gate-level simulation and flat timing, with the scan chains
       stitched, partitions and memories as instances, and fill and tap
       cells included
   * - parasitics
     - ``pbuf_slice.spef``, ``pbuf_bank_group.spef``
     - the SS session of each level's views
     - flat timing of the slice with both netlists, at every corner
   * - constraints
     - ``pbuf_slice_{func,shift}.sdc``, ``pbuf_bank_group_{func,shift}.sdc``
     - copied from ``constraints/``
     - each mode's budgets as the sign-off reads them, in ps and fF

``MANIFEST.txt`` in the revision's folder lists each view with its size and
SHA-256, under the commit that built them (``git describe --dirty``). The
target fails on a missing input, on an empty view, and on an abstract that
lacks a VDD or VSS pin or leaves its top routing layer open.

Each timing view is written in a session that loads only its own corner,
because with several corners loaded a fast view can take the slow corner's
clock-to-output, which would hide hold misses at the top. The sessions read
the functional constraints without their ``set_driving_cell`` lines, since
the model would otherwise count the clock port's driver into every arc. The
slice's sessions read the partition's view of the same corner.

The kit has one set of extraction rules, so every corner's session extracts
the same wires, and one SPEF a level serves all three corners. Flat timing
reads ``pbuf_slice.spef`` for the top and ``pbuf_bank_group.spef`` once for
each of ``u_group0`` to ``u_group3``.

The constraints source the sign-off command's SDC procedures
(``/opt/signoff/sdc.tcl``), which set each port delay against the mean clock
arrival at the block's registers. A timer without them must replace each
``at_mean_arrival`` by ``-clock`` and its clock, and then counts the budgets
from the clock port instead.

Placement
---------

The outline is 558.576 x 143.100 um, wide side east to west, with the
ingress pipeline to the north and the egress traffic manager to the south.
Write ports are on the north edge above their partition, read and dequeue
ports on the south edge below it, and the register port with ``reg_clk``
and ``reg_rst_n`` on the west edge. ``clk``, ``rst_n``, ``scan_en`` and the
scan ports are on the north edge above the top region. Signal pins are on
M4, M5 and M6.

The block routes up to M7, and the chip may route over it on M8 and above.
Power enters on the M7 straps (0.544 um wide, 10.8 um apart), which are the
abstract's supply pins. The M1, M2 and M6 shapes of VDD and VSS at the east
and west edges are the ends of rails and straps and are not meant for
connection.

Note that the top's M5 supply straps reach 23 nm, and its M7 straps 9 nm,
past the north and south edges of the outline, and the abstract blocks that
margin on every layer up to M7. A neighbour on those edges must keep its own
metal clear of it.

Port budgets
------------

Every budget counts from the mean clock arrival at the block's registers, so
a chip that balances its clock tree to the slice's insertion delay can read
them as plain input and output delays. Minimum delays are 0 throughout. The
block assumes a BUFx2_ASAP7_75t_R driving each input, a BUFx4_ASAP7_75t_R
driving each clock, and 5 fF on each output.

.. list-table:: Functional mode
   :header-rows: 1

   * - ports
     - clock
     - input delay
     - output delay
   * - ``wr<i>_valid``, ``wr<i>_data``, ``wr<i>_queue``, ``wr<i>_eop``,
       ``wr<i>_ready``
     - ``clk``
     - 400 ps
     - 400 ps
   * - ``rd<i>_valid``, ``rd<i>_data``, ``rd<i>_eop``, ``rd<i>_empty``,
       ``rd<i>_credit``
     - ``clk``
     - 450 ps
     - 450 ps
   * - ``dq<i>_valid``, ``dq<i>_queue``, ``dq<i>_ready``
     - ``clk``
     - 550 ps
     - 550 ps
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``,
       ``reg_ack``, ``reg_rdata``, ``reg_error``
     - ``reg_clk``
     - 2.5 ns
     - 2.5 ns
   * - ``scan_in[18:0]``, ``scan_out[18:0]``
     - ``clk``
     - 250 ps
     - 250 ps
   * - ``scan_in[19]``, ``scan_out[19]``
     - ``reg_clk``
     - 2.5 ns
     - 2.5 ns

In scan shift every port, ``scan_en`` included, gets 4.0 ns on its own
clock (``reg_clk`` for the register port and chain 19, ``clk`` for the
rest). ``scan_en`` is held low by case analysis in the functional mode. The
resets are asynchronous inputs with a bound of 1.0 ns from the pin and no
hold check. The partition's own budgets, which only flat timing of the
slice uses, are derived in :doc:`floorplan_budgets`.

Clocks and resets
-----------------

The chip supplies two clocks, asynchronous to each other.

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - functional mode
     - scan shift
   * - ``clk``
     - north edge, M5, x 269.3 um
     - 1.0 GHz
     - 100 MHz
   * - ``reg_clk``
     - west edge, M4, y 139.1 um
     - 200 MHz
     - 100 MHz

The block was closed with 30 ps of setup and 8 ps of hold uncertainty on
both clocks. It builds its own clock trees and balances the top's registers
against the partitions' (floorplan document, section Clock tree and
thresholds), so the chip sees one insertion delay at each clock pin. The
timing views give it for any input slew. With an ideal edge the views of
the release run read:

.. list-table:: Clock insertion delay, early to late
   :header-rows: 1

   * - corner
     - ``clk``, a0
     - ``reg_clk``, a0
     - ``clk``, b0
     - ``reg_clk``, b0
   * - SS
     - 388 to 449 ps
     - 106 to 112 ps
     - 381 to 438 ps
     - 111 to 117 ps
   * - TT
     - 290 to 326 ps
     - 86 to 90 ps
     - 272 to 332 ps
     - 89 to 94 ps
   * - FF
     - 224 to 275 ps
     - 75 to 79 ps
     - 210 to 274 ps
     - 77 to 82 ps

Both resets are asserted asynchronously and released through one
synchronizer in their own domain. How long each must be held is given in
:doc:`interface`, section *Ports*.

Scan
----

The block has 20 scan chains on ``scan_in`` and ``scan_out``, shifted at
100 MHz with ``scan_en`` high. Each chain stays in one clock domain. Chains 0
to 15 pass through the partitions and have no flop of the top on them. The
lengths below are those of the layouts at commit f3055de, which the scan
shift simulation printed.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops, a0
     - flops, b0
     - where
   * - 4k, for k = 0 to 3
     - ``clk``
     - 1,314
     - 1,316
     - partition ``u_group<k>``, its chain 0
   * - 4k+1 to 4k+3
     - ``clk``
     - 1,315
     - 1,317
     - partition ``u_group<k>``, its chains 1 to 3
   * - 16
     - ``clk``
     - 2,357
     - 2,597
     - top
   * - 17
     - ``clk``
     - 2,358
     - 2,597
     - top
   * - 18
     - ``clk``
     - 2,358
     - 2,598
     - top
   * - 19
     - ``reg_clk``
     - 83
     - 83
     - top, register port

A full load takes 2,358 shift cycles in a0 and 2,598 in b0, about 24 and
26 us at 100 MHz. The chains run
through the flops' inverting outputs, so a chain with an odd number of flops
gives out its input inverted. Clock gates take ``scan_en`` on their test
enable. The four reset synchronizer flops are on no chain, because the kit
has no scan flop with an asynchronous reset. In functional operation
``scan_en`` must be held low, and the test controller must hold the scan
ports still, since they are timed with the budgets above.

Estimates
---------

The sixteen banks (``fakeram_256x128``) and the six register files
(``fakeregfile_128x64``) have typical Liberty views only. Their timing is read
at every corner with a derate of 10% in place of the cells' 5%, so the slow
and fast timing at their pins, and every timing view of either level, is an
estimate. Neither has a layout in the kit, so both levels' GDS hold them as
empty cells with their abstracts' pins, and the chip must merge in the real
memories' layouts.

Power and static IR drop rest on the same models: the sign-off takes
1.6 mW for each bank and 0.7 mW for each register file. The IR drop figures
of both levels are therefore estimates too. The timing views carry no power
data.

What was not checked
--------------------

The views have not been used in a chip floorplan, route or timing run. The
a0 views of an earlier commit were read back once: pin names agreed between
the abstract, each corner's timing view and the netlist (1,233 signal pins
for the slice and 3,201 for the partition), and the slice's netlist and
SPEF loaded together with every driven net that has a load annotated. That
read-back was not repeated on the views of release 1.0 or on b0's.

The timing views have not been compared with flat timing of the slice. They
are written in the functional mode, so the shift timing of the scan ports is
only in the shift constraints. The models also leave out the exceptions that
end on a clock (the bounds between ``clk`` and ``reg_clk``), so they can be
tighter than the block's own constraints.

ASAP7 has no LVS deck, so the sign-off traces the GDS's metal to the cells'
pins instead, and its DRC deck ran on a sample of the die's windows. No test
patterns have been generated: the chains are checked by a shift simulation
through every chain, and capture and fault coverage are unchecked. The
functional budget of 250 ps on the scan ports has not been checked against a
chip test controller.
