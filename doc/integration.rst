Integration notes
=================

The slice is delivered as a hard block, ``pbuf_slice``, with the views that
chip integration needs. The chip places four slices, each serving a quarter
of the switch's ports. This page tells what the block expects from its
surroundings. Port behaviour is specified in :doc:`interface`.

Views
-----

``make handoff`` builds the views of both levels into ``build/handoff/``
from a clean checkout. None of them is kept in the repository.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - note
   * - layout
     - ``pbuf_slice.gds``
     - the partitions' layouts merged in
   * - abstract
     - ``pbuf_slice.lef``
     - pins, obstructions up to M7, supply pins on M7
   * - timing
     - ``pbuf_slice_{ss,tt,ff}.lib``
     - one corner a file, each written in a session of its own
   * - netlist
     - ``pbuf_slice.v``, ``pbuf_bank_group.v``
     - with scan chains stitched, macros and partitions as instances
   * - parasitics
     - ``pbuf_slice_{ss,ff}.spef``, ``pbuf_bank_group_{ss,ff}.spef``
     - for flat timing across the hierarchy
   * - constraints
     - ``pbuf_slice_func.sdc``, ``pbuf_slice_shift.sdc``
     - the block's own budgets, in ps and fF

Placement
---------

The outline is about 4:1, wide side east to west, with the ingress pipeline
to the north and the egress traffic manager to the south. Write ports are on
the north edge above their partition, read and dequeue ports on the south
edge below it, and the register port on the west edge. The block routes up
to M7, and the chip may route over it on M8 and above. Power enters on the
M7 straps.

Clocks and resets
-----------------

``clk`` (1.0 GHz) enters on the north edge above the top region. The block
builds its own clock trees and balances them to the partitions' insertion
delay, so the chip sees one insertion delay at ``clk``, given in the timing
views. ``reg_clk`` (200 MHz) is asynchronous to ``clk``. Both resets are
asynchronous to assert and are synchronized inside, ``rst_n`` for at least
eight ``clk`` cycles.

Scan
----

The block has 20 scan chains (``scan_in`` and ``scan_out``, 20 bits each),
shifted at 100 MHz with ``scan_en`` high. Chain 19 is on ``reg_clk``, all
others on ``clk``. The four reset synchronizer flops are not on any chain,
because the kit has no scan flop with an asynchronous reset. In functional
operation ``scan_en`` must be held low.
