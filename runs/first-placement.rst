First placement of the partition and the top
============================================

The first netlists of revision a0 (early RTL) went through the layout stages
of both levels: floorplan, power grid, scan swap, global placement, scan
stitch and detailed placement. The top placed the partition as a block, from
the abstract and slow-corner timing view written from the partition's
placed database. Timing is at the slow corner with the functional
constraints (5% derate, 30 ps setup uncertainty), ideal clocks and placement
parasitics. Each stage ran on 4 threads, and a clean rebuild of both levels
with the partition's three views takes about 90 s.

.. image:: bank_group.png
   :width: 30%

.. image:: slice.png
   :width: 100%

Results
-------

.. list-table::
   :header-rows: 1

   * - level
     - cells in netlist
     - die
     - utilization placed
     - WNS global / detailed placement
     - TNS detailed placement
     - global-route overflow
     - WNS at global route
   * - partition
     - 12,483
     - 105.144 x 117.990 um
     - 38.1% (at most 48%)
     - -10 / +44 ps
     - 0
     - 7,291 tracks, 18.5% of the die over 100%
     - -104 ps
   * - top
     - 31,885
     - 527.040 x 125.280 um
     - 42.1% of the top region (at most 55%)
     - -137 / +53 ps
     - 0
     - 1,761 tracks, 0.5% of the die over 100%
     - -182 ps

.. list-table:: Stage runtimes, seconds
   :header-rows: 1

   * - level
     - floorplan
     - power grid
     - scan swap
     - global placement
     - scan stitch
     - detailed placement
   * - partition
     - 2.7
     - 1.3
     - 1.1
     - 13.7
     - 1.8
     - 15.1
   * - top
     - 2.7
     - 2.5
     - 1.4
     - 16.9
     - 2.8
     - 20.0

The units took the bands the floorplan gave them without any placement
region: the egress unit's registers (148 of 154) and most read-lane registers
(330 of 532) in the south band, most write-lane registers (475 of 773) and
half the ingress registers (1,152 of 2,238) in the north band. The rest of
the ingress unit spills into the channels and the middle gap.

The floorplan check passed on both levels: pins on their edges and level
with their partners, macros mirrored as planned, no cell in a keep-out, no
pin above the level's top layer, and the chains whole (4 of 1,019 to 1,020
flops in the partition, 3 of 1,814 on ``clk`` and 1 of 83 on ``reg_clk`` at
the top), each on one clock. The four flops of the two reset synchronizers
stay off the chains. The power grid check passed after detailed placement.

Worst paths
-----------

The partition's worst setup paths run from the lane registers to the lane
ports, which get 650 ps of output delay, and into the banks' write data:

.. code-block:: text

   ro_out[115] (output)                  320.00  276.49   43.51 (MET)
   wo_out[115] (output)                  320.00  268.71   51.29 (MET)
   u_bank_slice.g_bank[1].u_sram.u_macro/wd_in[83] (fakeram_256x128)  920.00  868.68   51.32 (MET)

At the top, the worst paths end at the write scheduler's candidate slot
(``u_scheduler.u_write.candidate_slot``), the link list's write cell and the
bank busy counters:

.. code-block:: text

   u_scheduler.u_write.candidate_slot[21]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  929.97  877.04   52.93 (MET)
   u_scheduler.u_queues.u_link.write_cell_q[0]$_DFF_P_/D (SDFHx4_ASAP7_75t_R)  925.06  871.05   54.01 (MET)
   u_scheduler.u_banks.busy[41]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_SL)  938.71  877.42   61.29 (MET)

An earlier top netlist (38,933 cells) placed at -437 ps, on a path of about
forty cells from the dequeue request queues through the dequeue decision to
the bank free map (``u_scheduler.u_banks.free_map``). The netlist above no
longer has it.

Timing at global route is far below timing at placement (-104 ps and -182 ps)
and moves by more than 150 ps between placement seeds (see the run record
*Partition lane congestion*), so the routed figures are the ones to watch.

Scan flop sizing
----------------

A preview of the next partition RTL (six-cell assembly buffer, 14,183 cells,
synthesized in the layout's own folder) placed at -84 ps. The worst path was
the own write lane's register driving ``wo_out[28]``: an SDFHx1 drove 20 fF
with a 248 ps slew before the first buffer. Repair could not size the scan
flops, because the placement's list of cells not to use barred every SDF
cell, as synthesis does so that no scan flop comes in before the swap. The
list now bars only the flops without a scan twin, so repair sizes the scan
flops and clock gates it finds.

.. list-table::
   :header-rows: 1

   * - netlist
     - WNS placed, scan flops fixed
     - WNS placed, scan flops sized
   * - partition, 12,483 cells
     - +30 ps
     - +44 ps
   * - partition preview, 14,183 cells
     - -84 ps
     - +43 ps
   * - top, 31,885 cells
     - -2 ps
     - +53 ps

What failed or is open
----------------------

- The partition does not route globally without overflow (see the run
  record *Partition lane congestion*). This is the design review's lane
  finding, and it is not closed.
- The top's first global route failed outright, until its rows were kept in
  the margins and channels (see the run record *Top tie cells*).
- At the top, 16 partition inputs are untimed (``up_outer_in[7:0]`` of P1
  and P2), because the partition view has no arcs for the constant spare
  bits of ``up_inner_out`` that feed them. The top's stage reports them, and
  the partition's stage would stop on such a finding.
- The stitched placement of the preview netlist (synthesized from the
  current RTL) was proved equal to the RTL by the equivalence checker, with
  ``scan_en`` held at 0. The same check on the stitched placement above
  fails with 1,061 unpaired registers, because that netlist predates the
  RTL's six-cell assembly buffer: synthesis has to be run again.
- The early sign-off checks passed on the partition's stitched DEF (lock,
  taps, exceptions, constrained, sdc: SIGNOFF PARTIAL, as an early run
  gives). They were not run on the top.
- Not run: clock tree, detailed routing, hold, the fast corner, the shift
  mode and IR drop. The top's figures rest on a placed partition with ideal
  clocks and are estimates.
