import argparse
import random
import sys

from model.swf_model import ACTIVE_BIT, BEAT_MASK, PORTS, RESET_DELAY, REVISIONS, SLOT_CYCLES, Slice

RESET_CYCLES = 5


def make_cell(source, sequence, destination, active=True):
    """Return the eight beats of a cell whose label carries its source and sequence number."""
    label = (source << 22) | (sequence & 0x3FFFFF)
    header = (ACTIVE_BIT if active else 0) | (label << 4) | destination
    generator = random.Random(source << 32 | sequence)
    beats = [generator.getrandbits(64) for _ in range(8)]
    beats[0] = (beats[0] & ~0xFFFFFFFF) | header
    return beats


def cell_label(beats):
    label = (beats[0] >> 4) & ((1 << 27) - 1)
    return label >> 22, label & 0x3FFFFF


class Source:
    """A segmenter that offers the beats of its waiting cells back to back."""

    def __init__(self, port, load, destinations, seed):
        self.port = port
        self.load = load
        self.destinations = destinations
        self.generator = random.Random(seed)
        self.waiting = []
        self.beat = 0
        self.sequence = 0
        self.arrival_slots = []

    def arrive(self, slot=None):
        if self.load >= 1.0 or self.generator.random() < self.load:
            destination = self.generator.choice(self.destinations)
            self.waiting.append(make_cell(self.port, self.sequence, destination))
            self.sequence += 1
            self.arrival_slots.append(slot)

    def offer(self):
        if self.load >= 1.0 and len(self.waiting) < 2:
            self.arrive()
        if not self.waiting:
            return 0, 0, 0
        return 1, int(self.beat == 0), self.waiting[0][self.beat]

    def accepted(self):
        self.beat += 1
        if self.beat == 8:
            self.waiting.pop(0)
            self.beat = 0


class Sink:
    """Collects egress beats and checks each cell's payload and per-source order."""

    def __init__(self, port):
        self.port = port
        self.beats = None
        self.last_sequence = {}
        self.cells = 0

    def take(self, first, data):
        if first:
            self.beats = []
        if self.beats is None:
            raise AssertionError(f"egress {self.port}: beat without a first beat")
        self.beats.append(data)
        if len(self.beats) < 8:
            return
        source, sequence = cell_label(self.beats)
        expected = make_cell(source, sequence, self.port)
        if self.beats != expected:
            raise AssertionError(f"egress {self.port}: cell {source}.{sequence} corrupted")
        if sequence <= self.last_sequence.get(source, -1):
            raise AssertionError(f"egress {self.port}: cell {source}.{sequence} out of order")
        self.last_sequence[source] = sequence
        self.cells += 1
        self.beats = None

    def reset(self):
        self.beats = None


def format_trace_block(cycle, rst_n, ingress_valid, ingress_first, ingress_ready,
                       egress_valid, egress_ready, egress_first, ingress_data, egress_data):
    def mask(bits):
        return format(sum(bit << port for port, bit in enumerate(bits)), "04x")

    lines = [f"T {cycle} {rst_n} {mask(ingress_valid)} {mask(ingress_first)} {mask(ingress_ready)} "
             f"{mask(egress_valid)} {mask(egress_ready)} {mask(egress_first)}"]
    lines += [f"I {port} {ingress_data[port] & BEAT_MASK:016x}" for port in range(PORTS) if ingress_valid[port]]
    lines += [f"E {port} {egress_data[port] & BEAT_MASK:016x}" for port in range(PORTS) if egress_valid[port]]
    return lines


