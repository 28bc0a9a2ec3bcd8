"""Port-level reference model of the Sobral-PBUF slice.

The model follows the slice at its ports, not cycle by cycle. Where the
interface leaves timing free (when a cell is placed, when a drop is decided,
how long contention lasts) it keeps every outcome that the rules allow and
rejects the rest.
"""

from collections import deque

NUM_QUEUES = 16
CELLS = 1024
IDS = (0x504200A0, 0x504200B0)
PORTS = 4

# The port logic enters reset on the third edge after rst_n falls. Transfers
# on edges 1 to 3 are lost, responses may still come out up to edge 4.
LOST_TRANSFER_EDGES = 3
LOST_RESPONSE_EDGES = 4

# Register map
ID = 0x000
SPARE_COUNT = 0x001
WAKE_DELAY = 0x002
STATUS = 0x003
BANK_AWAKE = 0x004
FREE_CELLS = 0x005
PORT_COUNTERS = 0x010
WAKES = 0x020
DEFERRED_CELLS = 0x021
CONTENTION = 0x022
THRESHOLD = 0x100
QUEUE_CELLS = 0x200

CELLS_WRITTEN, CELLS_READ, PACKETS_DROPPED, EMPTY_RESPONSES = range(4)


class ModelError(Exception):
    """A port event that the interface does not allow."""


class Packet:
    def __init__(self, port, queue, cycle):
        self.port = port
        self.queue = queue
        self.start = cycle
        self.beats = []
        self.eops = []
        self.done = None
        self.cell_done = []

    def cells(self):
        return [self.beats[i:i + 4] for i in range(0, len(self.beats), 4)]


