#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

SECTIONS = ("COMPONENTS", "PINS", "SPECIALNETS", "NETS", "VIAS")
WIRING = re.compile(r"\+\s+(?:ROUTED|FIXED|COVER|NOSHIELD)\b")


def fail(message):
    print(f"FAIL layer_changes: {message}")
    sys.exit(1)


def read_sections(path):
    """Entries of each section of a DEF by name, as their joined text, in file order."""
    sections = {name: {} for name in SECTIONS}
    section = None
    entry = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                match = re.match(r"^(COMPONENTS|PINS|SPECIALNETS|NETS|VIAS)\s+\d+\s*;", stripped)
                if match:
                    section = match.group(1)
                continue
            if stripped.startswith("END "):
                if entry:
                    fail(f"{path}: an entry of {section} does not end: {' '.join(entry)[:200]}")
                section = None
                continue
            entry.append(stripped)
            if not stripped.endswith(";"):
                continue
            body = " ".join(entry)
            entry = []
            match = re.match(r"^-\s+(\S+)", body)
            if not match:
                fail(f"{path}: unparsed entry of {section}: {body[:200]}")
            sections[section][match.group(1)] = body
    for name in ("COMPONENTS", "NETS"):
        if not sections[name]:
            fail(f"{path} has no {name}")
    return sections


def read_lef_vias(paths):
    layers = {}
    for path in paths:
        via = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "VIA":
                    via = words[1]
                    layers[via] = []
                elif via and len(words) >= 2 and words[0] == "LAYER":
                    layers[via].append(words[1].rstrip(";"))
                elif via and len(words) == 2 and words[0] == "END" and words[1] == via:
                    via = None
    return layers


def def_via_layers(vias):
    layers = {}
    for name, body in vias.items():
        found = re.search(r"\+\s+LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", body)
        if found:
            layers[name] = list(found.groups())
        else:
            layers[name] = sorted(set(re.findall(r"\+\s+(?:RECT|POLYGON)\s+(\S+)", body)))
    return layers


