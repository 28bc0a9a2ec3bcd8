Partition edge strips and the top's slew guard
==============================================

Release 1.0 left two b0 misses in signoff/pending: the partition's static
drop on VDD (1.022% against 1%) and one pin of the top over the slew limit
at SS (``rebuffer329/A``, 332.9 ps against 320 ps). Both were traced in the
main build (4 threads a layout, sign-off on 8) from commit 81384ea.

Static drop in the partition's edge strips
------------------------------------------

Cause
~~~~~

The worst VDD drop of the b0 partition in release 1.0, 7.15 mV, sits at
``clkbuf_leaf_70_clk`` (100.926, 85.05). That is the inner side of the
east edge strip, the 4 um between bank 3's halo (100.04 um) and the core's
east edge (104.06 um), where the east pins' buffers and registers stand.
The M5 pattern puts the strip's only pair at its outer side (103.71 and
103.91 um), and the M1 and M2 rails stop at the halo, so the cells at the
inner side draw through nearly 4 um of rails. Binned by 5 um across and
8.55 um up, the east strip between the M6 pairs at 76.6 and 93.7 um read
7.0 to 7.2 mV, and the channels between the banks 2 to 3 mV in the same
band (sign-off's ``ir/VDD.voltage.csv`` of release 1.0).

Trial
~~~~~

The power grid stage was given one more M5 pair at the inner side of each
edge strip, 0.3 um from the halo. Both partitions and both tops were
rebuilt and judged:

.. code-block:: text

   trial at 81384ea + inner strip pairs   a0                  b0
   partition static drop, VDD             0.564%              0.549% (3.85 mV)
   partition sign-off                     every check passed  failed: clocks
                                          but record          (port_skew/func/SS/clk)
   partition setup / hold                 +48.1 / +10.1 ps    +14.0 / +9.6 ps
   partition port-register skew           20.9 ps             51.5 ps (limit 50)
   top, global route overflow             -                   7,351 (release 1.0: 6,594)
   top, setup after global route          -1.3 ps             -251.5 ps
   top, setup after detailed route        +21.9 ps            -222.9 ps (TNS -102,490 ps)

The drop was fixed at both revisions. The b0 partition's new placement
made its tree reach write lane 1's registers late: 23 of its 1,794 registers
on port paths came more than 50 ps after the clock's mean, the worst
``u_write_lanes.g_lane[1].u_register.u_data.data_out[106]`` at 324.6 ps
against a mean of 273.1 ps. The lane's clock gate drives six leaf buffers,
and the router's own timing already put those registers 28 ps after the
mean at the clock tree stage and 74 ps after it once routed. Turning the
lane's leaf buffers into faster threshold twins on the routed database cost
8 to 14 ps of setup on the lane's input paths, whose hold buffers had been
sized for the late clock, so those swaps were taken back and that step was
not kept. The b0 top on the new partition views overflowed global routing
and missed setup by 223 ps on its own paths (the worst from a link file's
read data to ``u_scheduler.u_banks.release_late[1]``), where the released
top meets it; the b0 top stands at 57.9% utilization (see the pending row
``floorplan_top_utilization_b0``).

Decision
~~~~~~~~

The grid of release 1.0 is kept, and the b0 partition's drop stays in
signoff/pending with this record. The partitions rebuilt at the release's
grid came out identical to release 1.0 (final setup +22.99 ps and +37.85 ps
in the router's own timing, as before).

Slew at the top's far loads
---------------------------

Cause
~~~~~

``rebuffer328`` (``BUFx5`` RVT) drives net328 of the b0 top: 36.9 fF of
wire, about 120 um from (309, 104) to loads at (309, 26), (268, 26) and
(309, 46). Read on the same routed top:

.. code-block:: text

   timer and extraction                               slew at rebuffer329/A, SS
   router's timer, router's extraction                287.7 ps
   router's timer, its extraction read back as SPEF    284.9 ps
   OpenROAD's timer, router's extraction              349.7 ps
   OpenROAD's timer, sign-off's extraction            332.9 ps (sign-off's figure)
     with rebuffer328 LVT                             320.0 ps
     with rebuffer328 SLVT                            312.2 ps

The router's timer reads this far load some 60 ps low; on the other pins
over 300 ps that were compared, the two timers agreed within a few ps. The
router's repair and the threshold recovery's slew bound (290 ps) both
read the router's figure, so neither touched the net.

Fix
~~~

Commits cea5ef2 and 64f5a4c add a slew guard to the top's final stage,
after the threshold recovery: OpenROAD's timer, which sign-off runs, reads the routed
top at SS on the stage's own extraction, and each cell that drives a net
with a pin over 305 ps becomes its faster threshold twin (same outline and
pins, no wire change), unless that costs setup or hold slack under 5 ps.
Up to three rounds; pins still over are listed in the log. It is described
in the floorplan document (section Clock tree and thresholds). The stage's
extraction gives the vias the platform's resistance first: the technology
LEF gives them none, and sign-off counts them. A first version left out
pins that the functional mode's case analysis holds constant, and with them
``rebuffer329/A``, which sign-off judges; 64f5a4c leaves out none.

Result
~~~~~~

The b0 top rebuilt at 64f5a4c in the main build came out as before up to
detailed routing (+6.35 ps setup, +9.61 ps hold in the router's timing).
In the final stage the guard found 18 pins over 305 ps in its first round
and 8 in its second, and made 9 drivers faster, ``rebuffer328`` among them
(``BUFx5`` RVT to SLVT), with no swap taken back and no slack lost. The 8
pins left are driven by SLVT cells already or are a register file's input.
Sign-off's electrical check alone (``--only electrical``) then passed with
13 of 13 items; its worst slew at SS is ``rebuffer329/A`` at 312.2 ps
against 320 ps.
