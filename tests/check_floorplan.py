import argparse
import pathlib
import re
import sys
import tomllib

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "flow"))
import settings as flow_settings  # noqa: E402

SIDES = ("north", "south", "east", "west")
LAYER_ORDER = {f"M{index}": index for index in range(1, 10)}


# LEF AND DEF READING
def read_lef(path, macros):
    name = None
    pin = None
    for line in pathlib.Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            name = words[1]
            macros[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
        elif name and words[0] == "SIZE":
            macros[name]["size"] = (float(words[1]), float(words[3]))
        elif name and words[0] == "CLASS" and not pin:
            macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
        elif name and words[0] == "PIN":
            pin = words[1]
            macros[name]["pins"][pin] = {"direction": "", "use": "SIGNAL"}
        elif name and pin and words[0] == "DIRECTION":
            macros[name]["pins"][pin]["direction"] = words[1]
        elif name and pin and words[0] == "USE":
            macros[name]["pins"][pin]["use"] = words[1]
        elif name and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
            name = None


def unescape(name):
    return name.replace("\\", "")


def sections(text):
    found = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|BLOCKAGES|NETS|SPECIALNETS)\s+\d+\s*;(.*?)^END \1", text, flags=re.S | re.M):
        found[match.group(1)] = match.group(2)
    return found


def read_def(path):
    text = pathlib.Path(path).read_text()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / scale for value in re.search(r"DIEAREA\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(\S+)\s+(\S+)\s+\S+\s+DO\s+(\d+)\s+BY\s+\d+\s+STEP\s+(\S+)", text, flags=re.M):
        x, y, count, step = (float(value) for value in match.groups())
        rows.append((x / scale, y / scale, (x + count * step) / scale))
    parts = sections(text)

    components = {}
    for statement in parts.get("COMPONENTS", "").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s*\(\s*(\S+)\s+(\S+)\s*\)\s*(\S+)", statement, flags=re.S)
        if match:
            name, master, _, x, y, orientation = match.groups()
            components[unescape(name)] = {"master": master, "x": float(x) / scale, "y": float(y) / scale, "orientation": orientation}
        elif re.search(r"-\s+(\S+)\s+(\S+)", statement):
            name, master = re.search(r"-\s+(\S+)\s+(\S+)", statement).groups()
            components[unescape(name)] = {"master": master, "x": None, "y": None, "orientation": None}

    pins = {}
    for statement in parts.get("PINS", "").split(";"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", statement)
        if not match:
            continue
        layer = re.search(r"\+\s+LAYER\s+(\S+)", statement)
        place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM)\s*\(\s*(\S+)\s+(\S+)\s*\)", statement)
        use = re.search(r"\+\s+USE\s+(\S+)", statement)
        pins[unescape(match.group(1))] = {
            "net": unescape(match.group(2)),
            "layer": layer.group(1) if layer else None,
            "x": float(place.group(1)) / scale if place else None,
            "y": float(place.group(2)) / scale if place else None,
            "use": use.group(1) if use else "SIGNAL",
        }

    blockages = []
    for statement in parts.get("BLOCKAGES", "").split(";"):
        if "PLACEMENT" not in statement:
            continue
        box = re.search(r"RECT\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", statement)
        if box:
            blockages.append({"soft": "SOFT" in statement, "box": [float(value) / scale for value in box.groups()]})

    nets = {}
    for statement in parts.get("NETS", "").split(";"):
        match = re.search(r"-\s+(\S+)", statement)
        if not match:
            continue
        body = statement.split("+")[0]
        nets[unescape(match.group(1))] = [(unescape(inst), unescape(pin)) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)]

    supply_layers = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d)\b", parts.get("SPECIALNETS", "")))
    return {"die": die, "rows": rows, "components": components, "pins": pins, "blockages": blockages,
            "nets": nets, "supply_layers": supply_layers}


# CHECKS
class Report:
    def __init__(self, pending):
        self.pending = pending
        self.failed = 0
        self.passed = 0
        self.used = set()

    def item(self, level, name, ok, detail):
        key = f"check_floorplan/{level}/{name}"
        if ok:
            self.passed += 1
            print(f"PASS {key}: {detail}")
            if key in self.pending:
                self.failed += 1
                print(f"FAIL {key}: listed as pending but passes; remove the row")
        elif key in self.pending:
            self.used.add(key)
            print(f"PENDING {key}: {detail}")
        else:
            self.failed += 1
            print(f"FAIL {key}: {detail}")


