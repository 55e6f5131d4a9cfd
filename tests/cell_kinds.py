import argparse
import collections
import pathlib
import re
import sys

LIBRARY_CELL = re.compile(r"^(?P<family>[A-Z0-9_]+?)(?P<drive>x\w+)?_ASAP7_75t_(R|L|SL)$")

# KIT CELLS BY FAMILY
COMBINATIONAL = {
    "A2O1A1I", "A2O1A1O1I", "AND2", "AND3", "AND4", "AND5", "AO21", "AO211", "AO22", "AO221", "AO222", "AO31",
    "AO32", "AO322", "AO33", "AO331", "AO332", "AO333", "AOI21", "AOI211", "AOI22", "AOI221", "AOI222", "AOI31",
    "AOI311", "AOI32", "AOI321", "AOI322", "AOI33", "AOI331", "AOI332", "AOI333", "FA", "HA", "MAJ", "MAJI",
    "NAND2", "NAND3", "NAND4", "NAND5", "NOR2", "NOR3", "NOR4", "NOR5", "O2A1O1I", "OA21", "OA211", "OA22",
    "OA221", "OA222", "OA31", "OA33", "OA331", "OA332", "OA333", "OAI21", "OAI211", "OAI22", "OAI221", "OAI222",
    "OAI31", "OAI311", "OAI32", "OAI321", "OAI322", "OAI33", "OAI331", "OAI332", "OAI333", "OR2", "OR3", "OR4",
    "OR5", "XNOR2", "XOR2",
}
BUFFERS = {"BUF", "HB1", "HB2", "HB3", "HB4"}
INVERTERS = {"INV", "CKINVDC"}
SCAN_FLOPS = {"SDFH", "SDFL"}
OTHER_REGISTERS = {"DFFASRHQN", "DFFHQ", "DFFHQN", "DFFLQ", "DFFLQN", "DHL", "DLL"}
CLOCK_GATES = {"ICG"}
TIES = {"TIEHI", "TIELO"}
TAPS = {"TAPCELL", "TAPCELL_WITH_FILLER"}
FILLERS = {"FILLER"}
DECAPS = {"DECAP"}

# Kinds in table order. The last five are no placed cells, as sign-off counts them.
KINDS = [
    ("logic", "logic from synthesis"),
    ("logic_rebuilt", "logic rebuilt by setup repair"),
    ("scan_flops", "registers, scan flops"),
    ("other_registers", "registers, other flops and latches"),
    ("scan_enable", "scan enable buffer trees"),
    ("clock_buffers", "clock tree buffers and inverters"),
    ("clock_gates", "clock gates"),
    ("hold_sram", "hold buffers at SRAM inputs"),
    ("hold_scan", "hold buffers at scan inputs"),
    ("hold_other", "hold buffers elsewhere"),
    ("repair_buffers", "repair buffers (setup, slew, load, wire)"),
    ("port_buffers", "port buffers"),
    ("ties", "tie cells"),
    ("spare_gates", "spare gates"),
    ("spare_flops", "spare flip-flops (scan)"),
    ("spare_ties", "spare ties"),
    ("taps", "taps and row ends"),
    ("fill", "filler cells"),
    ("decaps", "decap cells"),
    ("macros", "SRAM macros"),
    ("partitions", "partition instances"),
]
NOT_PLACED = {"taps", "fill", "decaps", "macros", "partitions"}

