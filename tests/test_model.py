import os
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, ROOT)

from model.swf_model import PORTS, RESET_DELAY, SLOT_CYCLES, Plane, Slice, element_setting  # noqa: E402
from model.traffic import hot_spot_shares, make_cell, run  # noqa: E402

CASES = os.path.join(ROOT, "tests", "cases")
IDLE = [0] * PORTS
READY = [1] * PORTS


def reset_slice(planes=4, revision="A"):
    model = Slice(planes, revision)
    for _ in range(RESET_DELAY + 1):
        model.step(0, IDLE, IDLE, IDLE, READY)
    for _ in range(RESET_DELAY):
        model.step(1, IDLE, IDLE, IDLE, READY)
    assert model.t == 0 and not model.in_reset
    return model


class Bench:
    """Offers each port's cells back to back and collects the egress beats."""

    def __init__(self, model):
        self.model = model
        self.beats = {}
        self.positions = {}
        self.first_accepted = {}
        self.egress_first = {}
        self.egress = {port: [] for port in range(PORTS)}

    def add(self, port, cells):
        self.beats.setdefault(port, []).extend(beat for cell in cells for beat in cell)
        self.positions.setdefault(port, 0)

    def run(self, cycles, ready=READY, enable=None):
        for cycle in range(cycles):
            valid, first, data = list(IDLE), list(IDLE), list(IDLE)
            for port, beats in self.beats.items():
                if self.positions[port] < len(beats):
                    valid[port] = 1
                    first[port] = int(self.positions[port] % 8 == 0)
                    data[port] = beats[self.positions[port]]
            ingress_ready, egress_valid, egress_first, egress_data = self.model.step(
                1, valid, first, data, ready, enable)
            for port in self.beats:
                if valid[port] and ingress_ready[port]:
                    self.first_accepted.setdefault(port, self.model.cycle)
                    self.positions[port] += 1
            for port in range(PORTS):
                if egress_valid[port] and ready[port]:
                    if egress_first[port]:
                        self.egress_first.setdefault(port, self.model.cycle)
                    self.egress[port].append(egress_data[port])
        return self


# ELEMENT AND PLANE

@pytest.mark.parametrize("upper_active, upper_bit, lower_active, lower_bit, last, expected", [
    (1, 0, 0, 0, True, (False, False, False)),
    (1, 1, 0, 1, False, (True, False, False)),
    (1, 0, 1, 1, True, (False, False, False)),
    (1, 1, 1, 0, False, (True, False, False)),
    (1, 0, 1, 0, True, (False, False, True)),
    (1, 1, 1, 1, False, (True, False, True)),
    (0, 0, 1, 1, True, (False, False, False)),
    (0, 1, 1, 0, False, (True, False, False)),
    (0, 0, 0, 0, True, (True, False, False)),
    (0, 1, 0, 1, False, (False, False, False)),
])
def test_element_rule(upper_active, upper_bit, lower_active, lower_bit, last, expected):
    assert element_setting(upper_active, upper_bit, lower_active, lower_bit, last) == expected


# With the priority swapped the lower input decides, and the upper one loses a conflict.
@pytest.mark.parametrize("upper_active, upper_bit, lower_active, lower_bit, last, expected", [
    (1, 0, 0, 0, True, (False, False, False)),
    (1, 1, 0, 1, False, (True, False, False)),
    (1, 0, 1, 1, True, (False, False, False)),
    (1, 1, 1, 0, False, (True, False, False)),
    (1, 0, 1, 0, False, (True, True, False)),
    (1, 1, 1, 1, True, (False, True, False)),
    (0, 0, 1, 1, True, (False, False, False)),
    (0, 1, 1, 0, False, (True, False, False)),
    (0, 0, 0, 0, True, (True, False, False)),
    (0, 1, 0, 1, False, (False, False, False)),
])
def test_element_rule_lower_first(upper_active, upper_bit, lower_active, lower_bit, last, expected):
    assert element_setting(upper_active, upper_bit, lower_active, lower_bit, last, True) == expected


def test_every_route_reaches_its_destination():
    for source in range(PORTS):
        for destination in range(PORTS):
            plane = Plane()
            active = [int(port == source) for port in range(PORTS)]
            plane.attempt(active, [destination] * PORTS)
            assert plane.route_target[source] == destination
            assert plane.output_active[destination] == 1


def test_upper_input_wins():
    plane = Plane()
    active = [0] * PORTS
    active[14] = active[15] = 1
    plane.attempt(active, [3] * PORTS)
    assert plane.output_active[plane.route_target[14]] == 1
    assert plane.output_active[plane.route_target[15]] == 0
    assert sum(plane.output_active) == 1


def test_revision_b_alternates_the_winner():
    plane = Plane("B")
    active = [0] * PORTS
    active[14] = active[15] = 1
    winners = []
    for attempt in range(4):
        plane.attempt(active if attempt != 2 else [0] * PORTS, [3] * PORTS)
        winners.append([port for port in (14, 15) if plane.output_active[plane.route_target[port]]])
    assert winners == [[14], [15], [], [15]]
    plane.reset()
    plane.attempt(active, [3] * PORTS)
    assert plane.output_active[plane.route_target[14]] == 1


