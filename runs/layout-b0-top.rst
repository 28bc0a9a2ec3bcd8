Layout of the b0 top
====================

The b0 top was laid out twice in the widened outline, each with
``make REV=b0 slice-final`` on 4 threads. Neither meets timing, so b0 has
had no sign-off run.

.. list-table::
   :header-rows: 1

   * - stage
     - 1f4d09b (main build)
     - b04edb3 RTL (compaction branch at b544bf6)
   * - detailed placement, setup WNS
     - -144.6 ps
     - -160 ps
   * - clock tree, setup and hold
     - +21.5 ps, +10.0 ps
     - +32.7 ps, +10.0 ps
   * - global route, setup WNS (TNS)
     - -193.0 ps (-267,976 ps)
     - -290.8 ps (-390,750 ps)
   * - final, setup WNS (TNS), hold
     - -144.3 ps (-161,745 ps), +10.1 ps
     - -351.2 ps (-292,140 ps), +7.5 ps
   * - utilization (floorplan check)
     - 57.2% (at most 55%)
     - not measured

At 1f4d09b every worst path ran from a cell request FIFO's head select
(``u_scheduler.g_requests[2].u_cell_fifo.head_select[3]``) through the
dequeue decision into compaction's relink and patch registers
(``g_compaction.tail_pred``, ``patch_cells``) and the queue manager's
``head_entry`` and ``next_entry``, with load-slew buffers of 80 to 107 ps on
long nets:

.. code-block:: text

   Startpoint: u_scheduler.g_requests[2].u_cell_fifo.head_select[3]$_DFFE_PP_
   Endpoint: u_scheduler.u_queues.g_compaction.tail_pred[13]$_DFFE_PP_
        2   28.99  161.02   80.58  711.97 ^ load_slew59476/Y (BUFx3_ASAP7_75t_R)
        3    4.06   39.31  107.24 1162.76 ^ load_slew59636/Y (BUFx2_ASAP7_75t_R)
                               -144.27   slack (VIOLATED)

The b0 RTL of commit b544bf6 decides the relink, the patch writes and the
held copy from registered state, and no relink or patch endpoint is among
the worst paths after it. The top got slower overall, though: the worst
paths now run from P2's ``rd_data`` pins to the ``rd2_data`` ports (-351 ps,
the pin driving 63 fF at 537 ps of slew), from P3 into P2's ``ro_in``
(-232 ps), and through the relink's request-based hold into
``move_release_cell`` and ``next_deferred``, ``next_entry`` from
``holding[6]``, and the deferral buffer's ``placed_rows`` (-207 to -223 ps),
all with long wires and rebuffers of 90 to 150 ps. The utilization of the
second layout was not measured, and its placement picture was not read.
Not yet done: the cause of the long port wires at P2, and registering the
relink's request hold one cycle earlier. The b0 partition routes at
+37.9 ps setup and +8.0 ps hold, 44.4% utilization, in the main build.