# FLOW-NAMED CELLS
# Each flow step names the cells it adds, and each name allows only the
# families that step can add.
FLOW_NAMES = [
    (re.compile(r"^clkbuf_"), "clock_buffers", BUFFERS | INVERTERS),
    (re.compile(r"^clk(load|inv)\d*_"), "clock_buffers", BUFFERS | INVERTERS),
    (re.compile(r"^hold\d+$"), "hold", BUFFERS),
    (re.compile(r"^(rebuffer|split|load_slew|max_cap|max_length|fanout|wire)\d+$"), "repair_buffers", BUFFERS | INVERTERS),
    (re.compile(r"^(remap|clone)\d+$"), "logic_rebuilt", COMBINATIONAL | BUFFERS | INVERTERS),
    (re.compile(r"^(input|output)\d+$"), "port_buffers", BUFFERS),
    (re.compile(r"^(scan_enable|scan_en_ring)_\d+_\d+$"), "scan_enable", BUFFERS),
]
# Spare clusters: each cell's name gives its place in the cluster, and each
# place allows one family.
SPARE_NAMES = re.compile(r"^spare_\d+_(?P<place>[a-z0-9]+?)(_\d)?$")
SPARE_PLACES = {
    "nand2": ("spare_gates", "NAND2"), "nor2": ("spare_gates", "NOR2"), "inv": ("spare_gates", "INV"),
    "and2": ("spare_gates", "AND2"), "or2": ("spare_gates", "OR2"), "xor2": ("spare_gates", "XOR2"),
    "aoi22": ("spare_gates", "AOI22"), "nand4": ("spare_gates", "NAND4"), "nor4": ("spare_gates", "NOR4"),
    "buf": ("spare_gates", "BUF"), "flop": ("spare_flops", "SDFH"), "tie": ("spare_ties", "TIELO"),
}
PHYSICAL_NAMES = re.compile(r"^(PHY_EDGE_ROW_|TAP_TAPCELL_ROW_|FILLER_|DECAP_)")

# Synthesis keeps RTL names (hierarchical, escaped or with a cell suffix) and
# numbers the cells that it makes itself.
SYNTHESIS_NAMES = re.compile(r"^_\d+_$|[.$\\\[]")


class KindError(Exception):
    def __init__(self, item, detail):
        super().__init__(detail)
        self.item = item
        self.detail = detail


# LEF
def read_lef(path, macros):
    name = None
    pin = None
    for line in pathlib.Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            name = words[1]
            macros[name] = {"class": "", "pins": {}}
        elif name and words[0] == "CLASS" and not pin:
            macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
        elif name and words[0] == "PIN":
            pin = words[1]
            macros[name]["pins"][pin] = ""
        elif name and pin and words[0] == "DIRECTION":
            macros[name]["pins"][pin] = words[1].rstrip(";")
        elif name and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
            name = None


# DEF
def read_def(path):
    """Components as {name: master} and nets as {net: [(instance, pin)]}."""
    components = {}
    nets = {}
    declared = None
    section = None
    net = None
    connecting = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
                if section == "COMPONENTS":
                    declared = int(words[1])
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "COMPONENTS":
                if words[0] == "-":
                    if len(words) < 3:
                        raise KindError("components", f"{path}:{number}: component without a master")
                    components[words[1].replace("\\", "")] = words[2]
                elif words[0] != "+" and words[0] != ";":
                    raise KindError("components", f"{path}:{number}: unparsed line: {line.strip()}")
            elif section == "NETS":
                if words[0] == "-":
                    net = words[1]
                    nets[net] = []
                    connecting = True
                    text = line.split(None, 2)[2] if len(words) > 2 else ""
                elif connecting:
                    text = line
                else:
                    continue
                cut = min([position for position in (text.find("+"), text.find(";")) if position >= 0], default=-1)
                if cut >= 0:
                    text = text[:cut]
                    connecting = False
                for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text):
                    nets[net].append((instance.replace("\\", ""), pin.replace("\\", "")))
    if declared is None:
        raise KindError("components", f"{path} has no COMPONENTS section")
    if declared != len(components):
        raise KindError("components", f"{path} declares {declared} components and holds {len(components)}")
    return components, nets


# CLASSIFICATION
def master_kind(master, macros, levels):
    if master in levels:
        return "partition"
    if master not in macros:
        return None
    if macros[master]["class"].startswith("BLOCK"):
        return "macro" if master.startswith("fakeram") else None
    match = LIBRARY_CELL.match(master)
    if not match:
        return None
    family = match.group("family")
    for families, kind in ((COMBINATIONAL, "logic"), (BUFFERS, "buffer"), (INVERTERS, "inverter"),
                           (SCAN_FLOPS, "scan_flop"), (OTHER_REGISTERS, "register"), (CLOCK_GATES, "clock_gate"),
                           (TIES, "tie"), (TAPS, "tap"), (FILLERS, "fill"), (DECAPS, "decap")):
        if family in families:
            return kind
    return None


