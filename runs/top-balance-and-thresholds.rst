Top clock balance and threshold recovery
========================================

The a0 sign-off run at 01aea44 (*Whole sign-off of a0 from a clean
checkout*) failed two of the project's checks on the top: 28.1% of its
cells were SLVT against the limit of 28%, and the scan group's clock
arrivals at SS reached 69.0 ps from the clock's mean against 50 ps. Both
levels of both revisions were rebuilt at 338013e in the main build (4
threads) to trace them, and again with the fixes of f3055de.

Cause
-----

The SLVT cells come from timing repair. Synthesis gives the top 20.9% SLVT,
and the share grows at each stage that repairs timing:

.. code-block:: text

   a0 top at 338013e      cells    SLVT
   scan flops swapped     59,207   20.9%
   detailed placement     75,548   20.5%
   clock tree             74,543   23.0%
   global route           75,133   28.1%
   final                  75,226   28.1%

Every path of that top had at least 31.6 ps of setup slack at the end, so
most of the 21,129 SLVT cells were faster than their paths needed.

The scan group's worst flop, ``u_register_file.counter_part[0][21]``, ends
chain 16 on ``scan_out[16]``. Flat timing put every top register early, not
only that one. At SS the top's 7,075 ``clk`` registers had a mean arrival of
347.3 ps and the partitions' 21,036 registers 434.7 ps, and the clock's mean
of 412.7 ps follows the partitions. The clock tree stage measured the same
gap from the partitions' views: the top's tree reaches their ``clk`` pins
at about 130 ps through three buffers, and their own trees add 300 to
400 ps. The tree builder left the top's registers 85.6 ps ahead of the
partitions' at SS and 24.9 ps at FF. In the b0 top it came out at +6.4 and
+17.5 ps, so the builder reaches the balance in some runs and not in
others.

Fix
---

Commit f3055de adds two steps, both described in the floorplan document
(section Clock tree and thresholds):

* The clock tree stage walks the tree from the ``clk`` port, finds the
  branches that hold top registers and no partition (one in each top), and
  puts ``BUFx6f`` delay cells ahead of them one at a time, until the gaps
  at SS and FF are nearest equal and opposite.
* The final stage of the top turns each SLVT cell off the clock tree into
  its LVT twin where the worst path through it keeps 25 ps of setup slack,
  the cells with the most slack first. No wire changes.

A first try legalized the delay cells as they went in. That ran right
after the port buffers were placed, pushed P1's read data buffers up to
60 um along the crowded strip south of the partition, and the top missed
timing by 359 ps on eight ``rd1_data`` outputs. The cells are now legalized
with the stage's own repairs.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - a0 top, 338013e
     - a0 top, f3055de
     - b0 top, 338013e
     - b0 top, f3055de
   * - delay cells, gap at SS and FF
     - none, -85.6 / -24.9 ps
     - 5, -17.7 / +13.2 ps
     - none, +6.4 / +17.5 ps
     - none, +6.4 / +17.5 ps
   * - setup, global route
     - +20.0 ps
     - +24.5 ps
     - -64.0 ps
     - -64.0 ps
   * - setup and hold, final
     - +31.6 / +9.6 ps
     - +23.8 / +10.0 ps
     - +6.3 / +9.6 ps
     - +6.3 / +9.6 ps
   * - hold buffers, clock tree / global route / detailed route
     - not counted
     - 394 / 1,560 / 35
     - 741 / 1,614 / 45
     - 741 / 1,614 / 45
   * - SLVT cells made LVT
     - -
     - 16,194 of 18,936
     - -
     - 17,693 of 23,178
   * - SLVT share, top
     - 28.1%
     - 4.9%
     - 27.2%
     - 7.6%
   * - SLVT share, slice
     - 15.0%
     - 5.3%
     - 17.3%
     - 8.2%
   * - scan group at SS, worst skew
     - 69.0 ps (fail)
     - 18.7 ps
     - not run
     - 19.9 ps
   * - top utilization (floorplan check)
     - 49.7%
     - 49.5%
     - 57.9%
     - 57.9%

The partitions are unchanged: a0 at +23.0 ps setup and +10.5 ps hold in
the flow's final report, 5.6% SLVT, with 2,719 / 795 / 0 hold buffers; b0 at
+37.9 and +8.0 ps, 8.7% SLVT, 44.4% utilization, with 1,828 / 1,256 / 0.
Port clocks at FF pass for both tops (a0 worst 18.5 ps, b0 28.4 ps).

The b0 top of 338013e meets timing, where the two b0 layouts in *Layout of
the b0 top* missed by 144 and 351 ps. Those ran in other builds before the
b0 merge, and the difference was not traced. The b0 top's utilization of
57.9% is over the floorplan's 55%, which the frozen outline can't change;
it routes with no router or antenna violation, and the miss stands in
``signoff/pending``.
