import argparse
import collections
import gzip
import itertools
import math
import random
import re
import sys

WIDTH = 16384
MASK = (1 << WIDTH) - 1
STAGE_BITS = [0, 1, 3, 2]
PLANES = 4
GATE_FLAVOR = "_ASAP7_75t_SL"
LEAVES = 4
LEAF_BUFFER = "BUFx4f"
PASSES = 10


def fail(item, message):
    sys.exit(f"FAIL revision_b/{item}: {message}")


# LIBERTY FUNCTIONS
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        depth = 0
        cell = pin = None
        cell_depth = pin_depth = 0
        with opener(path, "rt") as handle:
            for line in handle:
                text = line.strip()
                match = re.match(r'cell\s*\(\s*"?(\w+)"?\s*\)', text)
                if match and depth == 1:
                    cell = {"outputs": {}, "inputs": [], "sequential": False}
                    cells[match.group(1)] = cell
                    cell_depth = depth + 1
                elif cell is not None:
                    match = re.match(r'pin\s*\(\s*"?(\w+)"?\s*\)', text)
                    if match and depth == cell_depth:
                        pin = {"name": match.group(1), "direction": None, "function": None}
                        pin_depth = depth + 1
                    elif re.match(r"(ff|latch|statetable)\s*\(", text) and depth == cell_depth:
                        cell["sequential"] = True
                    elif pin is not None and depth == pin_depth:
                        match = re.match(r"direction\s*:\s*(\w+)", text)
                        if match:
                            pin["direction"] = match.group(1)
                        match = re.match(r'function\s*:\s*"([^"]*)"', text)
                        if match:
                            pin["function"] = match.group(1)
                depth += line.count("{") - line.count("}")
                if pin is not None and depth < pin_depth:
                    if pin["direction"] == "output":
                        cell["outputs"][pin["name"]] = pin["function"]
                    elif pin["direction"] == "input":
                        cell["inputs"].append(pin["name"])
                    pin = None
                if cell is not None and depth < cell_depth:
                    cell = None
    return cells


def compile_function(text):
    expression = text.replace("!", " ~").replace("*", "&").replace("+", "|").strip()
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
    return compile(expression, text, "eval")


# DATABASE DUMP
class Design:
    def __init__(self, path, cells):
        self.cells = cells
        self.masters = {}
        self.places = {}
        self.pins = collections.defaultdict(dict)
        self.ports = {}
        with open(path) as handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "inst":
                    self.masters[fields[1]] = fields[2]
                    self.places[fields[1]] = (float(fields[3]), float(fields[4]))
                elif fields[0] == "pin":
                    self.pins[fields[1]][fields[2]] = fields[3]
                elif fields[0] == "port":
                    self.ports[fields[1]] = (fields[2], fields[3])
        unknown = sorted({master for name, master in self.masters.items() if self.pins.get(name) and master not in cells})
        if unknown:
            fail("liberty", f"no Liberty function for {', '.join(unknown[:5])}")
        self.index()

    def logic(self, name):
        return name in self.pins and self.masters[name] in self.cells

    def index(self):
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, pins in self.pins.items():
            if not self.logic(name):
                continue
            cell = self.cells[self.masters[name]]
            for pin, net in pins.items():
                if pin in cell["outputs"]:
                    self.driver[net] = (name, pin)
                elif pin in cell["inputs"]:
                    self.loads[net].append((name, pin))
        self.port_net = {port: net for port, (direction, net) in self.ports.items()}
        self.input_nets = {net: port for port, (direction, net) in self.ports.items() if direction == "INPUT"}

    def sequential(self, name):
        return self.cells[self.masters[name]]["sequential"]

    def order(self):
        """Combinational instances in topological order; a loop is an error."""
        state = {}
        result = []
        for start in self.pins:
            if not self.logic(start) or self.sequential(start) or start in state:
                continue
            stack = [(start, False)]
            while stack:
                name, done = stack.pop()
                if done:
                    state[name] = 2
                    result.append(name)
                    continue
                if state.get(name) == 2:
                    continue
                if state.get(name) == 1:
                    fail("loops", f"combinational loop through {name}")
                state[name] = 1
                stack.append((name, True))
                cell = self.cells[self.masters[name]]
                for pin in cell["inputs"]:
                    source = self.driver.get(self.pins[name].get(pin))
                    if source and not self.sequential(source[0]):
                        if state.get(source[0]) == 1:
                            fail("loops", f"combinational loop through {source[0]}")
                        if state.get(source[0]) is None:
                            stack.append((source[0], False))
        return result

    def simulate(self, seed, fixed=None):
        # Each port and register output draws from a generator of its own, so
        # that added cells leave the values of the others as they were.
        fixed = fixed or {}
        value = {}
        for port, (direction, net) in self.ports.items():
            if direction == "INPUT":
                value[net] = fixed.get(port, random.Random(f"{seed} {port}").getrandbits(WIDTH))
        for name in self.pins:
            if self.logic(name) and self.sequential(name):
                for pin in self.cells[self.masters[name]]["outputs"]:
                    if pin in self.pins[name]:
                        value[self.pins[name][pin]] = fixed.get((name, pin), random.Random(f"{seed} {name} {pin}").getrandbits(WIDTH))
        compiled = {}
        for name in self.order():
            cell = self.cells[self.masters[name]]
            pins = self.pins[name]
            inputs = {}
            for pin in cell["inputs"]:
                net = pins.get(pin)
                if net is None or net not in value:
                    fail("netlist", f"{name}/{pin} is undriven")
                inputs[pin] = value[net]
            for pin, function in cell["outputs"].items():
                if pin in pins:
                    if function not in compiled:
                        compiled[function] = compile_function(function)
                    value[pins[pin]] = eval(compiled[function], {"v": inputs}) & MASK
        return value

    def fanout(self, nets):
        seen = set(nets)
        front = list(nets)
        while front:
            net = front.pop()
            for name, pin in self.loads.get(net, []):
                if self.sequential(name):
                    continue
                for output in self.cells[self.masters[name]]["outputs"]:
                    found = self.pins[name].get(output)
                    if found and found not in seen:
                        seen.add(found)
                        front.append(found)
        return seen


