Design review
=============

The plan was reviewed against the requirements before design work began,
by working concrete cases through it. A second reading of the plan found
six more cases (C1 to C6), and writing the specification found one (D1).
The change to full rate (two write grants and two dequeues a cycle) was
reviewed by a reviewer who had no part in it and was given only the
requirements and the changed specification, and its findings are E1 to E11.
The compaction change of b0 was reviewed the same way, findings F1 to F9.
Each row gives the failing case, its severity, the fix in the design and
the test or run that covers it. Bench runs are named by their plusargs
(see :doc:`verification`). A row marked open names what is missing.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - After reset every bank sleeps and four ports start at once. Four
       cells granted to the deferral buffer in four cycles bring two to four
       beats a cycle to its single 128-bit write port, and beats are lost.
     - serious
     - The deferral write port has its own busy counter, one cell in four
       cycles. Other cells wait at ingress. Spare banks are kept awake.
     - test=workload, test=wakes
   * - R2
     - At full ingress rate the single write grant goes to new cells every
       cycle, so deferred cells never drain.
     - serious
     - The drain has its own decision each cycle, its own lane and its own
       bank.
     - test=wakes
   * - R3
     - A deferred one-cell packet is dequeued from its bank before the drain
       has written it, returns stale data and frees the slot.
     - serious
     - Link at grant. A head still in the deferral buffer is read from there
       and its drain cancelled. A bank's operations run in decision order,
       so a read never overtakes the write of its cell.
     - test=deferral, queue pipeline model
   * - R4
     - A later request to a near bank gets an earlier read window than an
       earlier one to a far bank, and responses swap.
     - serious
     - Each port's requests are taken in order and each booking of the
       egress output starts after the previous one ends. Empty responses
       book it too.
     - test=order
   * - R5
     - A grant names a send cycle while the ingress pipeline pauses inside
       the cell, so rows are written from an empty lane.
     - serious
     - A cell is requested only when complete.
     - test=gaps
   * - R6
     - Cells from one port to a far and then a near bank: the near bank's
       partition takes the far cell off the lane.
     - serious
     - Every write command carries the wait from its arrival to beat 0.
     - test=order
   * - R7
     - A dequeue reads a one-cell queue's link entry just before an enqueue
       writes it, and the new cell is lost.
     - serious
     - An enqueue writes only the old tail's entry, head and tail fields
       stay in registers, and a bypass hands a same-cycle enqueue to the
       dequeue.
     - test=onecell, queue pipeline model
   * - R8
     - A rule that bars a port's head banks runs out of banks with eight
       queues a port, and its fallback lets two ports read one bank.
     - serious
     - Binding is strict and head avoidance only a preference. The one
       fallback (C3) serializes reads through the bank's busy counter.
     - test=workload, test=admission, assertion on bank ports
   * - R9
     - An egress port that accepts only in its own phase adds three cycles
       and misses the latency limit.
     - serious
     - Requests are accepted in any cycle and queued at the top.
     - test=latency
   * - R10
     - A 64 um top region cannot hold the top's later netlist and its hold
       buffers at the partition's density.
     - serious
     - The top region is sized for the later netlist with room for hold
       buffers.
     - top placement run (:doc:`floorplan`)
   * - R11
     - The bands above and below the banks cannot hold the lane wires.
     - serious
     - Lanes run over the banks on M6 with sparse M6 straps there.
     - partition detailed route, no violation (see D3)
   * - R12
     - Unused inputs of P0's outer edge have nowhere to be tied.
     - serious
     - A 2 um top margin on the west, east and south edges holds tie cells.
     - top placement run and floorplan check
   * - R13
     - In the drop, compaction relinks from an old copy and loses a cell
       enqueued behind it, or a stale back pointer links a foreign queue.
     - serious
     - Relink in one queue-manager operation after the copy, abandon the
       move of a dequeued cell, free the source at relink, entry carries
       its queue.
     - queue message model; b0 bench runs (open until b0)
   * - R14
     - A wake-delay write during a wake makes the top's count and the
       partition's disagree.
     - lesser
     - The delay is latched for each wake.
     - test=wakes
   * - R15
     - A core reset during a register handshake leaves the handshake
       undefined.
     - lesser
     - Each domain's reset alone is specified in :doc:`interface`.
     - test=reset_core, test=reset_reg
   * - R16
     - Admission per cell cuts packets, and a full buffer would defer cells
       for a bank that cannot wake.
     - lesser
     - Admission once per packet and whole-packet drop. A full buffer
       back-pressures.
     - test=admission
   * - R17
     - A bank put to sleep just after it empties meets a write already
       committed to it.
     - lesser
     - A bank sleeps only when empty, unbound and with a zero busy counter.
     - assertion on access to a sleeping bank, every run
   * - R18
     - Chains stitched by location mix clock domains, and scan_en is never
       timed.
     - lesser
     - One clock domain a chain. scan_en is a timed input in shift mode.
     - floorplan check (chains), shift-mode timing
   * - C1
     - Two ports each start a two-cell packet for queue 0 in one cycle. Round
       robin links A0, B0, A1, B1, and the traffic manager receives two
       corrupt packets.
     - serious
     - A queue is reserved for one ingress port from a packet's first cell
       to its end-of-packet cell.
     - test=gaps
   * - C2
     - A drain and a direct read of two deferred heads use the deferral
       buffer's read port in the same cycles.
     - serious
     - The read port has its own busy counter, shared by drains and direct
       reads.
     - test=deferral
   * - C3
     - One port's leftover cells in every bank leave all banks bound to it,
       and the other ports can place nothing in a half-empty buffer.
     - serious
     - When no bank is asleep or waking and none qualifies, a cell goes to
       any awake bank with a free slot. Binding becomes a mask of ports.
     - test=admission
   * - C4
     - Accepted dequeue requests overrun a top queue of unknown depth and are
       lost.
     - serious
     - A request queue of four per port at the top, matched by four request
       tokens in the egress unit.
     - test=order
   * - C5
     - The credit cost of an empty response is undefined, so credits leak or
       grow, and the count after reset is not given.
     - serious
     - An empty beat uses one credit, the other three come back. Credits
       start at 0 and the traffic manager gives its own after reset.
     - test=order
   * - C6
     - With a spare count of 0 and every bank asleep, no wake condition is
       ever met and the first cell waits for ever.
     - serious
     - A waiting cell that finds no bank and no wake for its port starts a
       wake bound to that port.
     - test=wakes, test=deferral
   * - D1
     - With three cells of assembly buffer, a cell on an outer port waits up
       to 14 cycles for its grant at full rate while beats keep coming, and
       ready must keep two cell slots free for end-of-packet beats, so the
       buffer fills and the port falls below full rate.
     - serious
     - Six cells (24 beats) of assembly buffer, and a top request queue of
       the same depth.
     - test=workload
   * - D2
     - The top made one write grant and one dequeue decision a cycle, and a
       write lane or egress output was busy four cycles a cell, so there was
       no slack at full rate and a decision that slipped lost its slot. The
       workload reached 3,669 written and 3,351 read beats per 1,000 cycles
       against 4,000, and 3,738 and 3,668 with decisions taken up to three
       cycles ahead.
     - serious
     - Fixed by the full-rate change. The top takes two write grants and two
       dequeues a cycle, and banks, lanes and egress outputs are booked by
       beats, so a one-beat cell holds each of them for one cycle.
     - test=workload (figures)
   * - D3
     - The plan's fix for R11 is not enough. About 1,150 lane and bus bits
       pass through every partition from edge to edge, nine tenths of the
       roughly 1,270 M6 tracks over the 84 um bank height, before the banks'
       own read and write data. At the 118 um partition height that the
       4:1 outline allows, the placed partition's global route overflows by
       5,476 tracks. Overflow falls to 1,778 tracks at 130 um and 640 at
       140 um, where utilization drops to about 28% against the target of
       46%.
     - serious
     - None needed. The overflow was the global router's 25% reserve, not
       real tracks: the detailed router routes the 118 um partition with no
       violation, on five placements and through the full flow. Banks turned
       on their side clear the global route but cannot reach their M4 pins.
     - partition detailed route (:doc:`../runs/partition-lane-congestion`,
       :doc:`../runs/partition-first-route`)
   * - D4
     - Over the partitions the top has only M7, which runs north to south, so
       every top wire that goes east or west past the top region (clock,
       reset, register port, scan, and the ports of P2 and P3 that the top
       drives) must take the 5 um north strip or the 2 um margins. The first
       route of the top left 5,609 violations there, near the west end of P2.
     - serious
     - Fixed. The wires in the strip were mostly the top's own logic, which
       the placer had spread along the strip and into the far margins. Soft
       placement blockages keep it to the top region, the outline is sized
       from routed area (taller partitions, 538.7 x 143.1 um), and the
       top's straps keep clear of the partitions' pins. The top now routes
       with no router violation, and the strip keeps its 5 um.
     - top detailed route (:doc:`../runs/top-first-route`,
       :doc:`../runs/top-route-strip`)
   * - E1
     - A one-beat cell of port 2 in bank 8 (P2), read with the largest wait
       of 3, is on ``rd2`` in D+7. The port's next cell is in bank 2 (P0),
       its decision comes in D+2 at the earliest, and its beat reaches
       ``rd2`` in D+9, so ``rd2`` idles in D+8. At full rate the lost cycle
       is never made up.
     - serious
     - A bank read of port j is decided with ``L + w`` at most
       ``Lmax(j) + 3``, where ``Lmax(j)`` is the port's largest bank read
       offset (8 or 7). Every bank of the port then has the same horizon,
       and w goes up to 6. Direct reads and empty responses keep wait 0, and the
       gap that can follow them is accepted because they come only behind a
       wake or for a request without a cell.
     - test=workload (figures)
   * - E2
     - The drain of a deferred next cell is taken in the cycle in which a
       dequeue moves that cell into the head. The clear hits the old
       registers, the head keeps the stale deferral place, the entry is
       reused by another deferred cell, and a later request returns that
       cell's beats.
     - serious
     - The clear applies to the values that the head and next registers
       load in that cycle, and a direct read is taken only when the entry's
       cell identifier equals the head's.
     - test=deferral (drain of a next cell against the dequeue of its
       head, every deferral entry then taken again)
   * - E3
     - A cell of port 0 is granted with a wait of 7, and the next packet, of
       12 beats, is for a queue at its threshold. Its three drop grants book
       no lane and arrive while the cell waits, so four grants wait at a
       send queue of three, or a drop that acts on the oldest waiting cell
       discards the cell already linked.
     - serious
     - A drop grant books the port's write lane for one cycle like a
       one-beat cell, under the same wait rule, and the ingress unit
       discards the cell that the grant names, in cell order.
     - test=admission (drop grants behind grants that wait for a busy
       bank). The wait of 7 is not reached from the ports, 3 at most.
   * - E4
     - The specification gave a direct read no command and no path to
       ``rd<j>``. Read as a transfer on the drain lane, it would need the
       read slot of down bus j, which a paired read of a bank of Pj can
       hold.
     - lesser
     - None in the design. The top injects the beats, with their tags, on
       the read lane toward port j in front of the inner partition, a lane
       that only port j's egress booking uses. The specification now
       describes this path.
     - test=deferral (direct reads on every port)
   * - E5
     - The busy-counter table included the wait in L and the text added it
       again, so a read of bank 5 for port 1 with a wait of 2 would accept an
       egress counter of 8 and overlap the output's last booking.
     - lesser
     - One notation. The table gives L without the wait, and a decision
       needs a counter of at most ``L + w`` and sets it to ``L + w + n``.
     - test=order, test=workload
   * - E6
     - A one-row write from port 3 into a bank of P1 waits in the pending
       register until its row. A read of that bank for port 1, decided two
       cycles later with a wait of 3, passes the counter check, and its
       command finds the pending register taken.
     - lesser
     - The read candidate and the wait-0 check of dequeue scheduling apply
       the pending register rule with the row count of the bank's last use.
     - test=order (one-row write against a read of the same bank),
       pending register assertion
   * - E7
     - A bank granted in D is skipped by the candidates of D+1 and D+2, so it
       takes one write in four decision cycles, not three, and the two write
       banks of an egress port run at 80%, not 60%.
     - lesser
     - Budget corrected. Two write banks still suffice. Reads then alternate
       between the two banks that took a queue's cells, so the bank budget
       now assumes four awake banks an egress port.
     - test=workload (figures)
   * - E8
     - A request accepted in cycle a is taken in ``a + 1 + o(j)`` at the
       earliest, and its token reaches Pj in ``a + 3 + 2 o(j)``. Because
       ``dq<j>_ready`` is registered, the token is used again only a cycle
       later, so the loop is ``5 + 2 o(j)`` cycles, not ``4 + 2 o(j)``.
     - lesser
     - Budget corrected. 2.0 to 2.8 of the four tokens are in use at 0.4
       requests a cycle, which leaves 1.2 on an outer port for requests
       waiting at the top.
     - test=workload (figures)
   * - E9
     - The specification had the top's 5-bit bank counter hold off the first
       write of a wake, which it cannot do for a ``WAKE_DELAY`` of 27 or more
       on an outer partition, or 28 or more on an inner one, so a write could
       reach a bank with its clock still gated.
     - lesser
     - None in the design. The top's 8-bit wake timer marks the bank awake
       only from ``W + 1 + wake_delay``, which holds every write and drain
       off the bank for any delay up to 255. The specification now says so.
     - test=wakes (``WAKE_DELAY`` 40), assertion on access to a sleeping
       bank. A delay of 255 is not run.
   * - E10
     - A first cell placed in the cycle in which a dequeue of its queue is
       taken sees the count before the dequeue. A queue at its threshold
       drops the packet, a model that counts the dequeue first admits it,
       and the ports cannot tell the two apart.
     - lesser
     - The order is free, and the interface says so.
     - test=admission (admission at the threshold against a dequeue,
       either outcome)
   * - E11
     - The lane section listed ``ri_out[2]`` of the inner partitions, an
       output, among the inputs tied low.
     - lesser
     - Text corrected. Only ``wi_in[2]`` is tied low there, and ``ri_out[2]``
       is left unconnected.
     - text only
   * - F1
     - A move through the deferral buffer takes its target slot in M, but
       placement reads registered first free slots, which still name that
       slot in M+1 and M+2, and the target bank is not kept out of the
       grants. A grant in M+1 takes the same slot twice.
     - serious
     - The take of the target slot counts as a grant of the target bank for
       every move, so placement skips the bank for two cycles (the rule
       after a grant).
     - compaction model (seeded fault F1). Open at the ports: the sweep of
       test=compaction (grant into the target bank, offsets 0 to 11) also
       passes with the fix taken out, because a move starts only when no
       cell request waits, so placement holds no candidate for M+1. The
       fix guards a case that the idle rule already excludes.
   * - F2
     - The held copy is written a cycle after an enqueue that writes the
       source's entry, and the relink excludes only an enqueue in its own
       cycle. A relink in the cycle after the enqueue copies the stale entry,
       and the new cell becomes unreachable.
     - serious
     - The relink waits a cycle after an enqueue or dequeue of its queue, and
       two cycles after the held copy was written, because its queue select
       lags the held copy by a cycle.
     - test=compaction (new tail during the copy, offsets 0 to 15),
       compaction model (seeded fault F2)
   * - F3
     - A dequeue of the source in the cycle of a time-out is not seen by the
       abandon, which then leaves the source slot taken with no owner. A
       dequeue in the relink's cycle or the one before could have the relink
       patch a list that no longer holds the source.
     - serious
     - The abandon counts a dequeue of the source in its own cycle and frees
       the slot. The relink waits while a request for its queue is the
       oldest of a port, so no dequeue of the queue falls in its cycle, and
       a dequeue in the cycle before is seen from the move record.
     - compaction model (seeded fault F3). Open: no testbench case reaches a
       time-out, because the relink is held off only by a request that is
       not served for 64 cycles.
   * - F4
     - The rule that keeps moves off every bank with a head or a next cell
       means that the leftover cells of a queue that is not served never
       compact, and their banks stay awake.
     - serious
     - None. A head in a move's bank waits three cycles (source) or five
       (target), which breaks the latency limit for far banks. The
       specification states the limit and the budget that a per-bank check
       would need (Revision b0, What compaction leaves).
     - open: the limitation stands in the specification
   * - F5
     - The top region was too small for the b0 top.
     - serious
     - The region is widened to 125.712 um (floorplan document, section Top).
     - floorplan check of the routed b0 top
   * - F6
     - A move needs a quiet slice, and a source slot is freed only in a cycle
       without a waiting dequeue request, so under steady traffic an emptied
       bank may never sleep.
     - minor
     - None. The specification says that compaction saves power at light
       load only.
     - test=compaction (steady traffic with idle gaps)
   * - F7
     - A cell moved through the deferral buffer and read from its entry can
       leave ``rd<j>`` idle for up to five cycles, which the interface stated
       only for cells deferred behind a wake.
     - minor
     - None in the design. The interface and the specification state it.
     - text only
   * - F8
     - What ``STATUS[1]``, ``DEFERRED_CELLS`` and ``STATUS[3]`` show during a
       move was not stated.
     - minor
     - The interface states it: ``STATUS[1]`` is set while a move between
       partitions holds its entry, ``DEFERRED_CELLS`` never counts moves.
     - test=compaction (``STATUS[3]`` during moves). ``STATUS[1]`` during a
       move is not checked.
   * - F9
     - Which value counts for a register write that lands during the choice
       in M-2 to M was not stated.
     - minor
     - Each value counts from the stage that reads it, and the order of the
       write and the one move chosen meanwhile is free.
     - test=compaction (register writes around a move)