class Slice:
    """The slice as seen at its ports."""

    def __init__(self, num_queues=NUM_QUEUES, settle=250, drop_slack=64):
        self.num_queues = num_queues
        self.settle = settle
        self.drop_slack = drop_slack
        self.in_reset = False
        self.reset_cycle = None
        self.latency = [0] * PORTS
        self.reset_registers()
        self.reset_core_state()

    # Reset

    def reset_registers(self):
        self.spare = {2}
        self.wake_delay = {16}
        self.threshold = [{1024} for _ in range(self.num_queues)]

    def saved_registers(self):
        return (set(self.spare), set(self.wake_delay), [set(values) for values in self.threshold])

    def reset_core_state(self):
        self.current = [None] * PORTS
        self.waiting = [[deque() for _ in range(PORTS)] for _ in range(self.num_queues)]
        self.reading = [None] * self.num_queues
        self.requests = [deque() for _ in range(PORTS)]
        self.response = [None] * PORTS
        self.credits_given = [0] * PORTS
        self.credits_used = [0] * PORTS
        self.written = [0] * PORTS
        self.read = [0] * PORTS
        self.dropped = [0] * PORTS
        self.empties = [0] * PORTS
        self.queue_reads = [[] for _ in range(self.num_queues)]
        self.last_counter = {}
        self.quiet = None

    def core_reset(self, cycle, low):
        # An access acknowledged early in the reset was finished before it,
        # so a read then returns the value from before the reset.
        if low and not self.in_reset:
            self.in_reset = True
            self.reset_cycle = cycle
            self.before_reset = self.saved_registers()
            self.reset_registers()
            self.reset_core_state()
        elif not low and self.in_reset:
            self.in_reset = False
            self.reset_core_state()

    def lost_in_reset(self, cycle, what, edges=LOST_TRANSFER_EDGES):
        """A transfer on the first edges after the fall is lost; a later one is an error."""
        if not self.in_reset:
            return False
        if cycle - self.reset_cycle >= edges:
            raise ModelError(f"{what} at cycle {cycle}, in core reset since {self.reset_cycle}")
        return True

    # Write ports

    def write_beat(self, cycle, port, queue, eop, data):
        if self.lost_in_reset(cycle, f"wr{port} beat"):
            return
        self.quiet = None
        packet = self.current[port]
        if packet is None:
            packet = Packet(port, queue, cycle)
            self.current[port] = packet
            if queue < self.num_queues:
                self.waiting[queue][port].append(packet)
        elif queue != packet.queue:
            raise ModelError(f"wr{port}: queue changed from {packet.queue} to {queue} inside a packet at cycle {cycle}")
        packet.beats.append(data)
        if len(packet.beats) % 4 == 0 or eop:
            packet.cell_done.append(cycle)
        if eop:
            packet.done = cycle
            self.current[port] = None
            if queue >= self.num_queues:
                self.dropped[port] += 1

    # Dequeue and read ports

    def credit(self, cycle, port):
        if not self.in_reset:
            self.credits_given[port] += 1

    def dequeue(self, cycle, port, queue):
        if self.lost_in_reset(cycle, f"dq{port} request"):
            return
        self.quiet = None
        bound = self.credits_given[port] - self.credits_used[port] - len(self.requests[port])
        if bound < 4:
            raise ModelError(f"dq{port}: request accepted at cycle {cycle} with at most {bound} credits")
        self.requests[port].append((queue, cycle))

    def own(self, port, queue):
        return queue < self.num_queues and queue % PORTS == port

    def empty_beat(self, cycle, port):
        if self.lost_in_reset(cycle, f"rd{port} empty beat", LOST_RESPONSE_EDGES):
            return
        if self.response[port] is not None:
            raise ModelError(f"rd{port}: empty beat inside a cell at cycle {cycle}")
        queue, accepted = self.take_request(cycle, port, "empty beat")
        self.credits_used[port] += 1
        self.empties[port] += 1
        if self.own(port, queue):
            stale = self.stale_cell(queue, accepted)
            if stale is not None:
                raise ModelError(f"rd{port}: empty response for queue {queue} accepted at {accepted}, "
                                 f"but a cell completed at {stale} was waiting")

    def take_request(self, cycle, port, what):
        if not self.requests[port]:
            raise ModelError(f"rd{port}: {what} at cycle {cycle} with no request outstanding")
        queue, accepted = self.requests[port].popleft()
        self.latency[port] = max(self.latency[port], cycle - accepted)
        return queue, accepted

    def stale_cell(self, queue, accepted):
        """Completion cycle of a cell that surely sits in the queue, or None."""
        if self.reading[queue] is not None:
            packet, index = self.reading[queue]
            if index < len(packet.cell_done) and packet.cell_done[index] + self.settle < accepted:
                return packet.cell_done[index]
            return None
        for port in range(PORTS):
            for packet in self.waiting[queue][port]:
                if packet.cell_done and packet.cell_done[0] + self.settle < accepted:
                    if not self.may_drop(packet):
                        return packet.cell_done[0]
                break
        return None

    def may_drop(self, packet):
        """Whether the rules allow this packet to have been dropped."""
        queue = packet.queue
        first = packet.cell_done[0] if packet.cell_done else packet.start
        if min(self.threshold[queue]) >= CELLS:
            return False
        held = 0
        for port in range(PORTS):
            for other in self.waiting[queue][port]:
                if other is packet:
                    continue
                held += sum(1 for done in other.cell_done if done <= first + self.drop_slack)
        held += sum(1 for done in self.queue_reads[queue] if done >= first - self.drop_slack)
        return held >= min(self.threshold[queue])

    def read_beat(self, cycle, port, eop, data):
        if self.lost_in_reset(cycle, f"rd{port} beat", LOST_RESPONSE_EDGES):
            return
        response = self.response[port]
        if response is None:
            queue, accepted = self.take_request(cycle, port, "data beat")
            if not self.own(port, queue):
                raise ModelError(f"rd{port}: data for queue {queue} at cycle {cycle}, an empty response was due")
            response = self.start_cell(cycle, port, queue, data)
            self.response[port] = response
        packet, index, beat = response
        cell = packet.cells()[index]
        if data != cell[beat]:
            raise ModelError(f"rd{port}: queue {packet.queue} beat {beat} at cycle {cycle} is {data:032x}, "
                             f"expected {cell[beat]:032x}")
        last = beat == len(cell) - 1
        want_eop = last and index == len(packet.cells()) - 1
        if eop != want_eop:
            raise ModelError(f"rd{port}: eop {int(eop)} at cycle {cycle}, expected {int(want_eop)}")
        if last:
            self.response[port] = None
        else:
            self.response[port] = (packet, index, beat + 1)

    def start_cell(self, cycle, port, queue, data):
        if self.reading[queue] is None:
            packet = self.match_packet(cycle, queue, data)
            index = 0
        else:
            packet, index = self.reading[queue]
        if index >= len(packet.cell_done):
            raise ModelError(f"rd{port}: queue {queue} cell returned at cycle {cycle} before it was written")
        cells = len(packet.cells()) if packet.done is not None else None
        self.reading[queue] = None if cells == index + 1 else (packet, index + 1)
        self.credits_used[port] += len(packet.cells()[index])
        self.read[port] += 1
        self.written[packet.port] += 1
        self.queue_reads[queue].append(cycle)
        return (packet, index, 0)

    def match_packet(self, cycle, queue, data):
        for port in range(PORTS):
            lane = self.waiting[queue][port]
            for position, packet in enumerate(lane):
                if packet.beats and packet.beats[0] == data:
                    for skipped in list(lane)[:position]:
                        if not self.may_drop(skipped):
                            raise ModelError(f"queue {queue}: packet of port {port} started at {skipped.start} "
                                             f"was lost below its threshold")
                        self.dropped[port] += 1
                    for _ in range(position + 1):
                        lane.popleft()
                    return packet
        raise ModelError(f"queue {queue}: data {data:032x} at cycle {cycle} starts no waiting packet")

    # Register port

    def register(self, cycle, write, addr, wdata, rdata, error):
        expect_error = not self.mapped(addr) or (write and not self.writable(addr))
        if error != expect_error:
            raise ModelError(f"register {addr:03x} {'write' if write else 'read'} at cycle {cycle}: "
                             f"error {int(error)}, expected {int(expect_error)}")
        if expect_error:
            return
        if self.in_reset:
            self.finished_before_reset(cycle, write, addr, rdata)
            return
        if write:
            self.apply_write(addr, wdata, exact=True)
            return
        self.check_read(cycle, addr, rdata)

    def finished_before_reset(self, cycle, write, addr, rdata):
        if write:
            return
        spare, wake_delay, threshold = self.before_reset
        allowed = None
        if addr == SPARE_COUNT:
            allowed, mask = spare, 0x1F
        elif addr == WAKE_DELAY:
            allowed, mask = wake_delay, 0xFF
        elif THRESHOLD <= addr < THRESHOLD + self.num_queues:
            allowed, mask = threshold[addr - THRESHOLD], 0x7FF
        elif addr == ID:
            allowed, mask = set(IDS), 0xFFFFFFFF
        if allowed is not None and rdata & mask not in allowed:
            raise ModelError(f"register {addr:03x} read in core reset at cycle {cycle} gives {rdata & mask:x}, "
                             f"expected the value before the reset")

    def register_abandoned(self, cycle, write, addr, wdata):
        if write and self.mapped(addr) and self.writable(addr):
            self.apply_write(addr, wdata, exact=False)

    def mapped(self, addr):
        if addr in (ID, SPARE_COUNT, WAKE_DELAY, STATUS, BANK_AWAKE, FREE_CELLS, WAKES, DEFERRED_CELLS, CONTENTION):
            return True
        if PORT_COUNTERS <= addr < PORT_COUNTERS + 4 * PORTS:
            return True
        return THRESHOLD <= addr < THRESHOLD + self.num_queues or QUEUE_CELLS <= addr < QUEUE_CELLS + self.num_queues

    def writable(self, addr):
        return addr in (SPARE_COUNT, WAKE_DELAY) or THRESHOLD <= addr < THRESHOLD + self.num_queues

    def apply_write(self, addr, wdata, exact):
        if addr == SPARE_COUNT:
            # a write with bits above [4:0] set may be clamped as a whole word
            values = {min(wdata & 0x1F, 16)} | ({16} if wdata > 0x1F else set())
            self.spare = values if exact else self.spare | values
            return
        if addr == WAKE_DELAY:
            value, field = wdata & 0xFF, "wake_delay"
        else:
            queue = addr - THRESHOLD
            value = wdata & 0x7FF
            self.threshold[queue] = {value} if exact else self.threshold[queue] | {value}
            return
        setattr(self, field, {value} if exact else getattr(self, field) | {value})

    def check_read(self, cycle, addr, rdata):
        def expect(allowed, mask, name):
            if (rdata & mask) not in allowed:
                shown = ", ".join(f"{value:x}" for value in sorted(allowed))
                raise ModelError(f"{name} ({addr:03x}) reads {rdata & mask:x} at cycle {cycle}, expected {shown}")

        if addr == ID:
            expect(set(IDS), 0xFFFFFFFF, "ID")
        elif addr == SPARE_COUNT:
            expect(self.spare, 0x1F, "SPARE_COUNT")
            self.spare = {rdata & 0x1F}
        elif addr == WAKE_DELAY:
            expect(self.wake_delay, 0xFF, "WAKE_DELAY")
            self.wake_delay = {rdata & 0xFF}
        elif THRESHOLD <= addr < THRESHOLD + self.num_queues:
            queue = addr - THRESHOLD
            expect(self.threshold[queue], 0x7FF, f"THRESHOLD{queue}")
            self.threshold[queue] = {rdata & 0x7FF}
        elif PORT_COUNTERS <= addr < PORT_COUNTERS + 4 * PORTS:
            self.check_counter(cycle, addr, rdata)
        elif self.quiet is not None and self.quiet[1]:
            if addr == FREE_CELLS:
                expect({CELLS}, 0x7FF, "FREE_CELLS")
            elif QUEUE_CELLS <= addr < QUEUE_CELLS + self.num_queues:
                expect({0}, 0x7FF, f"QUEUE_CELLS{addr - QUEUE_CELLS}")
            elif addr == STATUS:
                expect({0}, 0x6, "STATUS")

    def check_counter(self, cycle, addr, rdata):
        port, kind = divmod(addr - PORT_COUNTERS, 4)
        names = ("CELLS_WRITTEN", "CELLS_READ", "PACKETS_DROPPED", "EMPTY_RESPONSES")
        previous = self.last_counter.get(addr, 0)
        if rdata < previous:
            raise ModelError(f"{names[kind]}{port} went back from {previous} to {rdata} at cycle {cycle}")
        self.last_counter[addr] = rdata
        if self.quiet is None:
            return
        exact = {CELLS_READ: self.read[port], EMPTY_RESPONSES: self.empties[port]}
        if self.quiet[1]:
            exact[CELLS_WRITTEN] = self.written[port]
            exact[PACKETS_DROPPED] = self.dropped[port]
        if kind in exact and rdata != exact[kind]:
            raise ModelError(f"{names[kind]}{port} reads {rdata} at cycle {cycle}, expected {exact[kind]}")

    def quiescent(self, cycle, drained):
        if drained:
            for queue in range(self.num_queues):
                if self.reading[queue] is not None:
                    raise ModelError(f"queue {queue}: packet only partly returned at cycle {cycle}")
                for port in range(PORTS):
                    for packet in self.waiting[queue][port]:
                        if packet.done is None:
                            continue
                        if not self.may_drop(packet):
                            raise ModelError(f"queue {queue}: packet of port {port} started at {packet.start} "
                                             f"was never returned")
                        self.dropped[port] += 1
                    self.waiting[queue][port].clear()
        self.quiet = (cycle, drained)


