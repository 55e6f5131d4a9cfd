#!/usr/bin/env python3
import argparse
import re
import sys


def read_def(path):
    cells = {}
    nets = {}
    section = None
    entry = []
    with open(path) as handle:
        text = handle.read()
    for keyword in ("COMPONENTS", "NETS"):
        if not re.search(rf"^\s*{keyword}\s+\d+\s*;", text, re.M):
            sys.exit(f"route_changes: {path} has no {keyword} section")
    for line in text.splitlines():
        stripped = line.strip()
        if section is None:
            if re.match(r"^COMPONENTS\s+\d+", stripped):
                section = "COMPONENTS"
            elif re.match(r"^NETS\s+\d+", stripped):
                section = "NETS"
            continue
        if stripped.startswith("END "):
            if entry:
                sys.exit(f"route_changes: {path}: an entry of {section} does not end: {' '.join(entry)[:200]}")
            section = None
            continue
        entry.append(stripped)
        if not stripped.endswith(";"):
            continue
        body = " ".join(entry)
        entry = []
        if section == "COMPONENTS":
            match = re.match(r"^-\s+(\S+)\s+(\S+)(.*);$", body)
            if not match:
                sys.exit(f"route_changes: {path}: unparsed component: {body[:200]}")
            place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", match.group(3))
            cells[match.group(1)] = (match.group(2), place.groups() if place else None)
        else:
            match = re.match(r"^-\s+(\S+)(.*);$", body)
            if not match:
                sys.exit(f"route_changes: {path}: unparsed net: {body[:200]}")
            name, rest = match.groups()
            pins = set(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", rest.split("+")[0]))
            routed = re.search(r"\+\s+ROUTED\s+(.*?)(?=\s\+\s+(?!ROUTED)[A-Z]+\b|$)", rest)
            segments = frozenset()
            if routed:
                segments = frozenset(" ".join(part.split()) for part in re.split(r"\bNEW\b", routed.group(1)))
            nets[name] = (pins, segments)
    if not cells or not nets:
        sys.exit(f"route_changes: {path}: no cells or no nets read")
    return cells, nets


def main():
    parser = argparse.ArgumentParser(description="Counts the nets that an ECO routed again (touched: on a new, resized "
                                     "or moved cell, or with a pin gained or lost) and the nets whose wires differ "
                                     "between the start and final DEFs. Supply nets are not read.")
    parser.add_argument("start", help="DEF of the start layout")
    parser.add_argument("final", help="DEF after the ECO")
    parser.add_argument("--filler", default="FILLER*,TAPCELL*,DECAP*",
                        help="cell name patterns of fill, which the ECO removes and places again")
    parser.add_argument("--list", help="write the changed, untouched nets' names here")
    arguments = parser.parse_args()

    start_cells, start_nets = read_def(arguments.start)
    final_cells, final_nets = read_def(arguments.final)
    fill = [re.compile(pattern.replace("*", ".*") + "$") for pattern in arguments.filler.split(",")]

    def is_fill(name, master):
        return any(pattern.match(master) or pattern.match(name) for pattern in fill)

    changed_cells = {name for name, (master, place) in final_cells.items()
                     if not is_fill(name, master) and start_cells.get(name) != (master, place)}
    touched = set()
    for name, (pins, _) in final_nets.items():
        if any(cell in changed_cells for cell, _ in pins):
            touched.add(name)
        elif name not in start_nets or start_nets[name][0] != pins:
            touched.add(name)
    touched |= {name for name in start_nets if name not in final_nets}
    changed = {name for name, (_, segments) in final_nets.items()
               if name not in start_nets or start_nets[name][1] != segments}
    changed |= {name for name in start_nets if name not in final_nets}
    untouched = sorted(changed - touched)

    print(f"cells_changed {len(changed_cells)}")
    print(f"nets_touched {len(touched)}")
    print(f"nets_changed {len(changed)}")
    print(f"nets_changed_untouched {len(untouched)}")
    print(f"nets_touched_unchanged {len(touched - changed)}")
    if arguments.list:
        with open(arguments.list, "w") as handle:
            handle.write("".join(f"{name}\n" for name in untouched))


if __name__ == "__main__":
    main()