def test_revision_a_keeps_the_upper_input():
    plane = Plane("A")
    active = [0] * PORTS
    active[14] = active[15] = 1
    for attempt in range(3):
        plane.attempt(active, [3] * PORTS)
        assert plane.output_active[plane.route_target[14]] == 1
        assert plane.output_active[plane.route_target[15]] == 0


def test_inactive_elements_keep_their_setting():
    plane = Plane()
    plane.attempt([int(port == 1) for port in range(PORTS)], [0] * PORTS)
    assert plane.cross[0][0]
    plane.attempt([0] * PORTS, [0] * PORTS)
    assert plane.cross[0][0]
    assert plane.route_target[1] == 0


# RESET AND INGRESS

def test_reset_timing():
    model = Slice(4)
    for _ in range(6):
        model.step(0, IDLE, IDLE, IDLE, READY)
    ready_seen = []
    for cycle in range(8):
        ingress_ready = model.step(1, IDLE, IDLE, IDLE, READY)[0]
        ready_seen.append(ingress_ready[0])
    assert ready_seen == [0, 0, 0, 0, 1, 1, 1, 1]
    assert model.t == 4
    ready_seen = []
    for cycle in range(6):
        ingress_ready = model.step(0 if cycle == 0 else 1, IDLE, IDLE, IDLE, READY)[0]
        ready_seen.append(ingress_ready[0])
    assert ready_seen == [1, 1, 1, 1, 0, 1]


