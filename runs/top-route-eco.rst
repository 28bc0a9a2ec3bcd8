Top: routed ECO in the register port's pin column
=================================================

:doc:`release-1.2` failed the a0 top on one item of sign-off's routing check:

.. code-block:: text

   FAIL  routing  rules/Lef58CutSpacingTable/V4: 1 in build/signoff/slice-a0/routing/violations.txt:
                  reg_rdata[24] and reg_rdata[25] at 0.132 140.436 um

The router's own check had counted the same violation ("Cut Spacing" on V4,
``route_detail: router violations 1`` and ``final: ... router violations 1``
in the a0 top's logs), and the flow went on past it. The b0 top routed with
none, and its routing check passed (``--only routing`` on the release's b0
layout).

Cause
-----

The register port's pins stand on the top's west edge, frozen with the
outline for both revisions: M4 pins 48 nm apart and M6 pins 64 nm apart,
reg_rdata[23] to reg_rdata[29] on M6 but for reg_rdata[26]. The grid's first
VSS strap on M5 covers x 0.240 to 0.360 um there, and the VDD stripe on M6
at y 140.480 to 140.768 um starts at x 0.264 um, so each M6 pin's via down
to M5 and on to M4 must stand on one of three M5 columns (x 0.060, 0.108 and
0.156 um). reg_rdata[24] took its V4 at (0.156, 140.412) and reg_rdata[25]
at (0.108, 140.460), one column and one track apart, which the cut-spacing
table forbids.

Tries
-----

Each try read the release's routed a0 top (``route_detail``), removed the
named nets' wires, routed them again with the router on 4 threads, and read
the router's own check, which sees this violation. Each took about 20 s.

.. code-block:: text

   nets routed again                               keep-out            seed   router violations left
   reg_rdata[24], [25]                              none                0      1, the same wires again
   reg_rdata[24], [25]                              V4 at x < 0.2 um    0      3, between neighbours that it moved
   reg_rdata[24], [25], every other net held       V4 at x < 0.2 um    0      3 (the router moved held nets too)
   reg_rdata[25] or [24] alone                      small V4 boxes      0      1 open: the net was left unrouted
   reg_rdata[24], [25]                              none                1-3    1 each, in three different pairs
   14 nets: reg_rdata[22..31], reg_req,
     reg_rst_n, reg_wdata[0..1]                     none                0-2    1, 2, 1
   then reg_rdata[27], [28] again                   none                0-3    1 each
   31 nets: reg_rdata[7..31], reg_req,
     reg_rst_n, reg_wdata[0..3]                     none                0      1
   the same 31 nets                                 none                1      0

Paths drawn by hand for one net were tried too: moving reg_rdata[25]'s vias
to x 0.348 um shorted the VSS strap, moving reg_rdata[24]'s to x 0.204 um
broke corner and end-of-line spacing to the supply stripes, and the detour
that the b0 top takes for reg_rdata[24] shorted a0's reg_rdata[12], [19] and
[21].

The stage
---------

``flow/route_eco.tcl`` is a stage of the top between detailed routing and
the final stage (1bc9474). It reads the report of the router's last check
in the detailed route stage and, where a violation there touches one of
the column's 31 nets (``route_eco_nets`` in the
top's settings), routes all 31 again together at seed 1
(``route_eco_seed``). Otherwise it copies the routed database as it is:
on the release's b0 top its output was equal byte for byte to its input.

Read in the main build at 1bc9474, a0 rebuilt from the RTL on 4 threads:

* The a0 top's detailed route equals the release run's (equal DEF), and the
  stage logged ``router violations before 1``, ``31 nets routed again,
  seed 1`` and ``router violations after 0``; the final stage counted 0.
* From cf3a660 the stage reads that report instead of
  checking the routed database once more; the a0 top rebuilt with it gave
  the same ECO and a final DEF equal byte for byte, and with the report
  missing the stage stops with an error.
* The top's netlist after the final stage equals the release run's, so the
  checks that read the netlist alone stand as the release judged them.
* Sign-off ``--only routing,slack,electrical`` on this top: routing 5 of
  5 items passed, slack 42 of 42 (+20.4 ps setup, +9.8 ps hold, as in the
  release), electrical 13 of 13.
* Sign-off ``--only drc,lvs,antenna,ir,parasitics,corners,power``: drc 3
  of 3, lvs 7 of 7, ir 2 of 2 (1.067% on the top, as in the release),
  parasitics 3 of 3, corners 11 of 11 and power 4 of 4 passed; antenna not
  applicable.
* The project's floorplan checks of both routed levels, flat timing (+24.4
  ps setup at SS, +10.0 ps hold at FF, as in the release) and port clocks
  passed.

* Sign-off ``--only clocks,sdc,constrained,exceptions``: clocks 16 of 16,
  sdc 23 of 23, constrained 19 of 19 and exceptions 3 of 3 passed (5,787 s
  on 4 threads).
* b0 rebuilt from the RTL at 1bc9474 in the main build: the stage logged
  ``router violations before 0`` and kept the routed database (equal
  file), and both levels' final DEFs equal the release run's.

These three partial runs judged again every check of the a0 top that reads
its routed wires. The others read the RTL, the bench, the netlist or the
placement, which the stage leaves as they were, and stand as the release
judged them. No whole sign-off of the a0 top ran after the stage was
added, so its verdict with the stage is not recorded. In the release's run
the a0 top failed on routing alone, with size and goals open as listed.

Weaknesses
----------

* The fix holds for this routed database: the nets and seed were found by
  trying. A changed top may need another group or seed, and the stage then
  prints the violations it leaves rather than stopping.
* The flow counts the router's violations and goes on; only sign-off
  stops on them.