def plain(name):
    """A register's name as the RTL gives it, whether the netlist kept the
    elements' hierarchy or not."""
    return name.replace("\\", "").replace("/", ".")


def registers(design):
    """{RTL register name: instance} from instance names such as name$_SDFFE_PP0P_."""
    found = {}
    for name in design.pins:
        if design.logic(name) and design.sequential(name):
            found[re.sub(r"\$_\w+$", "", plain(name))] = name
    return found


# REFERENCE MODEL
# The plane's forward logic as the RTL gives it, checked against every route
# and arrival register of revision A before it is trusted for revision B.
def element_links(stage, element):
    bit = STAGE_BITS[stage]
    upper = ((element >> bit) << (bit + 1)) | (element & ((1 << bit) - 1))
    return bit, upper, upper + (1 << bit)


def plane_model(get, plane, priority=None):
    active = [get(f"dispatch_active[{16 * plane + link}]") for link in range(16)]
    dest = [[get(f"dispatch_dest[{64 * plane + 4 * link + k}]") for k in range(4)] for link in range(16)]
    reset = get(("reg", "local_rst_n"))
    setup = get(f"plane_setup[{plane}]")
    nexts = {}
    signals = {}
    support = [[] for link in range(16)]
    for stage in range(4):
        next_support = [list(item) for item in support]
        next_active = list(active)
        next_dest = [list(bits) for bits in dest]
        for element in range(8):
            bit, upper, lower = element_links(stage, element)
            upper_active, lower_active = active[upper], active[lower]
            upper_dest, lower_dest = dest[upper], dest[lower]
            decides = upper_active
            if priority is not None:
                decides = (priority & ~lower_active | ~priority & upper_active) & MASK
            cross = (decides & upper_dest[bit] | ~decides & ~lower_dest[bit]) & MASK
            signals[(stage, element)] = {"ua": upper_active, "la": lower_active,
                                         "ud": upper_dest[bit], "ld": lower_dest[bit],
                                         "ud_all": list(upper_dest), "ld_all": list(lower_dest),
                                         "upper_support": support[upper]}
            next_support[upper] = next_support[lower] = [upper_active, lower_active, upper_dest[bit], lower_dest[bit]]
            prefix = f"g_plane[{plane}].u_plane.g_stage[{stage}].g_element[{element}].u_element"
            held = ~get(("reg", f"{prefix}.route_cross")) & MASK
            enable = setup & (upper_active | lower_active)
            nexts[f"{prefix}.route_cross"] = ~reset & (enable & cross | ~enable & held) & MASK
            next_active[upper] = (upper_active & ~upper_dest[bit] | lower_active & ~lower_dest[bit]) & MASK
            next_active[lower] = (upper_active & upper_dest[bit] | lower_active & lower_dest[bit]) & MASK
            for k in range(4):
                next_dest[upper][k] = (cross & lower_dest[k] | ~cross & upper_dest[k]) & MASK
                next_dest[lower][k] = (cross & upper_dest[k] | ~cross & lower_dest[k]) & MASK
            signals[(stage, element)]["active_out"] = [next_active[upper], next_active[lower]]
            signals[(stage, element)]["dest_out"] = next_dest[upper] + next_dest[lower]
        active, dest, support = next_active, next_dest, next_support
    for link in range(16):
        nexts[f"g_plane[{plane}].u_plane.arrival_registered[{link}]"] = ~reset & setup & active[link] & MASK
    return nexts, signals


