Top tie cells
=============

The first global route of the placed top failed with overflow on every
layer. Synthesis ties 1,832 partition inputs to one constant net: mostly the
outer partitions' die-side lanes and buses (``wo_in``, ``ro_in`` and
``up_outer_in`` of P0 and P3), the rest unused slots on inner edges. Repair
splits such a net into tie cells at the pins, but our floorplan cut the rows
2 um around every block, the partitions too. That removed every row in the
2 um west and east margins and in the 4 um channels, so the tie cells and
their buffers landed far away and their wires ran across the partitions on
M7. On the netlist of 31,885 cells, repair had to put a buffer behind the
tie cell of 794 partition pins, and global routing ended with 50,533 tracks of overflow, 24,432 gcell edges
short of real tracks, and the worst spot (470% of what detailed routing can
fill) in the west margin beside P0.

The fix cuts the rows 2 um around the register files first, before the
partitions are placed, and then only 0.5 um around the partitions. The
margins and channels keep their rows, and the tie cells sit beside the pins
they drive. The floorplan check holds the partitions' keep-out at 0.5 um and
the register files' at 2 um.

.. list-table:: Top of 31,885 cells, same netlist and partition views
   :header-rows: 1

   * - rows cut at the partitions
     - WNS placed
     - TNS placed
     - overflow
     - edges short of tracks
     - die over 100%
     - WNS at global route
   * - 2.0 um
     - -93 ps
     - -349 ps
     - 50,533
     - 24,432
     - 12.8%
     - not reached
   * - 0.5 um
     - +25 ps
     - 0
     - 1,186
     - 0
     - 0.3%
     - -77 ps

The overflow left (mostly M6) is over and beside the register files in the
middle of the top region, where the lanes between P1 and P2 cross them. Two
other arrangements of the six register files were tried on the same netlist:
two columns of three spread to the region's north and south ends (1,168
tracks, but -71 ps placed) and three columns of two at the ends, which leaves
the middle free for the lanes (6,516 tracks, -141 ps placed). Both were worse,
so the columns stay stacked in the middle. The top region and its
register files were placed against partition views of the placed partition,
with ideal clocks, so the top's figures are estimates until the partition is
routed and its views are written from the routed database.
