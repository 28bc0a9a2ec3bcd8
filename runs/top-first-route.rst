First route of the top
======================

The placed slice (a0 netlist, 36,347 cells, four pbuf_bank_group partitions
with P2 and P3 mirrored, six fakeregfile_128x64 register files) went on
through the clock tree, global route, detailed route and fill, in the
partition's stage style. From the clock tree on, the top reads the routed
partition's views (LEF, and Liberty at SS and FF, each written in a session
with one corner) instead of the placement abstract. The routed LEF has the
same outline, pins and M1 to M6 obstructions as the abstract, so the
placement stands as it was. The partition was rebuilt first and came out as
in the run record *First route of the partition* (+5.8 ps setup, +5.2 ps
hold, no router violation). Every stage ran on 4 threads.

The top routes to M7, the layer that the sign-off limits give for it.

Results
-------

Setup and hold are the worst over both corners, and every setup figure is
the SS one. Hold is the worse of SS and FF. The run stopped the detailed
router by its stop file after its eighth pass, because it was not
converging in the time at hand.

.. list-table:: Top, with the router's repeaters against crosstalk off
   :header-rows: 1

   * - stage
     - setup WNS, TNS
     - hold WNS
     - overflow
     - router violations
     - runtime
   * - detailed placement
     - +20.2 ps, 0
     - -
     - -
     - -
     - 33 s
   * - clock tree
     - +20.7 ps, 0
     - +10.1 ps
     - -
     - -
     - 36 s
   * - global route
     - -65.6 ps, -5,193 ps
     - -3.1 ps
     - 3,769 tracks
     - -
     - 90 s
   * - detailed route
     - -45.9 ps, -654 ps
     - +7.5 ps
     - -
     - 5,609, stopped (11,783, 9,273, 9,266, 8,365, 15,987, 10,378, 7,710, 5,604)
     - 604 s
   * - final
     - -45.9 ps, -654 ps
     - +7.5 ps
     - -
     - 5,609, 57 wiring faults, no antenna violation
     - 19 s

The final database, timed for each corner on extracted wires:

.. list-table::
   :header-rows: 1

   * - corner
     - setup WNS
     - hold WNS
   * - SS
     - -45.9 ps
     - +21.4 ps
   * - FF
     - +171.9 ps
     - +7.5 ps

From the placement to the merged GDS the top took about 16 minutes, 10 of
them in the detailed router and 3 in the GDS merge. The design area is
57,411 um2 (86% of the core, partitions and register files included).
Global route added 5,269 hold buffers to the 602 of the clock tree.

Clock tree
----------

The partitions' views carry their clock insertion delay as
``max_clock_tree_path`` arcs (262 to 332 ps at SS, depending on the slew at
``clk``), and the tree builder counts it at each partition's ``clk`` pin.
The top's registers are then balanced against the partitions' own
registers, with no extra setting:

.. code-block:: text

   Clock net "clk"  Sinks 6062  Latency 133.9 - 415.8 ps, skew 281.9 ps,
                    largest slew at a register 39.9 ps
   The tree of clk has a skew of 10.5 ps, and routing may add 22.7 ps.
   cts: u_group0/clk arrival 149.1   (u_group1 140.6, u_group2 145.7, u_group3 140.8)
   cts: ...u_deferral.u_high.u_macro/wclk arrival 436.8

The partitions' pins are reached at 141 to 149 ps, which puts their
registers at about 410 ps, level with the top's latest registers (416 ps).
The register files are clocked straight from ``clk`` and lie at 430 to
437 ps, about 20 ps after the registers. The 282 ps of skew that the
builder reports is the partitions' pins against the registers, which is
intended. The ``reg_clk`` tree has 85 sinks, 102 ps of latency and no skew
to speak of.

Repeaters against crosstalk
---------------------------

The first run took the stages as the partition has them. At global route
the router's repair put 14,898 buffers on 12,904 nets and then 4,466 more,
nearly all on nets into or over the partitions that it wanted to have
sharper edges against switching neighbours. No limit asks for that, and the
wires of those buffers filled the strips:

.. list-table::
   :header-rows: 1

   * - global route
     - repair buffers
     - setup WNS, TNS
     - hold WNS
     - overflow
   * - as the partition
     - 19,364
     - -598.6 ps, -395,477 ps
     - -0.2 ps
     - 19,619 tracks
   * - crosstalk repeaters off
     - 114
     - -65.6 ps, -5,193 ps
     - -3.1 ps
     - 3,769 tracks

That first run was stopped in the detailed router's second pass. The router
settings that turn the repeaters off are the tools' own, so the stages' loader
sources a file named by ``FLOW_ROUTER_SETTINGS`` after reading the
database, and the make rule passes ``ROUTER_SETTINGS_slice`` into it. That
file now stands with the tools' other files; this run named an equal file
of its own build folder on the make command line.

Routing
-------

The router's violations are nearly all at the west end of P2, in the north
strip and the south margin between x = 315 and 340 um (shorts on M2 and M4,
then M6). Over the partitions only M7 is free, and M7 runs north to south,
so every top wire that goes east past the top region must take the 5 um
strip or the 2.1 um margin on M2, M4 and M6, beside the strip's own nets
and the scan chains to P2 and P3. The global router warned of it:

.. code-block:: text

   [WARNING GRT-9012] 1% of the die asks for more than detailed routing can fill,
   up to 164% near (323.8, 1.1) um. With 3645 tracks over 115% and 495 gcell
   edges short of free tracks (2.2 tracks a crowded gcell), it is unlikely to c...

Setup fails on output ports that a partition drives, for example
``rd2_data[27]`` from ``u_group2`` (-45.0 ps) and ``dq1_ready`` from
``u_group1`` (-45.9 ps). The partition's ``rd_data`` leaves it at 546 ps,
and ten hold buffers follow before the port. Hold repair pads these ports
against their early limit, which counts from the mean clock arrival, and
the padding then costs about 350 ps at SS.

What failed and what was not done
---------------------------------

The top is not routed clean. The detailed router stopped at 5,609
violations after eight passes (by the stop file, to reach the later stages),
with 57 wiring faults, and setup misses by 45.9 ps on partition outputs.
Extraction finds two nets open, one of them a clock leaf
(``clknet_leaf_199_clk``). Timing after detailed route is extracted over shorts, so its figures are
estimates. The GDS (535.2 x 125.4 um) was merged from the final database,
the cells and the partition's routed GDS, with the register files and banks
as black boxes. It was not checked for DRC or LVS.

Not run: shift-mode timing beyond
the flow's own hold repair, a picture, the floorplan check on the new
settings, flat timing with the partition's SPEF, and any part of sign-off.
The congestion at P2's west corner needs a floorplan change (a taller strip
and margin, or a horizontal layer over the partitions), and the port budgets
of the partition outputs need a look, before the top can route clean.
