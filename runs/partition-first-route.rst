First route of the partition
============================

The placed partition (a0 netlist, 14,836 cells, four fakeram_256x128 banks)
went on through the new stages: clock tree with setup and hold repair,
global route with repair on its parasitics, detailed route with repair on
extracted wires, fill, and the final views (DEF, netlist, GDS, LEF, and
Liberty and SPEF for each corner). Repairs see the SS and the FF libraries
at once, with the functional constraints. Every stage ran on 4 threads.
Since the outline is still open, the stages were tried on a 140 um
partition first and then run once on the planned 118 um.

.. image:: bank_group_route.png
   :width: 50%

Results
-------

Setup is the worst over both corners (it is the SS figure), and so is hold.
The clock tree, global-route and detailed-route figures are those of the
end of each stage. Cell area leaves out the banks (4 x 1,404.5 um2).

.. list-table:: Partition at 118 um (105.144 x 117.990 um die), first run
   :header-rows: 1

   * - stage
     - setup WNS, TNS
     - hold WNS
     - overflow
     - router violations
     - cell area
     - runtime
   * - detailed placement
     - +47 ps, 0
     - -
     - -
     - -
     - 3,029 um2
     - 22 s
   * - clock tree
     - +14 ps, 0
     - +10.0 ps
     - -
     - -
     - 3,549 um2
     - 42 s
   * - global route
     - -41 ps, -308 ps
     - +5.5 ps
     - 16,791 tracks
     - -
     - 3,789 um2
     - 77 s
   * - detailed route
     - +15 ps, 0
     - +6.3 ps
     - -
     - 0
     - 3,789 um2
     - 116 s
   * - final
     - +15 ps, 0
     - +6.3 ps
     - -
     - 0, no antenna violation
     - 3,789 um2
     - 11 s

.. list-table:: Partition at 140 um (105.144 x 139.860 um die), first run
   :header-rows: 1

   * - stage
     - setup WNS, TNS
     - hold WNS
     - overflow
     - router violations
     - cell area
     - runtime
   * - clock tree
     - +18 ps, 0
     - +10.0 ps
     - -
     - -
     - 3,564 um2
     - 26 s
   * - global route
     - +28 ps, 0
     - +10.1 ps
     - 1,538 tracks
     - -
     - 3,732 um2
     - 22 s
   * - detailed route
     - +44 ps, 0
     - +8.7 ps
     - -
     - 0
     - 3,732 um2
     - 43 s

The whole chain from the floorplan to the last view takes about 6 minutes
at 118 um and 3 minutes at 140 um.

Routing
-------

At 118 um the global route ends far over the router's reserve (11,755
tracks after the first route, 16,791 after repair). That is three times the
figure in the run record *Partition lane congestion*, because the netlist
has grown from 12,483 to 14,836 cells and the clock tree and the hold
buffers add about 760 um2 of cells. Every gcell edge still has free
tracks, and the detailed router uses them: its violations fell from 7,989
to 4,588, 3,546, 2,519 and 133, and the fifth pass ended with none. The repair rounds after
it routed clean in three passes. So the 25% reserve of the global router is
what overflows, not the real tracks, and the 118 um outline routes at this
netlist. Setup at global route (-41 ps) came back to +15 ps on extracted
wires.

Clock tree
----------

Each bank is clocked through its own sleep gate (ICGx1), which synthesis
left in the north band, 10 to 16 um from the bank's clock pin. The tree
builder was tried three ways on the 140 um placement:

.. list-table::
   :header-rows: 1

   * - bank clock gates
     - bank clock pins during the tree
     - bank clock arrival at SS
     - register mean
     - bank clock slew
   * - where placed
     - taken off, put back after
     - 529 ps
     - 264 ps
     - 400 to 435 ps, over the 320 ps limit
   * - moved to the bank's clock pin
     - taken off, put back after
     - 480 to 486 ps
     - 292 ps
     - 290 ps
   * - moved to the bank's clock pin
     - connected
     - 301 to 310 ps
     - 312 ps
     - 31 ps

Taken off the tree, the banks were clocked a quarter of a period late. The
gate then sits at the end of a leaf and drives the bank alone, and hold into
the banks missed by 140 ps (wd_in). With the gate next to the pin and the
bank left on, the builder balances the gate and the bank behind it as one
sink, and the banks are clocked within 10 ps of the registers' mean. The
flow does that. Latency is 256 to 272 ps at SS with 17 ps of skew in the
tree (CTS estimate, 118 um).

Hold
----