def replay(lines, model=None):
    """Feed TRACE lines to a model; return it, or raise ModelError."""
    model = model or Slice()
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields or fields[0] != "TRACE":
            continue
        try:
            cycle, kind, args = int(fields[1]), fields[2], fields[3:]
            if kind == "W":
                model.write_beat(cycle, int(args[0]), int(args[1]), args[2] == "1", int(args[3], 16))
            elif kind == "D":
                model.dequeue(cycle, int(args[0]), int(args[1]))
            elif kind == "B":
                model.read_beat(cycle, int(args[0]), args[1] == "1", int(args[2], 16))
            elif kind == "E":
                model.empty_beat(cycle, int(args[0]))
            elif kind == "C":
                model.credit(cycle, int(args[0]))
            elif kind == "A":
                model.register(cycle, args[0] == "1", int(args[1], 16), int(args[2], 16), int(args[3], 16),
                               args[4] == "1")
            elif kind == "X":
                model.register_abandoned(cycle, args[0] == "1", int(args[1], 16), int(args[2], 16))
            elif kind == "R":
                model.core_reset(cycle, args[0] == "0")
            elif kind == "Q":
                model.quiescent(cycle, args[0] == "1")
            else:
                raise ModelError(f"unknown event {kind}")
        except ModelError as error:
            raise ModelError(f"line {number}: {error}") from None
        except (IndexError, ValueError):
            raise ModelError(f"line {number}: malformed trace line: {line.strip()}") from None
    return model
