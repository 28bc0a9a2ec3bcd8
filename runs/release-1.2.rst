Release 1.2
===========

``make signoff SIGNOFF_THREADS=8 SIGNOFF_RECORD=--record`` ran once from a
fresh clone of commit af2b626 with an empty build folder, started at
10:34. It rebuilt both levels of a0 and then of b0 from the RTL (synthesis,
layout on 4 threads, GDS and views), judged each level with the sign-off
command and the project's own checks, and compared the two revisions'
layouts at the end. As in releases 1.0 and 1.1, b0's build steps
(synthesis, layouts, GDS and views) were started by hand in the same clone
at 10:34, alongside a0's, and finished at 10:50; the run's own b0 build
steps then found their inputs unchanged. The clone stayed at af2b626
throughout. It stood where no locked copy of the specification's limits
lies beside it, so the ``lock`` check of every run was not applicable,
as the sign-off command reported it: nothing was compared. The lock
comparison of the sign-off command (``signoff lock``) passed in the main
checkout at the same commit, and the ``lock`` check passed in the main
checkout's ``make ci`` run at that commit.

What changed since release 1.1: the partition's grid has one more M5 pair
in its east edge strip, built at global routing, and the top's routed
repair takes three rounds (:doc:`east-strip-late-pair`); the bench checks
the register port's reset release at the ports, which catches one more of
a0's mutants (0b2e058).

.. list-table::
   :header-rows: 1

   * - item
     - a0
     - b0
   * - partition ``bank_group``
     - SIGNOFF PASS, 27 checks passed (lock not applicable)
     - SIGNOFF PASS, 27 checks passed (lock not applicable)
   * - slice ``pbuf_slice``
     - SIGNOFF FAIL: 25 passed; failed: routing (one V4 cut-spacing
       violation); open: size, goals
     - SIGNOFF OPEN: 26 passed; open: size, goals
   * - partition, sign-off slack
     - +23.0 ps setup, +10.7 ps hold
     - +30.4 ps setup, +9.8 ps hold
   * - top, sign-off slack
     - +20.4 ps setup, +9.8 ps hold
     - +4.0 ps setup, +9.1 ps hold
   * - top, worst slew at SS
     - 269.3 ps (``rebuffer3084/A``), at most 320; electrical 13 of 13
     - 305.7 ps (``u_group1/ri_in[175]``), at most 320; electrical 13 of 13
   * - flat timing of the slice
     - +24.4 ps setup at SS, +10.0 ps hold at FF
     - +0.5 ps setup at SS, +6.4 ps hold at FF
   * - port clocks, worst skew
     - 22.0 ps (scan, FF)
     - 33.0 ps (scan, FF)
   * - static IR drop
     - partition 0.459% VDD, 0.460% VSS; top 1.067% and 0.969%; summed
       1.526% and 1.429%
     - partition 0.474% VDD, 0.462% VSS; top 1.185% and 1.203%; summed
       1.658% and 1.665%
   * - mutants, slice
     - 86.7% (26 of 30) and 85% (17 of 20 in control): passed
     - 93.3% (28 of 30) and 85%: passed
   * - power of the slice
     - 149.9 mW
     - 153.5 mW
   * - utilization, routed
     - partition 44.7%, top 49.0%
     - partition 44.4%, top 58.3% (at most 55%: failed, listed)
   * - project checks
     - floorplan checks of both levels, SLVT share (5.2%, 5.0%, 5.1%),
       channels (4.008 um), four-state reset, scan shift of both levels,
       flat timing, port clocks and summed IR drop passed
     - SLVT share (8.2%, 9.5%, 8.8%), channels, four-state reset, scan shift
       of both levels, flat timing, port clocks and summed IR drop passed;
       the floorplan check of the top failed on utilization (58.3% against
       55%, listed); revision identity passed at both levels (outline,
       3,209 and 1,235 pins, 4 and 10 macros)

Wall time: 267 minutes, from 10:34 to 15:01. The target failed on two
steps:

.. code-block:: text

   SIGNOFF PASS bank_group-a0: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL slice-a0 (not signed off): 25 passed; failed: routing; open: size, goals; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS bank_group-b0: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN slice-b0 (not signed off): 26 passed; open: size, goals; not applicable: lock, frozen, antenna, rebuilt, faults, record
   signoff: failed: a0:signoff-slice b0:floorplan-check-slice-routed

The a0 top's failure:

.. code-block:: text

   FAIL  routing  rules/Lef58CutSpacingTable/V4: 1 in build/signoff/slice-a0/routing/violations.txt:
                  reg_rdata[24] and reg_rdata[25] at 0.132 140.436 um

The router's own count had shown it (``router violations 1`` in the a0
top's detailed route and final stages), and the flow did not stop on it.
It is mended after this run by a routed ECO stage (1bc9474,
:doc:`top-route-eco`), whose a0 top passed sign-off's routing check and
every check that reads the routed wires in partial runs; no whole run of
the a0 top with the stage has been made. The b0 top's utilization was
57.9% in release 1.1 and is 58.3% here; it stands in ``signoff/pending``.

``SIGNOFF_RECORD=--record`` wrote ``runs/signoff.csv``, which is copied here
from the clone. The b0 slice's timing checks took 99 minutes (``clocks``
ended at 5,919 s). What was not run or not checked is as in release 1.1:
the DRC deck on a sample of windows, the stock blocks' markers not judged,
the banks and register files as black boxes with typical-only views (power
and IR drop are estimates), and the views built but not read back.

Weaknesses seen in this run, not failures of a check:

* The b0 slice's flat timing has +0.5 ps of setup at SS, against +4.0 ps
  for the top alone, and +6.4 ps of hold at FF.
* The b0 top's placed timing was -161.6 ps at SS after detailed placement
  (two partition inputs, ``wo_in[103]`` of P1 and P2; the next -65.5 ps),
  more than 5% of the period short before routing, and routed repair
  closed it (-146.7 ps after global route, +0.71 ps after detailed
  route). The a0 top placed at -43.5 ps.
* The flow counts the router's violations at each stage and goes on, so
  the a0 top's one violation reached sign-off.