The final netlist has 7,590 hold buffers. 2,877 of the 5,187 scan inputs
(SI) and 1,137 data inputs are driven by one. The chains run from QN
straight to the next SI, and with 8 ps of uncertainty, the 5% derates on a
270 ps tree and the flop's own hold time, most links need padding. The
router's timer times the SI paths in functional mode too, because holding
scan_en at 0 does not turn them off there, so most of the padding goes in
at the clock tree (77 buffers in setup repair, 5,092 in hold repair) and
about 2,400 more at global route.

A first try read the constraints before there were parasitics. The mean
clock arrival that the port budgets count from then came from unloaded
wires, and the final report, which had no parasitics at all, showed hold
failing by 59 ps on inputs. The stages now read the constraints again once
parasitics exist, and time routed wires with extraction handed to the
timer.

Sign-off
--------

The full sign-off ran once on the 118 um database above (30 minutes on 4
cores). It ended in SIGNOFF FAIL, with 17 checks passed. Placement, grid,
macros, routing (no router violation), DRC, LVS, parasitics, corners, sdc,
constrained, exceptions, equivalence and the RTL check passed. Functional
timing met at every corner:

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - setup slack, func
     - +19.8 ps
     - +122.9 ps
     - +153.2 ps
   * - hold slack, func
     - +10.6 ps
     - +10.7 ps
     - +5.2 ps
   * - hold slack, shift
     - -40.3 ps
     - -24.4 ps
     - -18.0 ps

Clock latency is 265 ps, skew 41 ps and port skew 27 ps. The placed design
has 27,102 cells (14,702 logic cells, the rest fillers and taps) and
3,682 um2 of cell area, at 78.9% utilization with the banks.

.. list-table:: Failed checks
   :header-rows: 1

   * - check
     - figure
     - cause
   * - slack
     - shift hold -40.3 ps at SS, 1 endpoint (5 at FF)
     - one scan flop's SE hung on the scan_en port net itself, and its path was never timed in the flow
   * - electrical
     - 187 SE pins at up to 394 ps slew (limit 320 ps), 154 ports without a buffer
     - the enable tree was only repaired while scan_en was held constant, and later repairs took port buffers out
   * - clocks
     - clock pin slew 64.9 ps at TT on 3 of 5,187 pins (limit 60 ps)
     - the tree's slew aim left too little for routed wires
   * - structure
     - 3 unread inputs: dn_inner_in[0], ri_in[128], ro_in[128]
     - in the netlist, not the layout
   * - bench, coverage, mutants, gatesim, power, ir
     - the bench does not build
     - the partition's configuration has no [[macro]] entry for fakeregfile_128x64, which the slice bench needs
   * - record
     - no row in runs/signoff.csv
     - a first run, not recorded

The flow was then changed for the first three. The shift repair lifts the
case analysis on scan_en, gives it its shift-mode input delay of 0 and runs
repair_design before the hold repair, so that the enable tree is buffered
for slew and its hold is timed. The clock tree stage puts a buffer on every
port and keeps port buffers through the repairs. The tree aims at 40 ps of
slew at SS instead of its default (51 ps).

.. list-table:: Partition at 118 um with the changed flow
   :header-rows: 1

   * - stage
     - setup WNS, TNS
     - hold WNS
     - overflow
     - router violations
     - cell area
     - runtime
   * - clock tree
     - +18 ps, 0
     - +8.9 ps
     - -
     - -
     - 3,698 um2
     - 54 s
   * - global route
     - -69 ps, -3,097 ps
     - +1.9 ps
     - 12,089 tracks
     - -
     - 3,772 um2
     - 94 s
   * - detailed route
     - +5.8 ps, 0
     - +5.2 ps
     - -
     - 0 (6,924, 3,361, 2,414, 1,654, 95, 0)
     - 3,773 um2
     - 89 s

The 3,149 port buffers cost setup at global route, which the repair on
extracted wires won back. The clock tree now has 247 to 268 ps of latency
and 42 ps of slew at its registers (CTS estimate), and scan_en drives two
buffers and no flop.

What was not done
-----------------

The changed flow was judged only by the sign-off's slack, electrical and
clocks checks, on its 118 um database. Slack (36 of 36 items) and
electrical (13 of 13) passed there, with setup slack of +4.6 ps at SS and
hold slack of +3.5 ps at FF in both modes. Clocks still failed, on one pin
(u_ingress.u_beat_data.data_out[119], 72.4 ps at TT), so the tighter aim
alone does not hold the routed slew, and a repair of the routed tree was not
tried. The 140 um variant was not run again
with it. The routed views were not handed to the top, which still reads the
placement abstract. The bench, coverage, mutants, gate simulation, power and
IR drop were not judged at all, because the bench did not build. The
picture is the 118 um partition of the changed flow, without the supply
nets.