# PLAN
class Plan:
    def __init__(self, design):
        self.design = design
        self.lines = []
        self.cells = []
        self.names = set(design.masters)

    def net(self, name):
        self.lines.append(f"net {name}")
        return name

    def cell(self, name, master, place, pins):
        if name in self.names:
            fail("names", f"{name} exists already")
        self.names.add(name)
        self.cells.append(name)
        self.lines.append(f"cell {name} {master} {place[0]:.3f} {place[1]:.3f}")
        design = self.design
        design.masters[name] = master
        design.places[name] = place
        for pin, net in pins.items():
            if net is not None:
                self.lines.append(f"connect {name} {pin} {net}")
            design.pins[name][pin] = net

    def move(self, name, pin, net):
        self.lines.append(f"connect {name} {pin} {net}")
        self.design.pins[name][pin] = net


def centroid(points):
    points = list(points)
    return (sum(x for x, y in points) / len(points), sum(y for x, y in points) / len(points))


def distance(a, b):
    return math.hypot(a[0] - b[0], a[1] - b[1])


def tree(plan, net, loads, prefix):
    """Leaf buffers at the centres of groups of loads, all driven from the
    root. The groups start as equal cuts along the band."""
    design = plan.design
    groups = min(LEAVES, len(loads))
    ordered = sorted(loads, key=lambda load: (design.places[load[0]], load))
    size = math.ceil(len(ordered) / groups)
    members = [ordered[k:k + size] for k in range(0, len(ordered), size)]
    for step in range(10):
        centres = [centroid(design.places[load[0]] for load in group) for group in members if group]
        members = [[] for centre in centres]
        for load in ordered:
            members[min(range(len(centres)), key=lambda k: distance(centres[k], design.places[load[0]]))].append(load)
    count = 0
    for group in (member for member in members if member):
        leaf = plan.net(f"{prefix}_leaf{count}")
        plan.cell(f"{prefix}_leaf{count}_buffer", LEAF_BUFFER + GATE_FLAVOR,
                  centroid(design.places[load[0]] for load in group), {"A": net, "Y": leaf})
        count += 1
        for load, pin in group:
            plan.move(load, pin, leaf)
    return count


def stronger(cells, master):
    """The same function in SLVT at the strongest drive that synthesis may
    use, for a copy that stands on the decision path."""
    match = re.match(r"([A-Z0-9]+?)(x\w+?)_ASAP7_75t_\w+$", master)
    if not match:
        return master
    for strength in ("x2", "x1"):
        candidate = match.group(1) + strength + GATE_FLAVOR
        if candidate in cells and sorted(cells[candidate]["inputs"]) == sorted(cells[master]["inputs"]) \
                and cells[candidate]["outputs"] == cells[master]["outputs"]:
            return candidate
    return master


