#!/usr/bin/env python3
import argparse
import re
import sys

from layer_changes import read_sections


def fail(message):
    print(f"FAIL held_route: {message}")
    sys.exit(1)


def normal(text):
    return " ".join(text.split())


def net_entries(path):
    """The lines before the NETS section, its entries as (name, lines), and the lines after it."""
    head, entries, tail = [], [], []
    where = head
    entry = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if where is head and re.match(r"^NETS\s+\d+\s*;", stripped):
                where = entries
                continue
            if where is entries:
                if stripped == "END NETS":
                    where = tail
                    tail.append(line)
                    continue
                entry.append(line)
                if stripped.endswith(";"):
                    match = re.match(r"^\s*-\s+(\S+)", entry[0])
                    if not match:
                        fail(f"{path}: unparsed net entry {entry[0].strip()[:120]}")
                    entries.append((match.group(1), entry))
                    entry = []
                continue
            where.append(line)
    if where is not tail:
        fail(f"{path}: no complete NETS section")
    return head, entries, tail


def clip(line, junction):
    """A branch's wiring statement less the part that runs on its junction segment, which is the reset net's own
    wire already: the statement, its pieces off the segment, or nothing."""
    layer, x0, y0, x1, y1 = junction
    rect = re.match(r"^(\s*)NEW (\S+) \( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \) *\n$", line)
    if rect and rect.group(2) == layer:
        x, y = int(rect.group(3)), int(rect.group(4))
        left, bottom, right, top = (int(value) for value in rect.groups()[4:8])
        inside = x0 <= x + left and x + right <= x1 and y0 <= y + bottom and y + top <= y1
        return [] if inside else [line]
    found = re.match(r"^(\s*)NEW (\S+) \( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (\*|-?\d+) \)\n$", line)
    if not found or found.group(2) != layer:
        return [line]
    indent, _, ax, ay, bx, by = found.groups()
    ax, ay = int(ax), int(ay)
    bx = ax if bx == "*" else int(bx)
    by = ay if by == "*" else int(by)
    half = min(x1 - x0, y1 - y0) // 2
    if ay == by and y1 - y0 == 2 * half and ay == y0 + half:
        low, high, a, b = x0 + half, x1 - half, min(ax, bx), max(ax, bx)
        if a < high and b > low:
            return [f"{indent}NEW {layer} ( {p} {ay} ) ( {q} * )\n" for p, q in ((a, min(b, low)), (max(a, high), b)) if q > p]
    elif ax == bx and x1 - x0 == 2 * half and ax == x0 + half:
        low, high, a, b = y0 + half, y1 - half, min(ay, by), max(ay, by)
        if a < high and b > low:
            return [f"{indent}NEW {layer} ( {ax} {p} ) ( * {q} )\n" for p, q in ((a, min(b, low)), (max(a, high), b)) if q > p]
    return [line]


def wiring(entry):
    found = re.search(r"\+\s+ROUTED\b.*", entry)
    return found.group(0) if found else ""


