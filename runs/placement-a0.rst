Placement of the a0 netlists with a six-cell assembly buffer
============================================================

Both levels were synthesized from the RTL at commit c013cdb (six-cell
assembly buffer, placement and drain chosen a cycle ahead, 16 queues) and
taken through floorplan, power grid, scan swap, global placement, scan
stitch and detailed placement with ``make layout-slice``. The top placed the
partition from the abstract and SS timing view written from the partition's
placed database, so its figures rest on that view and are estimates.

.. image:: slice.png
   :width: 100%

.. list-table::
   :header-rows: 1

   * - level
     - cells in netlist
     - cells placed
     - utilization placed
     - WNS global / detailed
     - SLVT share placed
   * - bank_group
     - 14,183
     - 17,997
     - 45.3% (target near 46%)
     - +23.7 / +43.3 ps
     - 6.3%
   * - slice
     - 31,313
     - 41,111
     - 42.3% of the top region (at most 55%)
     - +2.0 / +15.7 ps
     - 8.1%

Cells placed count every standard cell but taps, fill and decaps. The
floorplan check passed on both levels, with four chains of 1,280 or 1,281
flops in the partition and three ``clk`` chains (1,856 to 1,857 flops) and
one ``reg_clk`` chain (83 flops) at the top.

The worst setup endpoints are a lane output of the partition and a scan
input of a partition at the top:

.. code-block:: text

   bank_group  wo_out[92] (output)                          320.00  276.73   43.27 (MET)
   bank_group  u_read_lanes.g_inner[1].u_register...[125]    895.63  844.48   51.14 (MET)
   slice       u_group3/scan_in[3] (pbuf_bank_group)         771.00  755.26   15.74 (MET)
   slice       u_scheduler.u_queues.count[69]$_SDFFE_PP0P_/D 938.78  875.32   63.47 (MET)

Not run: clock tree, hold at FF, global and detailed routing of these
netlists, shift-mode timing and IR drop. The partition's global route
overflow is recorded in :doc:`partition-lane-congestion` and is still open.