def gate_element(design, plan, value, by_value, signal, route, name, counts):
    """Plan one element's change. Returns the new pins that take the
    priority, or the reason why the element cannot be changed."""
    cells = design.cells
    activity, destination = 1, 2
    own = plain(route).rsplit(".", 1)[0] + "."
    upper = {}
    for net in by_value.get(signal["ua"], []):
        upper[net] = 0
    for net in by_value.get(~signal["ua"] & MASK, []):
        upper[net] = 1
    upper = {net: polarity for net, polarity in upper.items() if net not in design.input_nets and net in design.driver}
    if not upper:
        return "no net carries the upper activity"
    ends = {}
    for signature in signal["active_out"]:
        ends[signature] = ends[~signature & MASK] = activity
    for signature in signal["dest_out"]:
        ends.setdefault(signature, destination)
        ends.setdefault(~signature & MASK, destination)
    outputs = {net for direction, net in design.ports.values() if direction == "OUTPUT"}

    # SIDES OF THE CONE
    kind = {}
    gates = {}

    def classify(net, depth):
        if net in kind:
            return kind[net]
        if net not in upper and value.get(net) in ends:
            kind[net] = ends[value[net]]
            return kind[net]
        if depth > 16:
            raise RuntimeError(f"the upper activity's cone does not end within 16 cells at {net}")
        found = activity if net in outputs else 0
        for inst, pin in design.loads.get(net, []):
            cell = cells[design.masters[inst]]
            if cell["sequential"]:
                found |= destination if inst == route and pin == "D" else activity
                continue
            if len(cell["inputs"]) > 1 and re.search(r"\.g_element\[\d+\]\.u_element\.", plain(inst)) \
                    and not plain(inst).startswith(own):
                # Repair has merged a gate of the next element with the
                # setting, which that element takes as revision B gives it.
                # Buffers take any element's name and are followed.
                found |= destination
                continue
            for output in cell["outputs"]:
                result = design.pins[inst].get(output)
                if result:
                    if result not in upper:
                        gates[inst] = result
                    found |= classify(result, depth + 1)
        kind[net] = found
        return found

    try:
        for net in upper:
            classify(net, 0)
    except RuntimeError as error:
        return str(error)
    if not any(kind[net] & destination for net in upper):
        return "no path from the upper activity to the decision"

    # GATED ACTIVITY
    # In each polarity that the decision side reads, beside the cells that
    # read it.
    needed = {polarity for net, polarity in upper.items() if kind[net] & destination}
    readers = [design.places[inst] for net in upper if kind[net] & destination for inst, pin in design.loads.get(net, [])
               if inst == route or gates.get(inst) and kind[gates[inst]] & destination]
    spot = centroid(readers) if readers else design.places[design.driver[next(iter(upper))][0]]

    # A net is tapped where it passes nearest, and a weak driver, such as a
    # hold buffer, is passed over where a strong one carries the same value.
    def weak(net):
        master = design.masters[design.driver[net][0]]
        return master.startswith("HB") or bool(re.search(r"xp\d", master))

    def near(nets):
        def reach(net):
            pins = [design.driver[net][0]] + [inst for inst, pin in design.loads.get(net, [])]
            return min(distance(design.places[inst], spot) for inst in pins)
        return min(nets, key=lambda net: (weak(net), reach(net), net))

    lower = [net for net in by_value.get(signal["la"], []) if net not in design.input_nets and net in design.driver]
    if not lower:
        return "no net carries the lower activity"
    lower_net = near(lower)
    inverted = [net for net, polarity in upper.items() if polarity == 1]
    if inverted:
        upper_inverted = near(inverted)
    else:
        upper_inverted = plan.net(f"{name}_upper_active_n")
        plan.cell(f"{name}_upper_inverter", "INVx2" + GATE_FLAVOR, spot, {"A": near(upper), "Y": upper_inverted})
        counts["inverters"] += 1
    new_pins = []
    gated = {}
    for polarity in sorted(needed):
        suffix = "_n" if polarity else ""
        gated[polarity] = plan.net(f"{name}_upper_decides{suffix}")
        plan.cell(f"{name}_priority{suffix}", ("AO21x2" if polarity else "AOI21x1") + GATE_FLAVOR, spot,
                  {"A1": None, "A2": lower_net, "B": upper_inverted, "Y": gated[polarity]})
        new_pins.append((f"{name}_priority{suffix}", "A1"))
        counts["gates"] += 1
    primed = {net: gated[polarity] for net, polarity in upper.items() if kind[net] & destination}

    # DECISION SIDE
    # Its cells read the gated nets, and a cell that serves both sides gets a
    # copy for the decision side.
    for index, (inst, result) in enumerate(sorted(gates.items())):
        if kind[result] == destination:
            primed[result] = result
        elif kind[result] == activity | destination:
            primed[result] = plan.net(f"{name}_decision{index}")
    for index, (inst, result) in enumerate(sorted(gates.items())):
        cell = cells[design.masters[inst]]
        if kind[result] == destination:
            for pin, net in list(design.pins[inst].items()):
                if pin in cell["inputs"] and primed.get(net, net) != net:
                    plan.move(inst, pin, primed[net])
        elif kind[result] == activity | destination:
            pins = {pin: primed.get(net, net) for pin, net in design.pins[inst].items() if pin in cell["inputs"]}
            for pin in cell["outputs"]:
                if design.pins[inst].get(pin) == result:
                    pins[pin] = primed[result]
            plan.cell(f"{name}_copy{index}", stronger(cells, design.masters[inst]), design.places[inst], pins)
            counts["copies"] += 1
    for net, target in primed.items():
        if target != net:
            for inst, pin in list(design.loads.get(net, [])):
                if inst == route and pin == "D":
                    plan.move(inst, pin, target)
    return new_pins


