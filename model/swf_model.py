PORTS = 16
SLOT_CYCLES = 18
QUEUE_CELLS = 32
STAGES = 4
RESET_DELAY = 4

WORD_MASK = (1 << 32) - 1
BEAT_MASK = (1 << 64) - 1
ACTIVE_BIT = 1 << 31

DISPATCH_READ_CYCLES = frozenset(range(0, 16, 2))
EGRESS_WRITE_CYCLES = frozenset((0, 2, 4, 6, 8, 12, 14, 16))


# Stages 0 to 3 resolve destination bits 0, 1, 3 and 2, so that the last stage
# exchanges the west and east halves of the ports.
STAGE_BITS = (0, 1, 3, 2)


def stage_pairs(stage):
    span = 1 << STAGE_BITS[stage]
    return [(upper, upper + span) for upper in range(PORTS) if not upper & span]


STAGE_PAIRS = [stage_pairs(stage) for stage in range(STAGES)]


REVISIONS = ("A", "B")


def element_setting(upper_active, upper_bit, lower_active, lower_bit, last_cross, lower_first=False):
    """Return (cross, upper_loses, lower_loses) for one 2x2 element."""
    conflict = upper_active and lower_active and lower_bit == upper_bit
    if lower_first and lower_active:
        return lower_bit == 0, conflict, False
    if upper_active:
        return upper_bit == 1, False, conflict
    if lower_active:
        return lower_bit == 0, False, False
    return last_cross, False, False


# INGRESS

class IngressPort:

    def __init__(self):
        self.memory = [0] * (2 * QUEUE_CELLS)
        self.reset()

    def reset(self):
        self.in_progress = False
        self.beats = 0
        self.lanes = [0, 0, 0, 0]
        self.pending_word = None
        self.header = 0
        self.credit = True
        self.head = 0
        self.count = 0
        self.destinations = [0] * QUEUE_CELLS

    def ready(self, t, enabled):
        write_cycle = t not in DISPATCH_READ_CYCLES
        if self.pending_word is not None and not write_cycle:
            return False
        if self.in_progress:
            return self.beats != 7 or self.credit
        if not enabled:
            return False
        if self.count == QUEUE_CELLS:
            return False
        return not (self.count == QUEUE_CELLS - 1 and self.pending_word == 1)

    def clock(self, t, accepted, first, data):
        completed = False

        # pending word write
        if self.pending_word is not None and t not in DISPATCH_READ_CYCLES:
            tail = (self.head + self.count) % QUEUE_CELLS
            word = self.lanes[0] | self.lanes[1] << 64 | self.lanes[2] << 128 | self.lanes[3] << 192
            self.memory[2 * tail + self.pending_word] = word
            if self.pending_word == 1 and self.header & ACTIVE_BIT:
                self.destinations[tail] = self.header & 0xF
                self.count += 1
            self.pending_word = None

        # accepted beat
        if accepted:
            if first:
                self.in_progress = True
                self.beats = 1
                self.lanes[0] = data
                self.header = data & WORD_MASK
            elif self.in_progress:
                self.lanes[self.beats % 4] = data
                self.beats += 1
                if self.beats == 4:
                    self.pending_word = 0
                elif self.beats == 8:
                    self.pending_word = 1
                    self.in_progress = False
                    self.beats = 0
                    completed = True

        # admission credit
        if t == SLOT_CYCLES - 1:
            self.credit = True
        elif completed:
            self.credit = False


# DISPATCHER