def family_of(master):
    match = LIBRARY_CELL.match(master)
    return match.group("family") if match else master


def classify_instance(name, master, macros, levels):
    kind = master_kind(master, macros, levels)
    if kind is None:
        raise KindError("masters", f"unknown master {master} (instance {name})")
    spare = SPARE_NAMES.match(name)
    if spare:
        if spare.group("place") not in SPARE_PLACES:
            raise KindError("names", f"{name} names no place in a spare cluster")
        spare_kind, family = SPARE_PLACES[spare.group("place")]
        if family_of(master) != family:
            raise KindError("names", f"{name} is a {master}, where its spare cluster takes the family {family}")
        return spare_kind
    if kind in ("partition", "macro", "tap", "fill", "decap", "tie", "scan_flop", "register", "clock_gate"):
        if kind in ("tap", "fill", "decap") and not PHYSICAL_NAMES.match(name):
            raise KindError("names", f"{name} is a {master} under a name that no fill or tap step gives")
        return {"partition": "partitions", "macro": "macros", "tap": "taps", "fill": "fill", "decap": "decaps",
                "tie": "ties", "scan_flop": "scan_flops", "register": "other_registers",
                "clock_gate": "clock_gates"}[kind]
    for pattern, flow_kind, families in FLOW_NAMES:
        if pattern.search(name):
            if family_of(master) not in families:
                raise KindError("names", f"{name} is a {master}, which the step that names it does not add")
            return flow_kind
    if SYNTHESIS_NAMES.search(name):
        return "logic"
    raise KindError("names", f"{name} ({master}) has a name that neither synthesis nor a known flow step gives")


def hold_targets(components, nets, macros, levels):
    """Splits the hold buffers by what their chains end on: SRAM inputs, scan inputs or other pins."""
    output_net = {}
    loads = collections.defaultdict(list)
    for net, pins in nets.items():
        for instance, pin in pins:
            if instance == "PIN":
                loads[net].append((instance, pin, "PORT"))
                continue
            master = components.get(instance)
            if master is None:
                raise KindError("nets", f"net {net} names {instance}, which is no component")
            direction = macros[master]["pins"].get(pin, "") if master in macros else ""
            if master in macros and pin not in macros[master]["pins"]:
                raise KindError("nets", f"net {net} names pin {pin} of {instance}, which {master} lacks")
            if direction == "OUTPUT":
                output_net[instance] = net
            else:
                loads[net].append((instance, pin, direction))
    split = {}
    holds = [name for name in components if re.match(r"^hold\d+$", name)]
    for hold in holds:
        ends = set()
        frontier = [hold]
        seen = set()
        while frontier:
            instance = frontier.pop()
            if instance in seen:
                continue
            seen.add(instance)
            net = output_net.get(instance)
            if net is None:
                raise KindError("nets", f"hold buffer {instance} drives no net")
            for load, pin, direction in loads[net]:
                if re.match(r"^hold\d+$", load):
                    frontier.append(load)
                elif direction == "PORT":
                    ends.add("other")
                elif master_kind(components[load], macros, levels) == "macro" and direction == "INPUT":
                    ends.add("sram")
                elif master_kind(components[load], macros, levels) == "scan_flop" and pin == "SI":
                    ends.add("scan")
                else:
                    ends.add("other")
        if not ends:
            raise KindError("nets", f"hold buffer {hold} reaches no load")
        if "sram" in ends:
            split[hold] = "hold_sram" if ends == {"sram"} else "hold_shared"
        else:
            split[hold] = "hold_scan" if ends == {"scan"} else "hold_other"
    return split