def gate_element_at_source(design, plan, value, by_value, signal, name, counts, original):
    """Plan one element's change at its upper activity itself, for an element
    whose netlist mixes the decision with other logic in a way that the
    split above gets wrong. Every reader of the upper activity then takes
    ua & ~(priority & la & (ud == ld)), which is revision A's element logic
    giving revision B's outputs, so no reader needs to be told apart. It
    costs the late destination bits a compare, so it is kept for the
    elements that need it."""
    def carriers(signature):
        return [net for net in by_value.get(signature, []) if net not in design.input_nets and net in design.driver]

    upper = {net: 0 for net in carriers(signal["ua"])}
    upper.update({net: 1 for net in carriers(~signal["ua"] & MASK)})
    if not upper:
        return "no net carries the upper activity"

    # Nets that a buffer or inverter copies from another carrier follow the
    # first one, so only the first ones' readers are moved.
    def copied(net):
        inst = design.driver[net][0]
        cell = design.cells[design.masters[inst]]
        return len(cell["inputs"]) == 1 and any(design.pins[inst].get(pin) in upper for pin in cell["inputs"])
    roots = [net for net in upper if not copied(net)]
    spot = centroid(design.places[inst] for net in roots for inst, pin in design.loads.get(net, [])) \
        if any(design.loads.get(net) for net in roots) else design.places[design.driver[roots[0]][0]]

    def weak(net):
        master = design.masters[design.driver[net][0]]
        return master.startswith("HB") or bool(re.search(r"xp\d", master))

    def near(nets):
        return min(nets, key=lambda net: (weak(net), distance(design.places[design.driver[net][0]], spot), net))

    def pick(signature, label):
        found = carriers(signature)
        if found:
            return near(found), 0
        found = carriers(~signature & MASK)
        if found:
            return near(found), 1
        raise LookupError(f"no net carries the {label}")

    try:
        lower_net, lower_inverted = pick(signal["la"], "lower activity")
        upper_dest, upper_dest_inverted = pick(signal["ud"], "upper destination bit")
        lower_dest, lower_dest_inverted = pick(signal["ld"], "lower destination bit")
    except LookupError as error:
        return str(error)
    if lower_inverted:
        lower_net_true = plan.net(f"{name}_source_lower_active")
        plan.cell(f"{name}_source_lower_inverter", "INVx2" + GATE_FLAVOR, spot, {"A": lower_net, "Y": lower_net_true})
        lower_net = lower_net_true
        counts["source"] += 1
    negative = [net for net in roots if upper[net] == 1]
    positive = [net for net in roots if upper[net] == 0]
    if negative:
        upper_inverted = near(negative)
    else:
        upper_inverted = plan.net(f"{name}_source_upper_active_n")
        plan.cell(f"{name}_source_upper_inverter", "INVx2" + GATE_FLAVOR, spot, {"A": near(positive), "Y": upper_inverted})
        counts["source"] += 1
    if positive:
        upper_true = near(positive)
    else:
        upper_true = plan.net(f"{name}_source_upper_active")
        plan.cell(f"{name}_source_upper_restore", "INVx2" + GATE_FLAVOR, spot, {"A": upper_inverted, "Y": upper_true})
        counts["source"] += 1

    # ua & ~(priority & la & same) is written as (ua & ~(priority & la)) |
    # (ua & ud != ld), so that the late destination bits pass two gates.
    differ = plan.net(f"{name}_source_differ")
    plan.cell(f"{name}_source_compare", ("XNOR2x2" if upper_dest_inverted != lower_dest_inverted else "XOR2x2") + GATE_FLAVOR,
              spot, {"A": upper_dest, "B": lower_dest, "Y": differ})
    kept = plan.net(f"{name}_source_kept")
    plan.cell(f"{name}_source_priority", "AOI21x1" + GATE_FLAVOR, spot, {"A1": None, "A2": lower_net, "B": upper_inverted, "Y": kept})
    gated = plan.net(f"{name}_source_upper_decides")
    plan.cell(f"{name}_source_gate", "AO21x2" + GATE_FLAVOR, spot, {"A1": upper_true, "A2": differ, "B": kept, "Y": gated})
    counts["source"] += 3
    gated_inverted = None

    def take(inst, pin, polarity):
        nonlocal gated_inverted
        if polarity == 0:
            plan.move(inst, pin, gated)
            return
        if gated_inverted is None:
            gated_inverted = plan.net(f"{name}_source_upper_active_n_gated")
            plan.cell(f"{name}_source_output_inverter", "INVx2" + GATE_FLAVOR, spot,
                      {"A": gated, "Y": gated_inverted})
            counts["source"] += 1
        plan.move(inst, pin, gated_inverted)

    for net in roots:
        for inst, pin in list(design.loads.get(net, [])):
            if not inst.startswith(f"{name}_source_"):
                take(inst, pin, upper[net])

    # MERGED READERS
    # Repair may rebuild the upper activity inside a larger cell from the
    # feeding element's activities and destination bits, e.g. an AOI221 giving
    # !(ua | ld) with ua as ua0 & ~ud0 | la0 & ~ld0, so no net carries it for
    # that cell. Where the signatures show that the cell reads those pins only
    # through the upper activity, each of them is tied to the gated activity.
    for inst, tied in merged_readers(design, value, signal, original):
        for pin, polarity in tied:
            take(inst, pin, polarity)
        counts["merged readers"] += 1
    counts["source elements"] += 1
    return [(f"{name}_source_priority", "A1")]


def merged_readers(design, value, signal, original):
    """Cells of revision A whose output is a function of the upper activity
    and of pins outside the feeding element's signals, with the polarity in
    which each such pin takes the activity."""
    upper = signal["ua"]
    feeding = {item for signature in signal["upper_support"] for item in (signature, ~signature & MASK)} - {0, MASK}
    if not feeding:
        return []
    found = []
    for inst, pins in sorted(original.items()):
        if not design.logic(inst) or design.sequential(inst):
            continue
        cell = design.cells[design.masters[inst]]
        tied = [pin for pin in cell["inputs"] if value.get(pins.get(pin)) in feeding]
        outputs = [pins[pin] for pin in cell["outputs"] if pins.get(pin)]
        if not tied or not outputs or len(tied) > 6:
            continue
        if any(value.get(net) in (upper, ~upper & MASK) for net in outputs):
            continue
        if any(value.get(pins.get(pin)) is None for pin in cell["inputs"]):
            continue
        functions = [(compile_function(cell["outputs"][pin]), value[pins[pin]]) for pin in cell["outputs"] if pins.get(pin)]
        for polarities in itertools.product((0, 1), repeat=len(tied)):
            inputs = {pin: value[pins[pin]] for pin in cell["inputs"]}
            for pin, polarity in zip(tied, polarities):
                inputs[pin] = ~upper & MASK if polarity else upper
            if all(eval(function, {"v": inputs}) & MASK == expected for function, expected in functions):
                found.append((inst, list(zip(tied, polarities))))
                break
    return found