def run(planes, slots, loads, destinations=None, seed=1, ready_probability=1.0,
        reset_cycles=(), trace=None, revision="A"):
    """Reset the slice, then offer cells for a number of slots.

    Cells arrive once a slot with each port's probability, and a load of 1 keeps
    ingress_valid high. Return the cycle of every accepted eighth beat for each port,
    counted from the first cycle out of the initial reset, with the sources, the sinks
    and the model."""
    model = Slice(planes, revision)
    destinations = destinations or [list(range(PORTS))] * PORTS
    sources = [Source(port, loads[port], destinations[port], seed * 1000 + port) for port in range(PORTS)]
    sinks = [Sink(port) for port in range(PORTS)]
    ready_generator = random.Random(seed * 1000 + 999)
    completions = [[] for _ in range(PORTS)]
    start = RESET_CYCLES + RESET_DELAY

    for cycle in range(start + slots * SLOT_CYCLES):
        traffic_cycle = cycle - start
        rst_n = int(cycle >= RESET_CYCLES and traffic_cycle not in reset_cycles)
        if traffic_cycle >= 0 and traffic_cycle % SLOT_CYCLES == 0:
            for source in sources:
                if source.load < 1.0:
                    source.arrive(traffic_cycle // SLOT_CYCLES)
        offers = [source.offer() for source in sources] if traffic_cycle >= 0 else [(0, 0, 0)] * PORTS
        valid = [offer[0] for offer in offers]
        first = [offer[1] for offer in offers]
        data = [offer[2] for offer in offers]
        if ready_probability >= 1.0:
            egress_ready = [1] * PORTS
        else:
            egress_ready = [int(ready_generator.random() < ready_probability) for _ in range(PORTS)]

        if traffic_cycle == 0:
            assert model.t == 0 and not model.in_reset
        if model.in_reset:
            for sink in sinks:
                sink.reset()
        ready, egress_valid, egress_first, egress_data = model.step(rst_n, valid, first, data, egress_ready)

        if trace is not None:
            trace.extend(format_trace_block(cycle, rst_n, valid, first, ready, egress_valid,
                                            egress_ready, egress_first, data, egress_data))
        for port in range(PORTS):
            if valid[port] and ready[port]:
                if sources[port].beat == 7:
                    completions[port].append(traffic_cycle)
                sources[port].accepted()
            if egress_valid[port] and egress_ready[port]:
                sinks[port].take(egress_first[port], egress_data[port])
    return completions, sources, sinks, model


def hot_spot_shares(revision, hot_port=5, start_slot=2, first_slot=64, slots=500, planes=4):
    """Offer one cell a slot at every ingress port to one egress port, which drains at its full rate.

    Beat 0 of the first cells is offered at t = 0 of start_slot after the core reset. Return the
    cells of each ingress port taken at the egress port in the given slots, with the cycles in
    which that port presented a beat."""
    model = Slice(planes, revision)
    idle = [0] * PORTS
    ready = [1] * PORTS
    for _ in range(RESET_DELAY + 1):
        model.step(0, idle, idle, idle, ready)
    for _ in range(RESET_DELAY):
        model.step(1, idle, idle, idle, ready)
    assert model.t == 0 and not model.in_reset

    sources = [Source(port, 1.0, [hot_port], port) for port in range(PORTS)]
    sink = Sink(hot_port)
    cells = [0] * PORTS
    busy = 0
    window = range(first_slot * SLOT_CYCLES, (first_slot + slots) * SLOT_CYCLES)
    for cycle in range(window.stop):
        offering = cycle >= start_slot * SLOT_CYCLES
        offers = [source.offer() for source in sources] if offering else [(0, 0, 0)] * PORTS
        valid = [offer[0] for offer in offers]
        first = [offer[1] for offer in offers]
        data = [offer[2] for offer in offers]
        ingress_ready, egress_valid, egress_first, egress_data = model.step(1, valid, first, data, ready)
        for port in range(PORTS):
            if valid[port] and ingress_ready[port]:
                sources[port].accepted()
        if egress_valid[hot_port]:
            sink.take(egress_first[hot_port], egress_data[hot_port])
            if cycle in window:
                busy += 1
                if egress_first[hot_port]:
                    cells[cell_label([egress_data[hot_port]])[0]] += 1
    return cells, busy


def main():
    parser = argparse.ArgumentParser(description="Write a port trace of the reference model.")
    parser.add_argument("--planes", type=int, default=4)
    parser.add_argument("--revision", choices=REVISIONS, default="A")
    parser.add_argument("--slots", type=int, default=16)
    parser.add_argument("--load", type=float, default=0.5)
    parser.add_argument("--ports", default="all", help="comma-separated sending ports, or all")
    parser.add_argument("--ready", type=float, default=1.0, help="probability of egress_ready")
    parser.add_argument("--reset-at", type=int, action="append", default=[],
                        help="cycle after the first reset at which rst_n is low for three cycles")
    parser.add_argument("--seed", type=int, default=1)
    options = parser.parse_args()

    senders = range(PORTS) if options.ports == "all" else [int(port) for port in options.ports.split(",")]
    loads = [options.load if port in senders else 0.0 for port in range(PORTS)]
    reset_cycles = {start + offset for start in options.reset_at for offset in range(3)}
    lines = []
    run(options.planes, options.slots, loads, seed=options.seed, ready_probability=options.ready,
        reset_cycles=reset_cycles, trace=lines, revision=options.revision)
    sys.stdout.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