def count_level(level, path, macros, levels):
    components, nets = read_def(path)
    counts = collections.Counter()
    hold_split = hold_targets(components, nets, macros, levels)
    for name, master in components.items():
        kind = classify_instance(name, master, macros, levels)
        if kind == "hold":
            kind = hold_split[name]
            if kind == "hold_shared":
                raise KindError("hold", f"hold buffer {name} feeds SRAM inputs and other pins alike")
        counts[kind] += 1
    if sum(counts.values()) != len(components):
        raise KindError("components", f"{sum(counts.values())} of {len(components)} components classified")
    instances = collections.Counter(master for master in components.values() if master in levels)
    resized = sum(1 for name, master in components.items()
                  if family_of(master).startswith("HB") and not re.match(r"^hold\d+$", name))
    return counts, instances, resized


# TABLE
def table(columns, rows):
    widths = [max(len(str(row[index])) for row in [columns] + rows) for index in range(len(columns))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(text).ljust(width) for text, width in zip(columns, widths)).rstrip(), rule]
    for row in rows:
        cells = [str(row[0]).ljust(widths[0])] + [str(text).rjust(width) for text, width in zip(row[1:], widths[1:])]
        lines.append(" ".join(cells).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def number(value):
    return f"{value:,}"


def main():
    parser = argparse.ArgumentParser(description="Count each level's final cells by kind.")
    parser.add_argument("--level", action="append", required=True, metavar="NAME=DEF",
                        help="a level's final DEF, partitions first and the top last")
    parser.add_argument("--lef", action="append", required=True, help="cell, macro and partition LEF files")
    parser.add_argument("--out", help="also write the table to this file")
    arguments = parser.parse_args()

    levels = {}
    for item in arguments.level:
        name, path = item.split("=", 1)
        levels[name] = pathlib.Path(path)
    top = list(levels)[-1]

    failed = 0
    macros = {}
    for path in arguments.lef:
        if not pathlib.Path(path).exists():
            print(f"FAIL cell_kinds/lef: {path} is missing")
            return 1
        read_lef(path, macros)

    counts = {}
    instances = collections.Counter()
    for level, path in levels.items():
        if not path.exists():
            print(f"FAIL cell_kinds/{level}/layout: {path} is missing")
            failed += 1
            continue
        try:
            counts[level], level_instances, resized = count_level(level, path, macros, set(levels))
        except KindError as error:
            print(f"FAIL cell_kinds/{level}/{error.item}: {error.detail}")
            failed += 1
            continue
        if level == top:
            instances = level_instances
        placed = sum(count for kind, count in counts[level].items() if kind not in NOT_PLACED)
        print(f"PASS cell_kinds/{level}: {placed} placed cells in {len(counts[level])} kinds, "
              f"{resized} buffers outside hold repair's names on hold cells (HB)")
    if failed:
        return 1

    partitions = [level for level in levels if level != top]
    for level in partitions:
        if instances[level] == 0:
            print(f"FAIL cell_kinds/{top}/instances: the top places no {level}")
            return 1
    slice_counts = collections.Counter(counts[top])
    for level in partitions:
        for kind, count in counts[level].items():
            slice_counts[kind] += count * instances[level]

    columns = ["Kind"] + [f"{level} x{instances[level]}" if instances[level] > 1 else level for level in partitions] \
        + [top] + (["slice"] if partitions else [])
    rows = []
    for kind, label in KINDS:
        values = [counts[level][kind] for level in levels] + ([slice_counts[kind]] if partitions else [])
        if kind in NOT_PLACED and kind != "taps" and not any(values[:len(levels)]) or kind == "ties" and not any(values):
            continue
        if kind == "taps":
            placed = [sum(count for name, count in counts[level].items() if name not in NOT_PLACED) for level in levels]
            if partitions:
                placed.append(sum(count for name, count in slice_counts.items() if name not in NOT_PLACED))
            rows.append(["placed cells"] + [number(value) for value in placed])
        rows.append([label] + [number(value) for value in values])
    text = table(columns, rows)
    print(text)
    if arguments.out:
        pathlib.Path(arguments.out).write_text(text + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