def trace_chain(design, index):
    """The chain's registers in order, each with the pin on its QN net that leads on.
    Repair may have put buffers or inverter pairs between two registers."""
    net = design.port_net[f"scan_in[{index}]"]
    end = design.port_net[f"scan_out[{index}]"]
    chain = []
    seen = set()
    while True:
        step = None
        front = [(net, None, 0)]
        while front and step is None:
            current, first, inversions = front.pop()
            for name, pin in design.loads.get(current, []):
                cell = design.cells[design.masters[name]]
                if cell["sequential"] and pin == "SI" and inversions % 2 == 0:
                    step = (name, first or (name, pin))
                    break
                function = cell["outputs"].get("Y")
                if not cell["sequential"] and function in ("A", "!A") and inversions < 8:
                    front.append((design.pins[name]["Y"], first or (name, pin), inversions + (function == "!A")))
        if step is None:
            break
        name, link = step
        if name in seen:
            fail("chains", f"chain {index} loops at {name}")
        seen.add(name)
        if chain:
            chain[-1] = (chain[-1][0], link)
        chain.append((name, None))
        net = design.pins[name]["QN"]
    if not chain:
        fail("chains", f"no register on chain {index}")
    last_net = design.pins[chain[-1][0]]["QN"]
    if end not in design.fanout([last_net]) and end != last_net:
        fail("chains", f"chain {index} ends at {chain[-1][0]} after {len(chain)} registers, short of scan_out[{index}]")
    return chain