class Dispatcher:

    def __init__(self, planes):
        self.planes = planes
        self.reset()

    def reset(self):
        planes = self.planes
        self.attempt_active = [0] * planes
        self.attempt_destination = [0] * planes
        self.candidates = 0
        self.cursor = 0
        self.memory_output = 0
        self.stream_valid = [0] * planes
        self.stream_word = [0] * planes
        self.stream_entry = [0] * planes
        self.stream_register = [0] * planes

    def stream_output(self, plane):
        if not self.stream_valid[plane]:
            return 0, 0
        shift = 32 * (self.stream_word[plane] & 7)
        return 1, (self.stream_register[plane] >> shift) & WORD_MASK

    def clock(self, t, ingress, result):
        """Advance one cycle with the result bit of this cycle; return 1 on a failed attempt."""
        failed = 0
        planes = self.planes

        # streams and word 1 reads
        for plane in range(planes):
            if self.stream_valid[plane]:
                word = self.stream_word[plane]
                if word == 6:
                    self.memory_output = ingress.memory[2 * self.stream_entry[plane] + 1]
                elif word == 7:
                    self.stream_register[plane] = self.memory_output
                if word == 15:
                    self.stream_valid[plane] = 0
                self.stream_word[plane] = word + 1

        # attempt and word 0 read
        if t < 2 * planes and t % 2 == 0:
            plane = t // 2
            if self.attempt_active[plane]:
                entry = (ingress.head + self.cursor) % QUEUE_CELLS
                self.memory_output = ingress.memory[2 * entry]

        # result and next attempt
        if t < 2 * planes and t % 2 == 1:
            plane = t // 2
            success = result if self.attempt_active[plane] else 0
            if success:
                self.stream_valid[plane] = 1
                self.stream_word[plane] = 0
                self.stream_entry[plane] = (ingress.head + self.cursor) % QUEUE_CELLS
                self.stream_register[plane] = self.memory_output
                self.cursor += 1
            elif self.attempt_active[plane]:
                failed = 1
            if plane + 1 < planes:
                entry = (ingress.head + self.cursor) % QUEUE_CELLS
                self.attempt_active[plane + 1] = int(self.cursor < self.candidates)
                self.attempt_destination[plane + 1] = ingress.destinations[entry]

        # dequeue
        if t == 15:
            ingress.head = (ingress.head + self.cursor) % QUEUE_CELLS
            ingress.count -= self.cursor

        # candidate snapshot
        if t == SLOT_CYCLES - 1:
            self.candidates = min(ingress.count, planes)
            self.cursor = 0
            self.attempt_active[0] = int(self.candidates > 0)
            self.attempt_destination[0] = ingress.destinations[ingress.head]
        return failed


# PLANES

