#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

REPEATER = re.compile(r"^(BUF|HB|INV)")
REGISTER = re.compile(r"^(SDF|DFF)")
SPARE = re.compile(r"^spare_(\d+)_(\w+)$")


def fail(message):
    print(f"FAIL revision_a1/plan: {message}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def read_database(path):
    insts = {}
    pins = defaultdict(dict)
    net_pins = defaultdict(list)
    nets = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "inst" and len(fields) == 6:
                insts[fields[1]] = (fields[2], float(fields[3]), float(fields[4]), fields[5])
            elif fields[0] == "pin" and len(fields) == 5:
                _, inst, pin, net, direction = fields
                pins[inst][pin] = (None if net == "-" else net, direction)
                if net != "-":
                    net_pins[net].append((inst, pin, direction))
            elif fields[0] == "net" and len(fields) == 4:
                nets[fields[1]] = (fields[2], set() if fields[3] == "-" else set(fields[3].split(",")))
            else:
                fail(f"{path}:{number}: unparsed line {line.strip()[:120]}")
    if not insts or not nets:
        fail(f"{path} holds no instances or no nets")
    return insts, pins, net_pins, nets


def layers_within(layers, top):
    for layer in layers:
        match = re.fullmatch(r"([MV])(\d+)", layer)
        if not match:
            return False
        level = int(match.group(2))
        if (match.group(1) == "M" and level > top) or (match.group(1) == "V" and level >= top):
            return False
    return True


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def main():
    parser = argparse.ArgumentParser(description="Maps revision A1's enable reset onto the top's spare cells: for each "
                                     "ring node, D = !R & D_old, with a spare INV on a net of the ring reset tree and a "
                                     "spare AND2 in front of the enable register, or a spare INV on the old D and a "
                                     "spare NOR2 with R.")
    parser.add_argument("database", help="instances, pins and nets with their wiring layers, as the ECO session dumps them")
    parser.add_argument("--plan", required=True, help="plan lines for the ECO session")
    parser.add_argument("--spares-used", required=True, help="record of the spare cells used")
    parser.add_argument("--nets-changed", required=True, help="record of the nets that change")
    parser.add_argument("--enable", default=r"g_ring\[(\d+)\]\.u_ring_node\.port_enable\b",
                        help="enable registers, with the node number as the first group (names without escapes)")
    parser.add_argument("--reset", default=r"u_ring_reset_sync\.rst_out_n\b",
                        help="register of the ring reset synchronizer's output stage")
    parser.add_argument("--top-layer", default="M4", help="highest metal that a changed net may use")
    parser.add_argument("--nodes", type=int, default=16, help="ring nodes expected")
    parser.add_argument("--nor2-penalty", type=float, default=10.0,
                        help="microns added to the distance of a NOR2, so that an AND2 is taken where it is about as near")
    arguments = parser.parse_args()

    top = int(arguments.top_layer.lstrip("M"))
    insts, pins, net_pins, nets = read_database(arguments.database)
    place = {name: (x, y) for name, (_, x, y, _) in insts.items()}

    # ENABLE REGISTERS
    enable = re.compile(arguments.enable)
    registers = {}
    for name, (master, *_rest) in insts.items():
        match = enable.search(plain(name))
        if match and REGISTER.match(master):
            if "D" not in pins[name] or pins[name]["D"][0] is None:
                fail(f"enable register {name} has no D net")
            registers[int(match.group(1))] = name
    if len(registers) != arguments.nodes:
        fail(f"{len(registers)} enable registers match {arguments.enable}, {arguments.nodes} expected")

    # RESET TREE
    # The synchronizer's output stage holds the active-low ring reset, so its
    # QN carries R. Buffers keep the polarity and inverters turn it.
    reset = re.compile(arguments.reset)
    sources = [name for name, (master, *_rest) in insts.items() if reset.search(plain(name)) and REGISTER.match(master)]
    if len(sources) != 1:
        fail(f"{len(sources)} registers match {arguments.reset}, one expected")
    polarity = {}
    frontier = []
    for pin, active_high in (("QN", 1), ("Q", 0)):
        net = pins[sources[0]].get(pin, (None, ""))[0]
        if net:
            polarity[net] = active_high
            frontier.append(net)
    while frontier:
        net = frontier.pop()
        for inst, pin, direction in net_pins[net]:
            master = insts[inst][0]
            if direction != "in" or not REPEATER.match(master) or SPARE.match(inst):
                continue
            outputs = [entry[0] for entry in pins[inst].values() if entry[1] == "out" and entry[0]]
            for output in outputs:
                if output not in polarity:
                    polarity[output] = polarity[net] ^ (1 if master.startswith("INV") else 0)
                    frontier.append(output)

    # A reset net keeps its wiring, which may reach any layer, and gains a
    # branch to each new INV on the layers of the change.
    taps = sorted(net for net, value in polarity.items() if value == 1)
    print(f"revision_a1: reset tree of {plain(sources[0])}: {len(polarity)} nets, {len(taps)} of them active high")
    if not taps:
        fail("no active-high net in the reset tree")

    # SPARE CLUSTERS
    # A spare is free while its inputs are on its cluster's tie and its output
    # is open. The tie is routed anew once it loses inputs, so a cluster whose
    # tie is wired above the layers of the change is left alone.
    clusters = defaultdict(dict)
    for name in insts:
        match = SPARE.match(name)
        if not match or match.group(2) in ("tie", "flop"):
            continue
        cluster, kind = match.groups()
        tie = f"spare_{cluster}_low"
        entries = pins[name].values()
        if all(net == tie for net, direction in entries if direction == "in") and \
                all(net is None for net, direction in entries if direction == "out"):
            clusters[int(cluster)][kind] = name
    free = {cluster: kinds for cluster, kinds in clusters.items() if layers_within(nets[f"spare_{cluster}_low"][1], top)}
    print(f"revision_a1: {len(clusters)} spare clusters, {len(free)} of them with a tie wired on M{top} and below")

    # ASSIGNMENT
    # A node takes an INV on R and an AND2 (!R & D), or, where a cluster's
    # AND2 is taken, an INV on the old D and a NOR2 (R nor !D), which counts
    # as farther by the given penalty. Every choice of node, cluster and
    # mapping is taken in order of the distance from the enable register to
    # the gate that drives it, so each node gets the nearest free gates.
    options = []
    for node, register in registers.items():
        for cluster, kinds in free.items():
            for recipe, gates, penalty in (("and2", ("and2",), 0.0),
                                           ("nor2", ("nor2_0", "nor2_1"), arguments.nor2_penalty)):
                for gate in gates:
                    if gate in kinds:
                        options.append((distance(place[register], place[kinds[gate]]) + penalty, node, cluster, recipe, gate))
    options.sort()
    chosen = {}
    taken = set()
    for cost, node, cluster, recipe, gate in options:
        inverters = [kind for kind in ("inv_0", "inv_1") if kind in free[cluster] and (cluster, kind) not in taken]
        if node in chosen or (cluster, gate) in taken or not inverters:
            continue
        chosen[node] = (cluster, recipe, free[cluster][inverters[0]], free[cluster][gate])
        taken |= {(cluster, gate), (cluster, inverters[0])}
    missing = sorted(set(registers) - set(chosen))
    if missing:
        fail(f"no free spare INV with an AND2 or NOR2 for nodes {missing}")

    plan = []
    spare_rows = []
    net_rows = {}

    # Every changed net but the reset taps is routed anew on the layers of
    # the change, so its old wiring must lie there too.
    def change(net, role, node, mode="route", new=False):
        layers = "-" if new else ",".join(sorted(nets[net][1])) or "-"
        if mode == "route" and not new and not layers_within(nets[net][1], top):
            fail(f"net {net} ({role} of node {node}) is wired on {layers}, above M{top}")
        if net in net_rows:
            net_rows[net][2].append(f"{role}_{node}")
        else:
            net_rows[net] = ["new" if new else "existing", mode, [f"{role}_{node}"], layers]

    def pin_of(inst, direction, index=0):
        names = sorted(pin for pin, (net, way) in pins[inst].items() if way == direction)
        if len(names) <= index:
            fail(f"{inst} has no {direction}put pin {index}")
        return names[index]

    for node in sorted(registers):
        register = registers[node]
        cluster, recipe, inverter, gate = chosen[node]
        old_d = pins[register]["D"][0]
        drivers = [inst for inst, pin, direction in net_pins[old_d] if direction == "out"]
        if len(drivers) != 1:
            fail(f"D net {old_d} of {register} has {len(drivers)} drivers")

        # The reset tap is the active-high tree net with a pin nearest the
        # spare that takes R.
        reader = inverter if recipe == "and2" else gate
        tap = min(taps, key=lambda net: (min(distance(place[reader], place[inst]) for inst, _, _ in net_pins[net]), net))
        new_d = f"a1_port_enable_d_{node}"
        if recipe == "and2":
            inverted, role = f"a1_ring_reset_n_{node}", "reset_n"
            plan += [f"net {inverted}", f"net {new_d}",
                     f"connect {inverter} {pin_of(inverter, 'in')} {tap}",
                     f"connect {inverter} {pin_of(inverter, 'out')} {inverted}",
                     f"connect {gate} {pin_of(gate, 'in', 0)} {old_d}",
                     f"connect {gate} {pin_of(gate, 'in', 1)} {inverted}"]
        else:
            inverted, role = f"a1_port_enable_n_{node}", "old_d_n"
            plan += [f"net {inverted}", f"net {new_d}",
                     f"connect {inverter} {pin_of(inverter, 'in')} {old_d}",
                     f"connect {inverter} {pin_of(inverter, 'out')} {inverted}",
                     f"connect {gate} {pin_of(gate, 'in', 0)} {tap}",
                     f"connect {gate} {pin_of(gate, 'in', 1)} {inverted}"]
        plan += [f"connect {gate} {pin_of(gate, 'out')} {new_d}", f"connect {register} D {new_d}"]
        for inst in (inverter, gate):
            spare_rows.append([str(node), insts[inst][0], inst, f"{distance(place[register], place[inst]):.2f}"])
        change(tap, "reset", node, mode="branch")
        change(old_d, "old_d", node)
        change(f"spare_{cluster}_low", "spare_tie", node)
        change(inverted, role, node, new=True)
        change(new_d, "new_d", node, new=True)
        print(f"revision_a1: node {node}: {plain(register)} D {old_d} -> {inverter if recipe == 'nor2' else gate}, "
              f"R {tap} -> {reader}, {distance(place[register], place[gate]):.1f} um")

    with open(arguments.plan, "w") as handle:
        handle.write("".join(f"{line}\n" for line in plan))
    with open(arguments.spares_used, "w") as handle:
        handle.write("node\tcell\tinstance\tdistance_um\n")
        handle.write("".join("\t".join(row) + "\n" for row in spare_rows))
    with open(arguments.nets_changed, "w") as handle:
        handle.write("net\tstatus\tmode\troles\told_layers\n")
        for net in sorted(net_rows):
            status, mode, roles, layers = net_rows[net]
            handle.write(f"{net}\t{status}\t{mode}\t{','.join(roles)}\t{layers}\n")
    print(f"revision_a1: {len(spare_rows)} spare cells in {len({entry[0] for entry in chosen.values()})} clusters, "
          f"{sum(entry[1] == 'nor2' for entry in chosen.values())} nodes with a NOR2, {len(net_rows)} nets changed, "
          f"farthest spare {max(float(row[3]) for row in spare_rows):.1f} um from its register")


if __name__ == "__main__":
    main()