def run_pass(arguments, cells, source):
    """One plan of the whole change, with the elements in source changed at
    their upper activity. Returns the registers that the check by simulation
    found wrong, or an empty list once the plan is written."""
    design = Design(arguments.dump, cells)
    flops = registers(design)
    original = {name: dict(pins) for name, pins in design.pins.items()}

    # NEW REGISTER NAMES
    # Each plane's new register takes the name that synthesis gives it, so
    # that the equivalence check pairs it with the RTL's.
    priority_names = {}
    with open(arguments.registers) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            match = re.fullmatch(r"g_plane\[(\d+)\]\.u_plane\.priority_lower", fields[0])
            if match:
                # The database keeps the brackets of a flat name escaped, as
                # the router read them from the netlist, and so must the new
                # register, or its name fits no other view of the layout.
                priority_names[int(match.group(1))] = fields[2].replace("[", "\\[").replace("]", "\\]")
    if sorted(priority_names) != list(range(PLANES)):
        fail("registers", f"the register record names priority registers of planes {sorted(priority_names)}")

    # SIGNATURES
    value = design.simulate(1)

    def get(name):
        if isinstance(name, tuple):
            return value[design.pins[flops[name[1]]]["QN"]]
        return value[design.port_net[name]]

    for plane in range(PLANES):
        nexts, signals = plane_model(get, plane)
        for register, expected in nexts.items():
            if value[design.pins[flops[register]]["D"]] != expected:
                fail("model", f"the model of the planes differs from the database at {register}")
    print(f"PASS revision_b/model: the model agrees with all {PLANES * 48} route and arrival registers of revision A")

    by_value = collections.defaultdict(list)
    for net, signature in value.items():
        by_value[signature].append(net)
    def exact(signature, banned):
        found = [(net, 0) for net in by_value.get(signature, []) if net not in banned and net not in design.input_nets]
        return found + [(net, 1) for net in by_value.get(~signature & MASK, [])
                        if net not in banned and net not in design.input_nets]

    def nearest(found, place):
        def where(item):
            source = design.driver.get(item[0])
            return design.places[source[0]] if source else place
        return min(found, key=lambda item: (distance(where(item), place), item[0]))

    plan = Plan(design)
    chain_lengths = {}
    with open(arguments.chains) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 4:
                chain_lengths[int(fields[1])] = (fields, int(fields[3]))
    counts = collections.Counter()
    missing = []

    for plane in range(PLANES):
        nexts, signals = plane_model(get, plane)
        prefix = f"g_plane[{plane}].u_plane"
        routes = [flops[f"{prefix}.g_stage[{s}].g_element[{e}].u_element.route_cross"] for s in range(4) for e in range(8)]
        middle = centroid(design.places[name] for name in routes)

        # PRIORITY REGISTER
        # Clocked from the leaf whose buffer is nearest the plane's elements,
        # and stitched into chain p after the chain's register nearest it.
        leaves = {design.pins[name]["CLK"] for name in routes}
        leaf = min(leaves, key=lambda net: (distance(design.places[design.driver[net][0]], middle), net))
        chain = trace_chain(design, plane)
        if len(chain) != chain_lengths[plane][1]:
            fail("chains", f"chain {plane} has {len(chain)} registers, and the chain record {chain_lengths[plane][1]}")
        # Only a link straight into the next register's scan input is cut,
        # since repair may have shared a buffer of the link with the function.
        direct = [k for k in range(len(chain) - 1) if chain[k][1][1] == "SI"]
        after = min(direct, key=lambda k: (design.pins[chain[k][0]]["CLK"] != leaf,
                                           distance(design.places[chain[k][0]], middle)))
        previous, link = chain[after]
        place = middle
        flop = priority_names[plane]
        inverted = plan.net(f"plane{plane}_priority_lower_n")
        data = plan.net(f"plane{plane}_priority_lower_next")
        toggled = plan.net(f"plane{plane}_priority_toggled")
        plan.cell(flop, "SDFHx1_ASAP7_75t_R", place, {"CLK": leaf, "D": data, "SE": design.pins[previous]["SE"],
                                                      "SI": design.pins[previous]["QN"], "QN": inverted})
        plan.move(link[0], link[1], inverted)

        # The register toggles in every setup cycle and is cleared by the
        # plane's reset, from whichever polarity of each lies nearest.
        reset = nearest(exact(get(("reg", "local_rst_n")), set()), place)
        setup = nearest(exact(get(f"plane_setup[{plane}]"), set()), place)
        plan.cell(f"plane{plane}_priority_toggle", ("XOR2x1" if setup[1] == reset[1] else "XNOR2x1") + GATE_FLAVOR, place,
                  {"A": setup[0], "B": inverted, "Y": toggled})
        plan.cell(f"plane{plane}_priority_reset", ("AND2x2" if reset[1] else "NOR2x1") + GATE_FLAVOR, place,
                  {"A": reset[0], "B": toggled, "Y": data})
        fields, length = chain_lengths[plane]
        chain_lengths[plane] = (fields, length + 1)
        counts["flops"] += 1
        priority_loads = []

        # ELEMENTS
        # The element's decision reads the upper activity gated by the
        # priority, ua & ~(priority & la), which gives the revision-B setting
        # wherever an input is active. The outputs' activity keeps the
        # ungated activity. So only the cells between the upper activity and
        # the decision, the destination outputs and the route register change,
        # and a cell whose output serves both sides is duplicated. The late
        # destination bits stay off the new gate.
        for stage in range(4):
            for element in range(8):
                name = f"plane{plane}_stage{stage}_element{element}"
                prefix_element = f"{prefix}.g_stage[{stage}].g_element[{element}].u_element"
                if (plane, stage, element) in source:
                    result = gate_element_at_source(design, plan, value, by_value, signals[(stage, element)], name, counts,
                                                    original)
                else:
                    result = gate_element(design, plan, value, by_value, signals[(stage, element)],
                                          flops[f"{prefix_element}.route_cross"], name, counts)
                if isinstance(result, str):
                    missing.append(f"plane {plane} stage {stage} element {element}: {result}")
                    continue
                priority_loads.extend(result)
                design.index()

        # PRIORITY NET
        # The register's inverted output is inverted once more beside it and
        # spread to the elements' gates by a short tree of leaf buffers.
        for load, pin in priority_loads:
            design.pins[load][pin] = None
        priority = plan.net(f"plane{plane}_priority_lower")
        plan.cell(f"plane{plane}_priority_inverter", "INVx8" + GATE_FLAVOR, place, {"A": inverted, "Y": priority})
        counts["tree"] += 1 + tree(plan, priority, priority_loads, f"plane{plane}_priority_lower")
        design.index()
    if missing:
        fail("elements", "; ".join(missing))

    with open(arguments.plan, "w") as handle:
        handle.write("\n".join(plan.lines) + "\n")
    # CHECK BY SIMULATION
    # Every register and output of revision A keeps its next state, but for
    # the route and arrival registers, which follow the model with the new
    # priority, and the chains are one register longer.
    design.index()
    for seed in (2, 3):
        before_design = Design.__new__(Design)
        before_design.__dict__.update(design.__dict__)
        before_design.pins = collections.defaultdict(dict, {name: dict(pins) for name, pins in original.items()})
        before_design.index()
        before = before_design.simulate(seed)
        after = design.simulate(seed)

        def value_after(name):
            if isinstance(name, tuple):
                return after[design.pins[flops[name[1]]]["QN"]]
            return after[design.port_net[name]]

        changed = set()
        wrong = []
        for plane in range(PLANES):
            flop = priority_names[plane]
            lower_first = ~after[design.pins[flop]["QN"]] & MASK
            nexts, signals = plane_model(value_after, plane, lower_first)
            for register, expected in nexts.items():
                changed.add(flops[register])
                difference = after[design.pins[flops[register]]["D"]] ^ expected
                if difference:
                    wrong.append(f"{register} in {bin(difference).count('1')} of {WIDTH} cycles")
            reset = value_after(("reg", "local_rst_n"))
            setup = value_after(f"plane_setup[{plane}]")
            if wrong:
                print("NOTE revision_b/simulation: after the change " + "; ".join(wrong))
                return [item.split(" in ")[0] for item in wrong]
            if after[design.pins[flop]["D"]] != ~reset & (setup ^ lower_first) & MASK:
                fail("simulation", f"the priority register of plane {plane} does not toggle as the RTL says")
        for name, pins in original.items():
            if design.logic(name) and design.sequential(name) and name not in changed:
                for pin in ("D", "SE", "CLK"):
                    if pin in pins and before.get(pins[pin]) != after.get(design.pins[name][pin]):
                        fail("simulation", f"{name}/{pin} changed")
        for port, (direction, net) in design.ports.items():
            if direction == "OUTPUT" and not port.startswith("scan_out") and before.get(net) != after.get(net):
                fail("simulation", f"output {port} changed")
    for plane in range(PLANES):
        chain = trace_chain(design, plane)
        if len(chain) != chain_lengths[plane][1] or priority_names[plane] not in {name for name, link in chain}:
            fail("chains", f"chain {plane} has {len(chain)} registers, not {chain_lengths[plane][1]} with the new one")

    with open(arguments.chains_out, "w") as handle:
        for plane in sorted(chain_lengths):
            fields, length = chain_lengths[plane]
            handle.write(" ".join(fields[:3] + [str(length)]) + "\n")
    print(f"PASS revision_b/simulation: {len(plan.cells)} cells planned: {counts['flops']} registers with"
          f" {2 * counts['flops']} gates, {counts['gates']} priority gates, {counts['copies']} copies of cells that serve both"
          f" sides, {counts['inverters']} inverters of the upper activity, {counts['tree']} cells in the priority trees,"
          f" {counts['source']} cells at the upper activity of {counts['source elements']} elements"
          f" ({counts['merged readers']} cells that rebuild it rewired);"
          f" simulation of {2 * WIDTH} cycles agrees with the model")
    return []