class Plane:

    def __init__(self, revision="A"):
        assert revision in REVISIONS
        self.revision = revision
        self.reset()

    def reset(self):
        self.lower_first = False
        self.cross = [[False] * (PORTS // 2) for _ in range(STAGES)]
        self.output_active = [0] * PORTS
        self.route_target = list(range(PORTS))
        self.data_source = list(range(PORTS))

    def attempt(self, active, destination):
        link_active = list(active)
        link_destination = list(destination)
        link_source = list(range(PORTS))
        for stage in range(STAGES):
            settings = self.cross[stage]
            for element, (upper, lower) in enumerate(STAGE_PAIRS[stage]):
                cross, upper_loses, lower_loses = element_setting(
                    link_active[upper], (link_destination[upper] >> STAGE_BITS[stage]) & 1,
                    link_active[lower], (link_destination[lower] >> STAGE_BITS[stage]) & 1,
                    settings[element], self.lower_first)
                settings[element] = cross
                if upper_loses:
                    link_active[upper] = 0
                if lower_loses:
                    link_active[lower] = 0
                if cross:
                    link_active[upper], link_active[lower] = link_active[lower], link_active[upper]
                    link_destination[upper], link_destination[lower] = (
                        link_destination[lower], link_destination[upper])
                    link_source[upper], link_source[lower] = link_source[lower], link_source[upper]
        self.output_active = link_active
        for output, source in enumerate(link_source):
            self.route_target[source] = output

        # Revision B swaps the priority at the end of every setup cycle.
        if self.revision == "B":
            self.lower_first = not self.lower_first

    def gated_outputs(self, delivered, deliver_free):
        return [int(self.output_active[output] and delivered[output] != deliver_free[output])
                for output in range(PORTS)]

    def copy_route(self):
        for source, output in enumerate(self.route_target):
            self.data_source[output] = source


# EGRESS

class EgressPort:

    def __init__(self, planes):
        self.planes = planes
        self.memory = [0] * (2 * QUEUE_CELLS)
        self.reset()

    def reset(self):
        planes = self.planes
        self.head = 0
        self.occupied = 0
        self.committed = [False] * QUEUE_CELLS
        self.arriving = [False] * planes
        self.arrival_entry = [0] * planes
        self.assembly = [0] * planes
        self.deliver_free = planes
        self.held = []
        self.beat = 0
        self.in_flight = None
        self.read_word = 0
        self.resume_wait = False

    def outputs(self, enabled):
        """Return (present, valid, first, data) from registers."""
        if not self.held:
            return False, 0, 0, 0
        word, is_word_zero = self.held[0]
        head_first = is_word_zero and self.beat == 0
        if not enabled or (self.resume_wait and not head_first):
            return True, 0, 0, 0
        return True, 1, int(head_first), (word >> (64 * self.beat)) & BEAT_MASK

    def clock(self, t, arrival_valid, arrival_data, consume, enabled):
        occupied_now = self.occupied

        # drain read
        in_flight = None
        if t not in EGRESS_WRITE_CYCLES:
            words = len(self.held) + (self.in_flight is not None)
            if words < 2 and self.committed[self.head]:
                address = 2 * self.head + self.read_word
                in_flight = (self.memory[address], self.read_word == 0)
                if self.read_word == 1:
                    self.committed[self.head] = False
                    self.head = (self.head + 1) % QUEUE_CELLS
                    self.occupied -= 1
                    self.read_word = 0
                else:
                    self.read_word = 1

        # egress SRAM writes
        for plane in range(self.planes):
            if not self.arriving[plane]:
                continue
            age = (t - 2 * plane - 4) % SLOT_CYCLES
            if age == 8:
                assert t in EGRESS_WRITE_CYCLES
                self.memory[2 * self.arrival_entry[plane]] = self.assembly[plane]
            elif age == 16:
                assert t in EGRESS_WRITE_CYCLES
                self.memory[2 * self.arrival_entry[plane] + 1] = self.assembly[plane]
                self.committed[self.arrival_entry[plane]] = True
                self.arriving[plane] = False

        # arriving words
        for plane in range(self.planes):
            if not arrival_valid[plane]:
                continue
            word = (t - 2 * plane - 4) % SLOT_CYCLES
            if word == 0:
                assert not self.arriving[plane]
                assert self.occupied < QUEUE_CELLS
                self.arrival_entry[plane] = (self.head + self.occupied) % QUEUE_CELLS
                self.occupied += 1
                self.arriving[plane] = True
            assert self.arriving[plane] and word < 16
            shift = 32 * (word & 7)
            kept = self.assembly[plane] & ~(WORD_MASK << shift)
            self.assembly[plane] = kept | (arrival_data[plane] << shift)

        # free count
        if t == 11:
            self.deliver_free = min(self.planes, QUEUE_CELLS - occupied_now)

        # presentation and resume
        head_first = bool(self.held) and self.held[0][1] and self.beat == 0
        self.resume_wait = not enabled or (self.resume_wait and not head_first)
        if consume:
            if self.beat == 3:
                self.held.pop(0)
                self.beat = 0
            else:
                self.beat += 1
        if self.in_flight is not None:
            self.held.append(self.in_flight)
        self.in_flight = in_flight


# SLICE

class Slice:

    def __init__(self, planes=4, revision="A"):
        assert 1 <= planes <= 4
        self.planes = planes
        self.revision = revision
        self.ingress = [IngressPort() for _ in range(PORTS)]
        self.dispatchers = [Dispatcher(planes) for _ in range(PORTS)]
        self.plane_units = [Plane(revision) for _ in range(planes)]
        self.egress = [EgressPort(planes) for _ in range(PORTS)]
        self.reset_history = [0] * RESET_DELAY
        self.all_enabled = [1] * PORTS
        self.cycle = 0
        self.reset()

    def reset(self):
        self.t = 0
        self.fail_count = [0] * PORTS
        self.delivered = [0] * PORTS
        for unit in self.ingress + self.dispatchers + self.plane_units + self.egress:
            unit.reset()
        self.top_in_valid = [[0] * PORTS for _ in range(self.planes)]
        self.top_in_data = [[0] * PORTS for _ in range(self.planes)]
        self.top_out_valid = [[0] * PORTS for _ in range(self.planes)]
        self.top_out_data = [[0] * PORTS for _ in range(self.planes)]

    @property
    def in_reset(self):
        return self.reset_history[0] == 0

    def step(self, rst_n, ingress_valid, ingress_first, ingress_data, egress_ready, port_enable=None):
        """Run one clk cycle; return (ingress_ready, egress_valid, egress_first, egress_data) of it."""
        enable = port_enable or self.all_enabled
        in_reset = self.in_reset
        self.reset_history = self.reset_history[1:] + [1 if rst_n else 0]
        self.cycle += 1
        if in_reset:
            self.reset()
            zeros = [0] * PORTS
            return zeros, zeros, list(zeros), list(zeros)

        t = self.t
        planes = self.planes
        ingress_ready = [int(port.ready(t, enable[index])) for index, port in enumerate(self.ingress)]
        egress_view = [port.outputs(enable[index]) for index, port in enumerate(self.egress)]
        egress_valid = [view[1] for view in egress_view]
        egress_first = [view[2] for view in egress_view]
        egress_data = [view[3] for view in egress_view]

        # dispatch signals
        dispatch_valid = []
        dispatch_data = []
        for plane in range(planes):
            outputs = [dispatcher.stream_output(plane) for dispatcher in self.dispatchers]
            dispatch_valid.append([output[0] for output in outputs])
            dispatch_data.append([output[1] for output in outputs])

        # plane data path
        deliver_valid = self.top_out_valid
        deliver_data = self.top_out_data
        next_out_valid = []
        next_out_data = []
        for plane in range(planes):
            source = self.plane_units[plane].data_source
            in_valid = self.top_in_valid[plane]
            in_data = self.top_in_data[plane]
            next_out_valid.append([in_valid[source[output]] for output in range(PORTS)])
            next_out_data.append([in_data[source[output]] for output in range(PORTS)])

        # attempt and result
        plane_results = [0] * PORTS
        if t < 2 * planes:
            plane_unit = self.plane_units[t // 2]
            if t % 2 == 0:
                plane_unit.attempt(
                    [dispatcher.attempt_active[t // 2] for dispatcher in self.dispatchers],
                    [dispatcher.attempt_destination[t // 2] for dispatcher in self.dispatchers])
            else:
                gated = plane_unit.gated_outputs(self.delivered, [port.deliver_free for port in self.egress])
                plane_results = [gated[plane_unit.route_target[source]] for source in range(PORTS)]
                self.delivered = [count + bit for count, bit in zip(self.delivered, gated)]
                plane_unit.copy_route()
        if t == SLOT_CYCLES - 1:
            self.delivered = [0] * PORTS

        # top register stage
        self.top_in_valid = dispatch_valid
        self.top_in_data = dispatch_data
        self.top_out_valid = next_out_valid
        self.top_out_data = next_out_data

        # port units
        for port in range(PORTS):
            failed = self.dispatchers[port].clock(t, self.ingress[port], plane_results[port])
            self.fail_count[port] = (self.fail_count[port] + failed) & 0xFFFF
            accepted = ingress_valid[port] and ingress_ready[port]
            self.ingress[port].clock(t, accepted, ingress_first[port], ingress_data[port])
            view = egress_view[port]
            consume = view[0] and (egress_ready[port] or not view[1])
            self.egress[port].clock(
                t,
                [deliver_valid[plane][port] for plane in range(planes)],
                [deliver_data[plane][port] for plane in range(planes)],
                consume, enable[port])

        self.t = (t + 1) % SLOT_CYCLES
        return ingress_ready, egress_valid, egress_first, egress_data