def shapes(body, special):
    """The wiring of one net as hashable shapes: segments, vias, rectangles and polygons."""
    found = set()
    for match in re.finditer(r"\+\s+(RECT|POLYGON)\s+(\S+)((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)", body):
        points = tuple((int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", match.group(3)))
        found.add((match.group(1).lower(), match.group(2), points))
    for part in WIRING.split(body)[1:]:
        part = re.split(r"\s\+\s+(?!SHAPE\b|MASK\b)[A-Z]+\b", part)[0].rstrip(" ;")
        part = re.sub(r"\+\s*SHAPE\s+\S+|\+\s*MASK\s+\d+|\bMASK\s+\d+|\bSTYLE\s+\d+|\bTAPERRULE\s+\S+|\bTAPER\b",
                      " ", part)
        for piece in re.split(r"\bNEW\b", part):
            words = piece.replace("(", " ( ").replace(")", " ) ").split()
            if not words:
                continue
            layer = words[0]
            index = 1
            width = None
            if special and index < len(words) and re.fullmatch(r"\d+", words[index]):
                width = int(words[index])
                index += 1
            points = []
            while index < len(words):
                word = words[index]
                if word in ("(", "RECT"):
                    end = words.index(")", index)
                    values = words[index + (2 if word == "RECT" else 1):end]
                    index = end + 1
                    if word == "RECT":
                        dx1, dy1, dx2, dy2 = (int(value) for value in values)
                        x, y = points[-1]
                        found.add(("rect", layer, ((x + dx1, y + dy1), (x + dx2, y + dy2))))
                        continue
                    if len(values) < 2 or ("*" in values[:2] and not points):
                        fail(f"unparsed point in {piece.strip()[:120]}")
                    x = points[-1][0] if values[0] == "*" else int(values[0])
                    y = points[-1][1] if values[1] == "*" else int(values[1])
                    if len(values) > 2:
                        found.add(("extension", layer, (x, y, values[2])))
                    points.append((x, y))
                elif word == "VIRTUAL":
                    index += 1
                else:
                    found.add(("via", word, points[-1]))
                    index += 1
            for first, second in zip(points, points[1:]):
                found.add(("wire", layer, width, tuple(sorted((first, second)))))
    return found


def shape_layers(shape, via_layers):
    if shape[0] == "via":
        if shape[1] not in via_layers:
            fail(f"via {shape[1]} is defined neither in the DEF nor in the LEFs given")
        return via_layers[shape[1]]
    return [shape[1]]


def pins_of(body):
    head = re.split(r"\s\+\s", body, maxsplit=1)[0]
    return frozenset(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def compare(start, final, via_layers):
    """Per layer, the shapes that only the start or only the final layout has, and the nets that hold them."""
    removed = defaultdict(int)
    added = defaultdict(int)
    nets_by_layer = defaultdict(set)
    changed_nets = set()
    for section, special in (("NETS", False), ("SPECIALNETS", True)):
        names = set(start[section]) | set(final[section])
        for name in names:
            before = start[section].get(name, "")
            after = final[section].get(name, "")
            if before == after:
                continue
            changed_nets.add((section, name))
            old = shapes(before, special) if before else set()
            new = shapes(after, special) if after else set()
            for shape in old - new:
                for layer in shape_layers(shape, via_layers):
                    removed[layer] += 1
                    nets_by_layer[layer].add(name)
            for shape in new - old:
                for layer in shape_layers(shape, via_layers):
                    added[layer] += 1
                    nets_by_layer[layer].add(name)
    return removed, added, nets_by_layer, changed_nets


def layer_order(name):
    match = re.fullmatch(r"([A-Za-z]+)(\d+)", name)
    return (int(match.group(2)), match.group(1)) if match else (99, name)


def main():
    parser = argparse.ArgumentParser(description="Lists, layer by layer, the wiring shapes that differ between two DEFs "
                                     "of one design (segments, vias, patches), and the cells and pins that differ. A via "
                                     "counts on its cut layer and on both of its metals.")
    parser.add_argument("start", help="DEF of the start layout")
    parser.add_argument("final", help="DEF of the changed layout")
    parser.add_argument("--lef", action="append", default=[], help="LEF whose vias the DEFs use (the technology LEF)")
    parser.add_argument("--hold", default="", help="comma-separated layers that must not change")
    parser.add_argument("--nets", help="write the nets with changed wiring here, with their layers")
    arguments = parser.parse_args()

    start = read_sections(arguments.start)
    final = read_sections(arguments.final)
    via_layers = read_lef_vias(arguments.lef)
    via_layers.update(def_via_layers(start["VIAS"]))
    via_layers.update(def_via_layers(final["VIAS"]))

    removed, added, nets_by_layer, changed_nets = compare(start, final, via_layers)
    print(f"{'layer':<6} {'removed':>8} {'added':>8} {'nets':>6}")
    for layer in sorted(set(removed) | set(added), key=layer_order):
        print(f"{layer:<6} {removed[layer]:>8} {added[layer]:>8} {len(nets_by_layer[layer]):>6}")

    cells = {"added": 0, "removed": 0, "moved_or_resized": 0}
    for name in set(start["COMPONENTS"]) | set(final["COMPONENTS"]):
        if name not in final["COMPONENTS"]:
            cells["removed"] += 1
        elif name not in start["COMPONENTS"]:
            cells["added"] += 1
        elif start["COMPONENTS"][name] != final["COMPONENTS"][name]:
            cells["moved_or_resized"] += 1
    pins_changed = sum(start["PINS"].get(name) != final["PINS"].get(name)
                       for name in set(start["PINS"]) | set(final["PINS"]))
    connections = sum(pins_of(start["NETS"].get(name, "")) != pins_of(final["NETS"].get(name, ""))
                      for name in set(start["NETS"]) | set(final["NETS"]))
    print(f"nets_with_changed_wiring {len(changed_nets)}")
    print(f"nets_with_changed_pins {connections}")
    print(f"cells_added {cells['added']}")
    print(f"cells_removed {cells['removed']}")
    print(f"cells_moved_or_resized {cells['moved_or_resized']}")
    print(f"ports_changed {pins_changed}")

    if arguments.nets:
        with open(arguments.nets, "w") as handle:
            for section, name in sorted(changed_nets):
                layers = sorted((layer for layer, names in nets_by_layer.items() if name in names), key=layer_order)
                handle.write(f"{name}\t{section.lower()}\t{','.join(layers) or '-'}\n")

    held = [layer for layer in arguments.hold.split(",") if layer]
    broken = [layer for layer in held if removed[layer] or added[layer]]
    if broken:
        for layer in broken:
            print(f"FAIL layer_changes/{layer}: {removed[layer]} shapes removed and {added[layer]} added, on "
                  f"{', '.join(sorted(nets_by_layer[layer])[:10])}")
        sys.exit(1)
    if held:
        print(f"PASS layer_changes: no shape changed on {','.join(held)}")


if __name__ == "__main__":
    main()