def element_of(register):
    """The (plane, stage, element) whose setting a wrong register shows: a
    route register's own element, or the last-stage element that drives an
    arrival register."""
    match = re.fullmatch(r"g_plane\[(\d+)\]\.u_plane\.g_stage\[(\d)\]\.g_element\[(\d)\]\.u_element\.route_cross", register)
    if match:
        return tuple(int(group) for group in match.groups())
    match = re.fullmatch(r"g_plane\[(\d+)\]\.u_plane\.arrival_registered\[(\d+)\]", register)
    if match:
        link = int(match.group(2))
        for element in range(8):
            if link in element_links(3, element)[1:]:
                return int(match.group(1)), 3, element
    fail("simulation", f"no element for {register}")


def main():
    parser = argparse.ArgumentParser(description="Plan the revision-B priority change on a routed planes database.")
    parser.add_argument("dump", help="instances, pins and ports of the database")
    parser.add_argument("plan", help="the edits, for the layout script")
    parser.add_argument("--registers", required=True, help="the revision-B synthesis' register record")
    parser.add_argument("--chains", required=True, help="revision A's scan chain lengths")
    parser.add_argument("--chains-out", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    arguments = parser.parse_args()
    cells = read_liberty(arguments.liberty)

    # PASSES
    # Where the check by simulation finds a setting wrong, the earliest wrong
    # stage of each plane is taken at its upper activity in the next pass,
    # since a wrong setting also spoils the stages after it. An element that
    # is still wrong so takes its inputs from a wrong stage before it, whose
    # feeding elements are taken next.
    source = set()
    for attempt in range(PASSES):
        wrong = run_pass(arguments, cells, source)
        if not wrong:
            return
        elements = [element_of(register) for register in wrong]
        first = {}
        for plane, stage, element in elements:
            first[plane] = min(first.get(plane, stage), stage)
        earliest = {item for item in elements if item[1] == first[item[0]]}
        added = earliest - source
        if not added:
            # The wrong setting comes in on the element's inputs, from the
            # stage before, whose own setting was right.
            for plane, stage, element in earliest:
                links = element_links(stage, element)[1:]
                if stage > 0:
                    added |= {(plane, stage - 1, feeder) for feeder in range(8)
                              if set(links) & set(element_links(stage - 1, feeder)[1:])}
            added -= source
        if not added:
            fail("simulation", "after the change, with every wrong element at its upper activity: " + "; ".join(wrong))
        print(f"NOTE revision_b/passes: pass {attempt + 1} takes {sorted(added)} at the upper activity")
        source |= added
    fail("simulation", f"no plan agrees with the model after {PASSES} passes")


if __name__ == "__main__":
    main()