def main():
    parser = argparse.ArgumentParser(description="Splices the wiring of the changed nets, as the held routing session "
                                     "laid it, into the start layout's DEF, and keeps every other line of it.")
    parser.add_argument("start", help="DEF of the start layout, whose text is kept")
    parser.add_argument("patched", help="DEF of the session that made the change, before routing")
    parser.add_argument("routed", help="DEF of the held routing session, with the changed nets routed")
    parser.add_argument("nets", help="nets that the routing session routed (route NET) and the branches that it added "
                        "to reset nets (branch NET BRANCH INSTANCE PIN LAYER X0 Y0 X1 Y1, the last five its junction)")
    parser.add_argument("output", help="spliced DEF")
    arguments = parser.parse_args()

    routed_names = []
    branches = {}
    with open(arguments.nets) as handle:
        for line in handle:
            fields = line.split()
            if fields and fields[0] == "route" and len(fields) == 2:
                routed_names.append(fields[1])
            elif fields and fields[0] == "branch" and len(fields) == 10:
                junction = (fields[5], *(int(value) for value in fields[6:]))
                branches.setdefault(fields[1], []).append((fields[2], junction))
            elif fields:
                fail(f"{arguments.nets}: unparsed line {line.strip()}")
    changed = routed_names + list(branches)
    if not changed:
        fail(f"{arguments.nets} names no net")

    # The patched layout was written from the start database. Every section
    # but the changed nets must match the start DEF, or the database and the
    # DEF that were copied are not the same layout.
    start = read_sections(arguments.start)
    patched = read_sections(arguments.patched)
    for section in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
        names = set(start[section]) | set(patched[section])
        if section == "NETS":
            names -= set(changed)
        differing = sorted(name for name in names
                           if normal(start[section].get(name, "")) != normal(patched[section].get(name, "")))
        if section == "NETS":
            differing += sorted(name for name in branches
                                if normal(wiring(start[section][name])) != normal(wiring(patched[section][name])))
        if differing:
            fail(f"{section}: {len(differing)} entries of the patched DEF differ from the start DEF, "
                 f"such as {differing[:3]}")

    head, entries, tail = net_entries(arguments.start)
    _, patched_entries, _ = net_entries(arguments.patched)
    _, routed_entries, _ = net_entries(arguments.routed)
    routed = dict(routed_entries)
    missing = [name for name in routed_names + [branch for names in branches.values() for branch, _ in names]
               if name not in routed]
    if missing:
        fail(f"the routing session wrote no entry for {missing[:5]}")
    for name in routed_names:
        if "ROUTED" not in "".join(routed[name]) and len(re.findall(r"\(\s*\S+\s+\S+\s*\)", routed[name][0])) > 1:
            fail(f"net {name} has pins and no wiring after the routing session")

    # A reset net keeps its entry of the patched DEF, with its new pins and
    # its wiring as it was, and takes its branches' wiring after it, written
    # as the router's writer writes the joined net.
    def unend(line):
        if not line.endswith(" ;\n"):
            fail(f"an entry does not end with its line: {line.strip()[:80]}")
        return line[:-3] + "\n"

    patched_lines = dict(patched_entries)
    for name, names in branches.items():
        lines = list(patched_lines[name])
        for branch, junction in names:
            first = next((index for index, line in enumerate(routed[branch]) if "+ ROUTED " in line), None)
            if first is None:
                fail(f"branch {branch} of {name} has no wiring after the routing session")
            statements = list(routed[branch][first:])
            statements[0] = statements[0].replace("+ ROUTED ", "NEW ", 1)
            statements[-1] = unend(statements[-1])
            kept = [piece for line in statements for piece in clip(line, junction)]
            if not kept:
                fail(f"branch {branch} of {name} lies on its junction alone")
            lines[-1] = unend(lines[-1])
            kept[-1] = kept[-1].rstrip("\n") + " ;\n"
            lines += kept
        routed[name] = lines

    # The changed nets take the routed entries in place. New nets go where
    # the router's writer puts them, in the order of their names, when the
    # start DEF is in that order, and after the others if not.
    present = {name for name, _ in entries}
    output = []
    replaced = 0
    for name, lines in entries:
        if name in changed:
            output.append((name, routed[name]))
            replaced += 1
        else:
            output.append((name, lines))
    added = [name for name in changed if name not in present]
    output += [(name, routed[name]) for name in added]
    if [name for name, _ in entries] == sorted(name for name, _ in entries):
        output.sort(key=lambda entry: entry[0])
    output = [lines for _, lines in output]

    with open(arguments.output, "w") as handle:
        handle.writelines(head)
        handle.write(f"NETS {len(output)} ;\n")
        for lines in output:
            handle.writelines(lines)
        handle.writelines(tail)
    print(f"held_route: {replaced} nets replaced, {len(branches)} of them reset nets with "
          f"{sum(len(names) for names in branches.values())} branches, and {len(added)} added in {len(output)} nets, "
          f"written to {arguments.output}")


if __name__ == "__main__":
    main()