def test_one_cell_a_slot_at_the_ingress():
    completions, sources, sinks, model = run(4, 40, [1.0] + [0.0] * (PORTS - 1))
    slots = [cycle // SLOT_CYCLES for cycle in completions[0]]
    assert slots == list(range(len(slots)))
    assert len(slots) == 40
    assert sum(sink.cells for sink in sinks) >= 36


def test_word_write_stalls_ingress_in_read_cycle():
    model = reset_slice()
    cell = make_cell(2, 0, 7)
    ready_seen = []
    for beat in range(6):
        ingress_ready = model.step(1, [0, 0, 1] + [0] * 13, [0, 0, int(beat == 0)] + [0] * 13,
                                   [0, 0, cell[beat]] + [0] * 13, READY)[0]
        ready_seen.append(ingress_ready[2])
    assert ready_seen == [1, 1, 1, 1, 0, 1]


def offer_beats(model, port, beats, flags, destination, cycles=200):
    position = 0
    collected = []
    for cycle in range(cycles):
        valid, first, data = list(IDLE), list(IDLE), list(IDLE)
        if position < len(beats):
            valid[port], first[port], data[port] = 1, flags[position], beats[position]
        ingress_ready, egress_valid, egress_first, egress_data = model.step(1, valid, first, data, READY)
        if valid[port] and ingress_ready[port]:
            position += 1
        if egress_valid[destination]:
            collected.append(egress_data[destination])
    return collected


def test_inactive_and_cut_cells_are_dropped():
    inactive = make_cell(4, 0, 6, active=False)
    cut = make_cell(4, 1, 6)[:5]
    whole = make_cell(4, 2, 6)
    flags = [1, 0, 0, 0, 0, 0, 0, 0] + [1, 0, 0, 0, 0] + [1, 0, 0, 0, 0, 0, 0, 0]
    assert offer_beats(reset_slice(), 4, inactive + cut + whole, flags, 6) == whole


def test_beats_before_a_flagged_beat_are_dropped():
    stray = make_cell(1, 5, 2)[3:]
    cell = make_cell(1, 6, 2)
    flags = [0] * len(stray) + [1] + [0] * 7
    assert offer_beats(reset_slice(), 1, stray + cell, flags, 2) == cell


# LATENCY AND EGRESS

def test_lone_cell_latency():
    model = reset_slice()
    start = model.cycle
    cell = make_cell(3, 0, 9)
    bench = Bench(model)
    bench.add(3, [cell])
    bench.run(80)
    assert bench.first_accepted[3] == start + 1
    assert bench.egress_first[9] - bench.first_accepted[3] == 41
    assert bench.egress[9] == cell


@pytest.mark.parametrize("phase, latency", [(7, 34), (8, 51), (17, 42)])
def test_lone_cell_latency_by_phase(phase, latency):
    model = reset_slice()
    for _ in range(phase):
        model.step(1, IDLE, IDLE, IDLE, READY)
    bench = Bench(model)
    bench.add(3, [make_cell(3, 0, 9)])
    bench.run(100)
    assert bench.egress_first[9] - bench.first_accepted[3] == latency


@pytest.mark.parametrize("free, successes, fails", [
    (2, 2, [0, 1, 4, 4]),
    (4, 4, [0, 1, 2, 3]),
    (0, 0, [4, 4, 4, 4]),
])
def test_egress_full_gate_counts_same_slot_deliveries(free, successes, fails):
    model = reset_slice()
    bench = Bench(model)
    for port in range(4):
        bench.add(port, [make_cell(port, 0, 5)])
    bench.run(SLOT_CYCLES - 1)
    model.egress[5].deliver_free = free
    bench.run(9)
    assert model.t == 8
    assert sum(dispatcher.cursor for dispatcher in model.dispatchers) == successes
    assert model.fail_count[:4] == fails


def test_egress_holds_beats_under_backpressure():
    model = reset_slice()
    cells = [make_cell(0, sequence, 5) for sequence in range(3)]
    ready = list(READY)
    ready[5] = 0
    bench = Bench(model)
    bench.add(0, cells)
    bench.run(120, ready=ready)
    assert bench.egress[5] == []
    bench.run(60)
    assert bench.egress[5] == [beat for cell in cells for beat in cell]


def test_full_queues_fill_and_drain_in_order():
    stalled = list(READY)
    stalled[8] = 0
    model = reset_slice()
    cells = [make_cell(0, sequence, 8) for sequence in range(70)]
    bench = Bench(model)
    bench.add(0, cells)
    bench.run(2500, ready=stalled)
    assert model.egress[8].occupied == 32
    assert model.ingress[0].count == 32
    assert not model.ingress[0].ready(model.t, True)
    bench.run(3000)
    assert bench.egress[8] == [beat for cell in cells for beat in cell]


def test_disabled_port_refuses_and_discards():
    model = reset_slice()
    enable = list(READY)
    enable[6] = 0
    bench = Bench(model)
    bench.add(6, [make_cell(6, 0, 1)])
    bench.add(2, [make_cell(2, 0, 6)])
    bench.run(120, enable=enable)
    assert 6 not in bench.first_accepted
    assert bench.egress[6] == []
    assert model.egress[6].occupied == 0


def test_enabled_egress_restarts_at_a_cell():
    model = reset_slice()
    cells = [make_cell(0, sequence, 5) for sequence in range(4)]
    bench = Bench(model)
    bench.add(0, cells)
    while len(bench.egress[5]) < 3:
        bench.run(1)
    enable = list(READY)
    enable[5] = 0
    bench.run(4, enable=enable)
    bench.run(200)
    beats = bench.egress[5]
    assert beats[:3] == cells[0][:3]
    restarted = beats[3:]
    assert len(restarted) % 8 == 0 and len(restarted) >= 16
    assert restarted == [beat for cell in cells[-len(restarted) // 8:] for beat in cell]


# HOT SPOT

def test_hot_spot_shares():
    slots = 100
    drained = slots * SLOT_CYCLES // 8
    cells_a, busy_a = hot_spot_shares("A", slots=slots)
    cells_b, busy_b = hot_spot_shares("B", slots=slots)
    assert busy_a == busy_b == slots * SLOT_CYCLES
    assert sum(cells_a) == sum(cells_b) == drained
    assert cells_a[0] == cells_a[1] == slots
    assert cells_a[3:] == [0] * (PORTS - 3)
    assert cells_b[0] == cells_b[15] == slots
    assert cells_b[1:14] == [0] * 13


def test_uniform_traffic_end_to_end():
    completions, sources, sinks, model = run(4, 150, [0.9] * PORTS, ready_probability=0.8,
                                             reset_cycles={900, 901})
    assert sum(sink.cells for sink in sinks) > 1500


# TRACE REPLAY

# The good trace was written by
# python3 -m model.traffic --slots 24 --load 0.7 --ports 0,5,10,15 --ready 0.7 --reset-at 250 --seed 3
# and the corrupt copy differs from it in the last digit of port 0's egress beat in cycle 109.

def replay(name, *options, stdin=None):
    command = [sys.executable, os.path.join(ROOT, "tests", "compare_model.py"), *options]
    if name:
        command.append(os.path.join(CASES, name))
    return subprocess.run(command, input=stdin, capture_output=True, text=True)


def test_replay_passes_on_model_trace():
    result = replay("trace_four_ports.txt")
    assert result.returncode == 0
    assert result.stdout.strip().splitlines()[-1].endswith(" 0 failed")


def test_replay_fails_on_corrupt_trace():
    result = replay("trace_four_ports_corrupt.txt")
    assert result.returncode != 0
    assert "cycle 109 port 0: egress_data" in result.stdout
    assert result.stdout.strip().splitlines()[-1] == "436 passed, 1 failed"


def test_replay_fails_on_other_revision():
    result = replay("trace_four_ports.txt", "--revision", "B")
    assert result.returncode != 0
    assert result.stdout.strip().splitlines()[-1].endswith(" failed")


def test_replay_takes_the_revision_line():
    with open(os.path.join(CASES, "trace_four_ports.txt")) as stream:
        trace = stream.read()
    assert replay(None, "--revision", "B", stdin="revision A\n" + trace).returncode == 0
    assert replay(None, stdin="revision B\n" + trace).returncode != 0