def edge_of(die, x, y):
    distances = {"west": abs(x - die[0]), "south": abs(y - die[1]), "east": abs(die[2] - x), "north": abs(die[3] - y)}
    return min(distances, key=distances.get)


def bit_index(name):
    match = re.match(r"(\w+)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def bus_widths(pins):
    widths = {}
    for name in pins:
        bus, index = bit_index(name)
        widths[bus] = max(widths.get(bus, 0), (index or 0) + 1)
    return widths


def expected_sides(config, pins):
    """Side and layer that the settings give each pin."""
    expected = {}
    widths = bus_widths(pins)
    pin_settings = config["pins"]
    if config["level"] == "swf_slice":
        for name in pins:
            bus, index = bit_index(name)
            if bus in pin_settings["west_buses"]:
                expected[name] = ("west", pin_settings["west_layer"])
            elif any(re.fullmatch(pattern.replace("*", ".*"), bus) for pattern in pin_settings["follow_patterns"]):
                port = (index or 0) // max(widths[bus] // 16, 1)
                side = "north" if port < 8 else "south"
                expected[name] = (side, pin_settings[f"{side}_layer"])
        return expected
    ports = config["ports"]
    planes = config["planes"]
    for group in pin_settings["group"]:
        for bus in group.get("by_plane", []) + group.get("buses", []):
            per_plane = bus in group.get("by_plane", [])
            elements = ports * planes if per_plane else ports
            for name in pins:
                pin_bus, index = bit_index(name)
                if pin_bus != bus:
                    continue
                side = group["edge"]
                if group["slices"] == "follow":
                    port = ((index or 0) // max(widths[bus] // elements, 1)) % ports
                    if (port < ports // 2) != (group["edge"] == "north"):
                        continue
                expected[name] = (side, pin_settings[f"{side}_layer"])
    return expected


def check_level(level, config, limits, layout, macros, report):
    die = layout["die"]
    components = layout["components"]
    rows_box = (min(x for x, _, _ in layout["rows"]), min(y for _, y, _ in layout["rows"]),
                max(right for _, _, right in layout["rows"]), max(y + 0.27 for _, y, _ in layout["rows"]))

    # Utilization
    cell_area = macro_area = 0.0
    unknown = set()
    for component in components.values():
        master = macros.get(component["master"])
        if master is None:
            unknown.add(component["master"])
            continue
        width, height = master["size"]
        if master["class"].startswith("BLOCK"):
            macro_area += width * height
        else:
            cell_area += width * height
    report.item(level, "masters", not unknown, f"{len(unknown)} masters without a LEF view {sorted(unknown)[:5]}")
    core_box_area = (rows_box[2] - rows_box[0]) * (rows_box[3] - rows_box[1])
    utilization = 100.0 * (cell_area + macro_area) / core_box_area
    target = config["floorplan"].get("utilization_pct")
    if target is not None:
        tolerance = config["floorplan"]["utilization_tolerance_pct"]
        report.item(level, "utilization", abs(utilization - target) <= tolerance,
                    f"{utilization:.1f}% of the core (cells {cell_area:.0f} um2, macros {macro_area:.0f} um2), target {target}% within {tolerance}")
    else:
        print(f"INFO check_floorplan/{level}/utilization: {utilization:.1f}% of the core, no target")

    # Every instance placed inside the die
    unplaced = [name for name, component in components.items() if component["x"] is None]
    outside = [name for name, component in components.items() if component["x"] is not None and not
               (die[0] <= component["x"] <= die[2] and die[1] <= component["y"] <= die[3])]
    report.item(level, "placed", not unplaced and not outside, f"{len(unplaced)} unplaced, {len(outside)} outside the die")

    # Macros and their orientation
    blocks = {name: component for name, component in components.items()
              if macros.get(component["master"], {}).get("class", "").startswith("BLOCK")}
    if "macros" in config:
        wrong = []
        for name, component in blocks.items():
            match = re.search(config["macros"]["instance_pattern"], name)
            if not match:
                wrong.append(f"{name} (no port)")
                continue
            queue = match.group(2)
            orientation = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX", "W": "R90", "E": "R270"}[component["orientation"]]
            if orientation != config["macros"][f"{queue}_orientation"]:
                wrong.append(f"{name} {orientation}")
        report.item(level, "macro_orientation", not wrong and len(blocks) == 2 * config["ports"],
                    f"{len(blocks)} SRAMs, wrong: {wrong[:4]}")
    if "partitions" in config:
        wrong = []
        for name, component in blocks.items():
            orientation = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX"}.get(component["orientation"], component["orientation"])
            match = re.search(config["partitions"]["port_group_pattern"], name)
            if match:
                want = config["partitions"]["port_group_orientations"][int(match.group(1))]
            else:
                want = "R0"
            if orientation != want:
                wrong.append(f"{name} {orientation} not {want}")
        report.item(level, "macro_orientation", not wrong and len(blocks) == 5, f"{len(blocks)} partitions, wrong: {wrong[:4]}")

    # Keep-outs: no cell in a macro's halo, and hold room beside each SRAM's pins
    halo_x = config.get("keepout", {}).get("halo_x", config.get("partitions", {}).get("halo", 0.0))
    halo_y = config.get("keepout", {}).get("halo_y", config.get("partitions", {}).get("halo", 0.0))
    boxes = []
    for name, component in blocks.items():
        width, height = macros[component["master"]]["size"]
        if component["orientation"] in ("W", "E", "FW", "FE"):
            width, height = height, width
        boxes.append((name, component["x"], component["y"], component["x"] + width, component["y"] + height))
    intruders = []
    for name, component in components.items():
        master = macros.get(component["master"])
        if not master or master["class"].startswith("BLOCK") or component["x"] is None:
            continue
        width, height = master["size"]
        for _, left, bottom, right, top in boxes:
            if (component["x"] < right + halo_x - 1e-3 and component["x"] + width > left - halo_x + 1e-3 and
                    component["y"] < top + halo_y - 1e-3 and component["y"] + height > bottom - halo_y + 1e-3):
                intruders.append(name)
    report.item(level, "keepout", not intruders, f"{len(intruders)} cells in macro keep-outs {intruders[:3]}")
    if "keepout" in config:
        keepout = config["keepout"]
        buffer_width, buffer_height = macros[keepout["hold_buffer_master"]]["size"]
        missing = []
        for name, left, bottom, right, top in boxes:
            master = macros[components[name]["master"]]
            inputs = sum(1 for pin, data in master["pins"].items()
                         if data["direction"] == "INPUT" and data["use"] == "SIGNAL" and bit_index(pin)[0] not in keepout["clock_pins"])
            need = keepout["hold_buffers_per_pin"] * inputs * buffer_width * buffer_height / ((top - bottom) * keepout["hold_room_fill"])
            east = components[name]["orientation"] in ("FN", "S")
            edge = right + halo_x if east else left - halo_x
            found = [b for b in layout["blockages"] if b["soft"] and
                     abs((b["box"][0] if east else b["box"][2]) - edge) < 0.06 and
                     b["box"][2] - b["box"][0] >= need - 0.06 and b["box"][1] <= bottom + 0.01 and b["box"][3] >= top - 0.01]
            if not found:
                missing.append(f"{name} needs {need:.2f} um on the {'east' if east else 'west'}")
        report.item(level, "hold_room", not missing, f"{len(boxes)} SRAMs, missing: {missing[:3]}")

    # Pin sides and layers
    pins = {name: pin for name, pin in layout["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    expected = expected_sides(config, pins)
    wrong = []
    for name, pin in pins.items():
        if pin["x"] is None:
            wrong.append(f"{name} unplaced")
            continue
        side = edge_of(die, pin["x"], pin["y"])
        if name not in expected:
            wrong.append(f"{name} has no side in the settings")
        elif (side, pin["layer"]) != expected[name]:
            wrong.append(f"{name} on {side} {pin['layer']}, settings {expected[name][0]} {expected[name][1]}")
    report.item(level, "pin_sides", not wrong, f"{len(pins)} pins, {len(wrong)} misplaced {wrong[:3]}")

    # Routing layers against the specification's limits
    routing = config["routing"]
    top_signal = routing["signal_layers"].split("-")[1]
    limit_top = limits.get("routing", {}).get("top_layer")
    limit_supply = limits.get("routing", {}).get("top_supply_layer")
    high_pins = [name for name, pin in pins.items() if pin["layer"] and LAYER_ORDER[pin["layer"]] > LAYER_ORDER[top_signal]]
    report.item(level, "routing_layers",
                top_signal == routing["top_layer"] == limit_top and routing["top_supply_layer"] == limit_supply and not high_pins,
                f"signals to {top_signal}, settings {routing['top_layer']}, limits {limit_top}; supply settings {routing['top_supply_layer']}, limits {limit_supply}; {len(high_pins)} pins above")
    supply_top = max(layout["supply_layers"], key=LAYER_ORDER.get) if layout["supply_layers"] else None
    supply_pins = {pin["layer"] for pin in layout["pins"].values() if pin["use"] in ("POWER", "GROUND")}
    report.item(level, "supply_layers", supply_top == limit_supply and supply_pins == {limit_supply},
                f"grid up to {supply_top}, supply pins on {sorted(supply_pins)}, limits {limit_supply}")

    check_chains(level, config, layout, macros, report)


def driver_of(net, layout, macros):
    for inst, pin in layout["nets"].get(net, []):
        if inst == "PIN":
            if layout["pins"].get(pin, {}).get("net") == net and pin in layout["pins"]:
                return ("PIN", pin)
            continue
        master = macros.get(layout["components"].get(inst, {}).get("master"), {})
        if master.get("pins", {}).get(pin, {}).get("direction") == "OUTPUT":
            return (inst, pin)
    return None


def clock_root(net, layout, macros):
    for _ in range(64):
        driver = driver_of(net, layout, macros)
        if driver is None:
            return None
        inst, pin = driver
        if inst == "PIN":
            return pin
        master = layout["components"][inst]["master"]
        source = "CLK" if master.startswith("ICG") else "A"
        net = layout["net_of"].get(inst, {}).get(source)
        if net is None:
            return None
    return None


# Chain lengths of each level checked so far, partition segments included
CHAIN_LENGTHS = {}


def check_chains(level, config, layout, macros, report):
    scan = config["scan"]
    net_of = {}
    for net, terms in layout["nets"].items():
        for inst, pin in terms:
            if inst != "PIN":
                net_of.setdefault(inst, {})[pin] = net
    layout["net_of"] = net_of
    loads = layout["nets"]

    flops = [name for name, component in layout["components"].items() if component["master"].startswith("SDFH")]
    plain = [name for name, component in layout["components"].items() if re.match(r"DFF|DHL|DLL", component["master"])]
    report.item(level, "scan_flops", not plain and flops, f"{len(flops)} scan flops, {len(plain)} plain registers {plain[:3]}")

    if "clock_chains" in scan:
        plan = {clock: count for clock, count in scan["clock_chains"].items()}
    else:
        plan = {scan["clock"]: scan["chains"]}
    total = sum(plan.values())
    def sinks(net):
        """Loads reached from a net through buffers and inverters that repair added."""
        found = []
        frontier = [net]
        seen = set()
        while frontier:
            current = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in loads.get(current, []):
                if inst == "PIN":
                    if layout["pins"].get(pin, {}).get("net") == current and pin.startswith(scan["scan_out"]):
                        found.append((inst, pin))
                    continue
                master = layout["components"].get(inst, {}).get("master", "")
                if pin == "A" and re.match(r"(CK)?(BUF|INV)|HB", master):
                    output = net_of.get(inst, {}).get("Y")
                    if output:
                        frontier.append(output)
                elif pin == "SI" or master in macros and macros[master]["class"].startswith("BLOCK"):
                    found.append((inst, pin))
        return found

    chains = []
    problems = []
    segments = {}
    for index in range(total):
        port = f"{scan['scan_in']}[{index}]" if total > 1 else scan["scan_in"]
        if port not in layout["pins"]:
            problems.append(f"no port {port}")
            continue
        net = layout["pins"][port]["net"]
        members = []
        seen = set()
        end = None
        segments[index] = 0
        while True:
            following = sinks(net)
            scan_inputs = [(inst, pin) for inst, pin in following if pin == "SI"]
            partition_inputs = [(inst, pin) for inst, pin in following if pin.startswith(scan["scan_in"])]
            if len(scan_inputs) + len(partition_inputs) > 1:
                problems.append(f"chain {index} forks after {members[-1] if members else port} into {following[:3]}")
                break
            if partition_inputs:
                # A partition's chain is traced in its own layout: the chain
                # goes on at the partition's scan output of the same index.
                inst, pin = partition_inputs[0]
                master = layout["components"][inst]["master"]
                inner = bit_index(pin)[1]
                inner = 0 if inner is None else inner
                if inst in seen:
                    problems.append(f"chain {index} loops at {inst}")
                    break
                seen.add(inst)
                if inner not in CHAIN_LENGTHS.get(master, {}):
                    problems.append(f"chain {index} enters {inst}, whose chain {inner} was not traced in this run")
                    break
                segments[index] += CHAIN_LENGTHS[master][inner]
                out_pin = f"{scan['scan_out']}[{inner}]" if bit_index(pin)[1] is not None else scan["scan_out"]
                net = net_of.get(inst, {}).get(out_pin)
                if net is None:
                    problems.append(f"chain {index} stops at {inst}.{out_pin}")
                    break
                continue
            if len(scan_inputs) != 1:
                end = following
                break
            inst = scan_inputs[0][0]
            if inst in seen:
                problems.append(f"chain {index} loops at {inst}")
                break
            seen.add(inst)
            members.append(inst)
            net = net_of.get(inst, {}).get("QN")
            if net is None:
                problems.append(f"chain {index} stops at {inst}")
                break
        if not end:
            problems.append(f"chain {index} reaches no scan output after {members[-1] if members else port}")
        chains.append((index, members, end))

    on_chains = sum(len(members) for _, members, _ in chains)
    report.item(level, "chain_count", len(chains) == total and not problems and on_chains == len(flops),
                f"{len(chains)} chains of {total}, {on_chains} of {len(flops)} scan flops on them, {problems[:3]}")

    mixed = []
    lengths = {}
    sync_ends = []
    for index, members, end in chains:
        roots = {clock_root(net_of.get(inst, {}).get("CLK"), layout, macros) for inst in members}
        if not members:
            mixed.append(f"chain {index}: empty")
        elif len(roots) != 1:
            mixed.append(f"chain {index}: {sorted(str(root) for root in roots)}")
        else:
            lengths.setdefault(next(iter(roots)), []).append(len(members))
        if members and re.search(scan["synchronizer_first_stage"], members[-1]):
            sync_ends.append(f"chain {index} ends on {members[-1]}")
    report.item(level, "chain_clocks", not mixed and set(lengths) == set(plan) and
                all(len(lengths[clock]) == plan[clock] for clock in lengths),
                f"chains by clock {{{', '.join(f'{clock}: {len(counts)}' for clock, counts in lengths.items())}}}, mixed: {mixed[:2]}")
    CHAIN_LENGTHS[level] = {index: segments.get(index, 0) + len(members) for index, members, _ in chains}

    # Balance: chains that carry more than their last register are within one
    # flop of each other, and no chain is longer than the best split of the
    # registers over the partitions' segments allows.
    by_clock = {}
    for index, members, _ in chains:
        if members:
            root = clock_root(net_of.get(members[0], {}).get("CLK"), layout, macros)
            by_clock.setdefault(root, []).append((segments.get(index, 0), len(members)))
    balance = []
    balanced = True
    for clock, entries in by_clock.items():
        totals = [segment + count for segment, count in entries]
        filled = [segment + count for segment, count in entries if count > 1]
        best = max(max(segment + 1 for segment, _ in entries), -(-sum(totals) // len(totals)))
        balanced &= (not filled or max(filled) - min(filled) <= 1) and max(totals) <= best + 1
        segment_note = f", longest partition segment {max(segment for segment, _ in entries)}" if any(segment for segment, _ in entries) else ""
        balance.append(f"{clock}: {min(totals)} to {max(totals)}, best longest {best}{segment_note}")
    report.item(level, "chain_balance", balanced and bool(by_clock), f"lengths {{{'; '.join(balance)}}}")
    report.item(level, "chain_ends", not sync_ends, f"{len(sync_ends)} chains end on a synchronizer's first stage {sync_ends[:2]}")

    # Scan enables through buffer trees, each clock's own enable to exactly
    # that clock's scan flops
    clock_enables = scan.get("clock_enables", {})
    ports = [scan["scan_enable"]] + list(clock_enables.values())
    fanout = scan["scan_enable_leaf_fanout"]
    worst = 0
    reached = {}
    for port in ports:
        net = layout["pins"].get(port, {}).get("net")
        if net is None:
            continue
        reached[port] = 0
        frontier = [net]
        visited = set()
        while frontier:
            net = frontier.pop()
            if net in visited:
                continue
            visited.add(net)
            terms = [(inst, pin) for inst, pin in loads.get(net, []) if inst != "PIN"]
            sinks = [term for term in terms if term[1] != "Y" and not (driver_of(net, layout, macros) == term)]
            worst = max(worst, len(sinks))
            for inst, pin in sinks:
                if pin == "SE":
                    reached[port] += 1
                elif re.match(r"(CK)?(BUF|INV)|HB", layout["components"].get(inst, {}).get("master", "")):
                    output = net_of.get(inst, {}).get("Y")
                    if output:
                        frontier.append(output)
    enables = sum(1 for component in layout["components"].values()
                  if "SE" in macros.get(component["master"], {}).get("pins", {}))
    own = all(reached.get(port) == sum(count for _, count in by_clock.get(clock, []))
              for clock, port in clock_enables.items())
    report.item(level, "scan_enable_tree", len(reached) == len(ports) and sum(reached.values()) == enables
                and own and worst <= fanout,
                f"{sum(reached.values())} of {enables} SE pins reached ("
                + ", ".join(f"{port} {count}" for port, count in reached.items())
                + f"), largest fanout {worst}, limit {fanout}")


def main():
    parser = argparse.ArgumentParser(description="Hold the placed levels and their flow settings to the floorplan and scan targets.")
    parser.add_argument("levels", nargs="+")
    parser.add_argument("--build", default="build")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--stage", default="placed")
    parser.add_argument("--settings", action="append", default=[], metavar="LEVEL=FILE")
    parser.add_argument("--pending", default=None)
    arguments = parser.parse_args()

    root = pathlib.Path(__file__).resolve().parent.parent
    settings_files = {level: root / "flow" / "settings" / f"{level}.toml" for level in arguments.levels}
    for item in arguments.settings:
        level, path = item.split("=", 1)
        settings_files[level] = pathlib.Path(path)
    pending = set()
    if arguments.pending and pathlib.Path(arguments.pending).exists():
        pending = {line.split()[0] for line in pathlib.Path(arguments.pending).read_text().splitlines()
                   if line.strip() and not line.startswith("#")}
    report = Report(pending)

    platform = pathlib.Path(arguments.platform)
    macros = {}
    read_lef(platform / "lef" / "asap7_tech_1x_201209.lef", macros)
    for flavor in ("R", "L", "SL"):
        read_lef(platform / "lef" / f"asap7sc7p5t_28_{flavor}_1x_220121a.lef", macros)
    read_lef(platform / "lef" / "fakeram7_64x256.lef", macros)
    for partition in ("swf_port_group", "swf_planes"):
        abstract = pathlib.Path(arguments.build) / partition / "abstract" / f"{partition}.lef"
        if abstract.exists():
            read_lef(abstract, macros)

    for level in arguments.levels:
        config = flow_settings.load(settings_files[level])
        limits_path = root / "signoff" / f"{level}.limits.toml"
        with open(limits_path, "rb") as handle:
            limits = tomllib.load(handle)
        layout_path = pathlib.Path(arguments.build) / level / f"{arguments.stage}.def"
        if not layout_path.exists():
            report.item(level, "layout", False, f"{layout_path} is missing")
            continue
        check_level(level, config, limits, read_def(layout_path), macros, report)

    print(f"{report.passed} passed, {report.failed} failed")
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
