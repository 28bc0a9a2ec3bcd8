Top: routed ECO of the router's last violations
===============================================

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

The b0 top at f210cde
---------------------

With the ``CONTENTION`` mend of f210cde the b0 top placed and routed
differently, and detailed routing ended with three M2 shorts in the 2.1 um
strip south of P1, at x 166.8 to 168.1 um. The stage of 1bc9474 kept them,
because they touch no net of the register-port group, and the final stage
then stopped on them (``RCX-0577: 5 faults of the layout``), so release
1.3's b0 top at f210cde has no final layout.

The strip carries the rd1 data nets between P1's south pins and the output
pins on the die's south edge, with their output, slew and hold buffers.
Global routing had left 32 tracks in use against 23 of adjusted capacity
at the shorts (``route_global.congestion.rpt``). Each try below read that
routed database (``route_detail``, equal in the release clone and in a
clone of 6460129) on 3 or 4 threads:

.. code-block:: text

   nets routed again                                             global route   router violations left
   the 5 nets of the violations                                  no             6
   nets of the cells within 2 um (56), seed 1 or 2                no             7, 7
   nets of the cells within 4 um (88)                             no             7
   cells within 2 or 4 um spread by 2 or 4 sites, their nets      yes            6, 7
   the whole design again on its wires, seed 0, 1, 2              no             1, 3, 3
   every wire destroyed, the whole design from its guides         no             126
   nets of up to 12 pins whose pins' box meets a 1 um window
     around a violation, pins measured at their cells (3,259)     no             3
   the same 3,259 nets                                            yes            0
   the same with pins measured at the pins themselves (118, 166)  yes            2, 3

The stage of 6460129 takes the row that passed: a violation off the group
routes again every signal net of up to 12 pins (``route_eco_pins``) whose
pins' box meets a window of 1 um (``route_eco_margin``) around it,
globally and then in detail. It measures an instance pin by its cell's
box, so every net of up to 12 pins on P1 is in the set, which is what
cleared the strip. On the b0 top it routed 3,259 nets and left no router
violation, and the final stage counted none.

It also made two nets long. ``net25942`` and ``net25919`` run from slew
buffers in the strip (x 145 um) to the top region (x 217 um); they were 77 and
78 um long before the ECO and 349 and 351 um after it, because global routing
took them round the strip. Sign-off on that top (``--only
electrical,routing,slack``, 1,294 s on 4 threads, its own output folder):

.. code-block:: text

   PASS  routing      5 of 5 items passed
   FAIL  electrical   9 of 13 items passed
         fail slew/func/SS: 2 pins over; worst load_slew25943/A 0.3866 ns (at most 0.32), load_slew25920/A 0.3556 ns (at most 0.32)
   PASS  slack        42 of 42 items passed (+5.4 ps setup, +9.2 ps hold)

Routing those two nets again after the ECO brought them back to about 80
um and their slews to under 70 ps, but left two to five router violations
in the strip, with or without their drivers sized up to BUFx4f or BUFx6f,
and routed alone they were left open. This is not mended.

Release 1.4: the revisions' patches and the two long nets
---------------------------------------------------------

b01cf3e gives the stage a patch for each revision (``flow/eco/slice_a0.tcl``
and ``slice_b0.tcl``), an input of this stage alone. A patch lists hold
buffers, each put between a named pin and its net and legalized with every
other cell locked, and cells to make their faster twin. The buffers' nets
go into the same incremental global route as the window; the twins are
swapped after that session ends, since a swap inside it routes their nets
again.

* a0: a BUFx2 (RVT) ahead of ``u_scheduler.u_banks.free_map[559]/SI``,
  where flat timing in release 1.3 read hold -1.7 ps at FF. The legalizer
  put it at (297.108, 1.350) um, the router ended with no violation, and
  the final stage read +24.1 ps setup and +9.4 ps hold.
* b0: ``rebuffer48735`` (INVx2) from RVT to LVT, on the path of the flat
  setup miss of -0.1 ps at SS.

The same commit tried a bound on the window: a net of cells and ports alone
spanning more than 40 um kept its wires, so that ``net25942`` and
``net25919`` would keep their 77 and 78 um. It did not hold. The global
route of the window still reroutes the nets around its congestion, and
both nets again went up over P1 on M7 at x 167 to 170 um, to y 138 um,
and back, round the gcell column of the violations, which the window's
nets fill on every layer. The b0 build at four threads routed with no
violation, but the final stage's slew guard read 465.2 and 454.0 ps at
the two loads. A scratch run of the same stage at three threads left 98
violations after 4 rounds.

042f559 takes the bound out. With every window net routed again, as at
6460129, and the twin swapped after the incremental session, the b0 top
at four threads routed with no violation, and both nets came out short
(75.7 and 78.1 um). The scratch run and the build in the release clone
wrote the same final DEF. Neither the old nor the new stage decides which
nets the global route leads round the column; this time it led none of
these two.

.. list-table::
   :header-rows: 1

   * - b0 top, routed ECO
     - router violations after
     - ``net25942``, ``net25919``
     - slew guard at the end (pins over 305 ps)
   * - 6460129 (window of 3,259 nets)
     - 0
     - 349, 351 um
     - two loads at 386.6 and 355.6 ps in sign-off
   * - b01cf3e (33 long nets kept), four threads
     - 0
     - over P1 and back, as before
     - 9, the two loads at 465.2 and 454.0 ps
   * - b01cf3e, three threads (scratch)
     - 98
     - not measured
     - not run
   * - 042f559 (window of 3,259 nets, twin after the session)
     - 0
     - 75.7, 78.1 um
     - 7: two register-file data pins at 395.9 and 394.4 ps, whose
       Liberty limit sign-off does not apply, and five at 306.6 to
       315.7 ps, under sign-off's 320 ps

Weaknesses
----------

* The fix holds for these routed databases: the a0 group and seed, and the
  b0 window and pin count, were found by trying. A changed top may need
  other settings, and the stage then prints the violations it leaves
  rather than stopping.
* Which nets the window's global route leads round the congested column
  is not controlled: at 6460129 it led two slew-buffer nets over P1 and
  back, and at 042f559 none. A changed b0 top may bring such a detour
  back, and the stage does not look for one.
* The stage's outcome depends on the thread count: the bounded window
  closed at four threads and left 98 violations at three.
* The patch's twin swap writes again the name change that the final
  stage's slew guard already has (and gets right where the guard does not:
  the guard's runs twice, so RVT goes to SLVT); one shared procedure would
  serve both, but moving it changes the final stage's inputs and was left
  for a release that lays the tops out again.
* The stage reads setup and hold before its patch on the estimates it
  loads with; those figures (-56.6 ps on b0) say nothing of the routed
  top, cost a full timing update, and only the figures after the patch
  and the final stage's count.
* The hold buffer is inserted through the database, not the router's
  ``insert_buffer``, to avoid matching the flop's bracketed name as a
  pattern; ``insert_buffer`` with ``-buffer_name`` and ``-net_name`` was not
  tried.
* The flow counts the router's violations and goes on; only sign-off
  stops on them.
