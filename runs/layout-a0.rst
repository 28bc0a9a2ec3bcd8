Layout of the a0 RTL with decisions ahead
=========================================

Both levels were synthesized from the RTL at commit a75b197 (decisions
ahead with a wait in the command, and the scheduler's long paths shortened)
and taken through the flow with ``make layout-slice`` and
``make bank_group-final``. Timing is at SS for setup and FF for hold, with
5% derate and the specification's uncertainty. The top placed the partition
from the abstract and SS view of the partition's placed database, so its
figures rest on that view and are estimates.

.. image:: slice.png
   :width: 100%

.. list-table::
   :header-rows: 1

   * - level
     - cells in netlist
     - cells placed
     - utilization placed
     - WNS placed
     - routed setup / hold
     - router violations
     - SLVT placed
   * - bank_group
     - 14,840
     - 18,808
     - 46.3% (target near 46%)
     - +46.8 ps
     - +5.8 ps / +5.2 ps, TNS 0
     - 0
     - 7.9%
   * - slice
     - 36,347
     - 46,794
     - 41.9% of the top region
     - +20.2 ps
     - not routed
     - -
     - 8.7%

The partition's detailed route converged from 6,924 violations to none in
five passes, and its global route showed 12,089 tracks of overflow against
the router's 25% reserve (see the run record *Partition lane congestion*).
The die of the top is 535.2 x 125.3 um (4.27:1), with a top region of
102.4 um. The floorplan check passed on both levels. The worst endpoints
after placement at the top are a partition's scan input (+20.2 ps) and the
register file's counters (+26.1 ps); in the partition after routing, a lane
output.

Before the scheduler's paths were shortened, the same flow placed the top at
-286.5 ps with 761 violating endpoints, worst at the deferral entries'
queue field and the down-bus register (see commit 1c5f0cb).

.. list-table:: Top placement before and after
   :header-rows: 1

   * - RTL
     - WNS placed
     - TNS
     - cells
   * - 06989b8
     - -286.5 ps
     - -25,512.7 ps
     - 34,396
   * - 1c5f0cb
     - +20.2 ps
     - 0
     - 36,347

The sign-off command's clock check on the routed partition (commit 877b0cf)
still finds one clock pin over the slew limit at TT, the row that stands in
``signoff/pending``:

.. code-block:: text

   OPEN  clocks       8 of 10 items passed, 925 s
     fail slew/func/TT: 72.449 ps (at most 60), u_ingress.u_beat_data.data_out[119]$_DFF_P_/CLK; 1 of 5187 pins over
     fail slew/shift/TT: 72.449 ps (at most 60), u_ingress.u_beat_data.data_out[119]$_DFF_P_/CLK; 1 of 5187 pins over

Not run: the top's clock tree, routing and views, hold at the top, shift
mode at the top, IR drop and a whole sign-off of the top.
