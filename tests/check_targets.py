import argparse
import json
import math
import pathlib
import re
import statistics
import sys

from report import Report, read_pending, sha256

PARTITIONS = ("swf_port_group", "swf_planes")
TOP = "swf_slice"
LEVELS = (*PARTITIONS, TOP)
PHYSICAL_ONLY = re.compile(r"^(FILLER|DECAP|TAPCELL)")
WEST_PORTS = re.compile(r"^(clk|ring_clk|rst_n|ring_rst_n|ring_in_\w+|ring_out_\w+|scan_en|scan_en_ring|scan_in|scan_out)$")
CELL_PORTS = re.compile(r"^(ingress|egress)_(valid|ready|first|data)$")


# LEF AND DEF
def read_lef(path, macros):
    name = None
    for line in pathlib.Path(path).read_text().splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            name = words[1]
            macros[name] = {"size": None, "class": ""}
        elif name and words and words[0] == "CLASS" and not macros[name]["class"]:
            macros[name]["class"] = words[1].rstrip(";")
        elif name and len(words) >= 4 and words[0] == "SIZE":
            macros[name]["size"] = (float(words[1]), float(words[3]))
        elif name and len(words) >= 2 and words[0] == "END" and words[1] == name:
            name = None


def section(text, name):
    start = re.search(rf"^{name}\s+\d+\s*;", text, flags=re.M)
    if not start:
        return None
    end = text.find(f"\nEND {name}", start.end())
    if end < 0:
        raise ValueError(f"the DEF's {name} section has no end")
    return text[start.end():end]


def read_def(path):
    text = pathlib.Path(path).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        raise ValueError("the DEF has no units or die area")
    scale = float(units.group(1))
    layout = {"die": [int(value) / scale for value in die.groups()], "rows": [], "components": [], "pins": {}}
    for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                             text, flags=re.M):
        x, y, count, repeat, step_x, _ = (int(value) for value in match.groups())
        layout["rows"].append((x / scale, y / scale, (x + count * step_x) / scale))
    components = section(text, "COMPONENTS")
    if components is None:
        raise ValueError("the DEF has no COMPONENTS section")
    for statement in components.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", statement, flags=re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", rest)
        layout["components"].append({
            "name": name.replace("\\", ""), "master": master,
            "x": int(place.group(1)) / scale if place else None, "y": int(place.group(2)) / scale if place else None,
            "orientation": place.group(3) if place else None})
    pins = section(text, "PINS") or ""
    for statement in pins.split(";"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", statement)
        if not match or re.search(r"USE\s+(POWER|GROUND)", statement):
            continue
        place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        layout["pins"][match.group(1).replace("\\", "")] = \
            (int(place.group(1)) / scale, int(place.group(2)) / scale) if place else None
    return layout


def core_box(layout):
    rows = layout["rows"]
    heights = sorted({round(y, 4) for _, y, _ in rows})
    row_height = min(upper - lower for lower, upper in zip(heights, heights[1:]))
    return (min(x for x, _, _ in rows), min(y for _, y, _ in rows),
            max(right for _, _, right in rows), max(y for _, y, _ in rows) + row_height)


# TARGETS ON THE LAYOUT
def utilization(level, layout, macros, target, report, signoff_figure):
    area = 0.0
    for component in layout["components"]:
        master = component["master"]
        if master.startswith(("FILLER", "DECAP")):
            continue
        area += macros[master]["size"][0] * macros[master]["size"][1]
    left, bottom, right, top = core_box(layout)
    percent = 100.0 * area / ((right - left) * (top - bottom))
    also = f", sign-off's figure {signoff_figure:.1f}%" if signoff_figure is not None else ""
    report.item(f"{level}/utilization", percent >= target - 0.5,
                f"{percent:.1f}% of the {right - left:.3f} x {top - bottom:.3f} um core with cells, taps and macros, "
                f"target {target:.0f}%{also}")


def threshold_counts(layout, macros):
    counts = {"R": 0, "L": 0, "SL": 0}
    for component in layout["components"]:
        master = component["master"]
        if PHYSICAL_ONLY.match(master) or macros[master]["class"] == "BLOCK":
            continue
        match = re.search(r"_ASAP7_75t_(R|L|SL)$", master)
        if not match:
            raise ValueError(f"cell {component['name']} of master {master} has no threshold in its name")
        counts[match.group(1)] += 1
    return counts


def slvt(name, counts, limit, report):
    total = sum(counts.values())
    share = 100.0 * counts["SL"] / total if total else math.inf
    report.item(f"{name}/slvt_share", share <= limit,
                f"{counts['SL']} SLVT of {total} cells, {share:.1f}%, limit {limit:.0f}%")


def partition_boxes(layout, macros):
    boxes = {}
    for component in layout["components"]:
        if component["master"] in PARTITIONS:
            width, height = macros[component["master"]]["size"]
            if component["orientation"] in ("E", "W", "FE", "FW"):
                width, height = height, width
            boxes[component["name"]] = (component["x"], component["y"], component["x"] + width, component["y"] + height)
    return boxes


def channels(boxes, limit, report):
    found = []
    names = sorted(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a, b = boxes[first], boxes[second]
            for axis in (0, 1):
                other = 1 - axis
                overlap = min(a[other + 2], b[other + 2]) - max(a[other], b[other])
                if overlap <= 0:
                    continue
                low, high = (a, b) if a[axis] <= b[axis] else (b, a)
                gap = high[axis] - low[axis + 2]
                between = [name for name, box in boxes.items() if name not in (first, second) and
                           min(box[other + 2], a[other + 2], b[other + 2]) - max(box[other], a[other], b[other]) > 0 and
                           box[axis] >= low[axis + 2] - 1e-6 and box[axis + 2] <= high[axis] + 1e-6]
                if not between:
                    found.append((first, second, "horizontal" if axis == 1 else "vertical", gap))
    if not found:
        report.item(f"{TOP}/channels", False, f"no two partitions face each other among {names}")
        return
    worst = max(gap for *_, gap in found)
    least = min(gap for *_, gap in found)
    text = ", ".join(f"{first}|{second} {gap:.3f}" for first, second, _, gap in found)
    report.item(f"{TOP}/channels", worst <= limit + 1e-6 and least >= 0.0,
                f"{len(found)} channels from {least:.3f} to {worst:.3f} um, limit {limit:.0f} um ({text})")


def outline(layout, ratio, tolerance, report):
    left, bottom, right, top = layout["die"]
    width, height = right - left, top - bottom
    aspect = max(width, height) / min(width, height)
    report.item(f"{TOP}/outline", abs(aspect - ratio) <= tolerance and width >= height,
                f"die {width:.3f} x {height:.3f} um, {aspect:.2f} to 1, target about {ratio} to 1 (within {tolerance})")


def port_sides(layout, report):
    left, bottom, right, top = layout["die"]
    wrong = []
    unplaced = []
    means = {"north": {}, "south": {}}
    for name, place in layout["pins"].items():
        match = re.match(r"(\w+?)(?:\[(\d+)\])?$", name)
        bus, index = match.group(1), int(match.group(2) or 0)
        if place is None:
            unplaced.append(name)
            continue
        x, y = place
        distances = {"west": x - left, "east": right - x, "south": y - bottom, "north": top - y}
        side = min(distances, key=distances.get)
        if CELL_PORTS.match(bus):
            port = index // 64 if bus.endswith("_data") else index
            want = "north" if port < 8 else "south"
            means[want].setdefault(port, []).append(x)
        elif WEST_PORTS.match(bus):
            want = "west"
        else:
            wrong.append(f"{name} has no side in the requirements")
            continue
        if side != want:
            wrong.append(f"{name} on the {side}, not the {want}")
    order = []
    for side, ports in means.items():
        ranked = sorted(ports, key=lambda port: statistics.mean(ports[port]))
        if ranked != sorted(ports):
            order.append(f"{side} edge reads {ranked} from west to east")
    report.item(f"{TOP}/port_sides", not wrong and not unplaced and not order and means["north"] and means["south"],
                f"{len(layout['pins'])} signal pins, ports 0 to 7 north and 8 to 15 south in order from west to east, "
                f"clocks, resets, ring and scan west; {len(wrong)} misplaced {wrong[:3]}, {len(unplaced)} unplaced, {order}")


# PORT REGISTER CLOCKS FROM FLAT TIMING
def port_clocks(folder, corners, window_ps, final_netlists, report):
    inputs_path = folder / "inputs.json"
    if not inputs_path.is_file():
        report.item("port_clocks", False, f"flat timing has not run: {inputs_path} is missing", may_pend=False)
        return
    inputs = json.loads(inputs_path.read_text())
    stale = [level for level, path in final_netlists.items()
             if not pathlib.Path(path).is_file() or inputs["levels"].get(level, {}).get("netlist") != path or
             inputs["levels"][level].get("sha256") != sha256(path)]
    if stale or not inputs.get("parasitics"):
        reason = f"the netlists of {', '.join(stale)} are not the final ones that it timed" if stale else \
            "it ran without every level's parasitics"
        report.item("port_clocks", False, f"flat timing cannot stand for the clocks: {reason}", may_pend=False)
        return
    for corner in corners:
        path = folder / f"func_{corner}" / "port_clocks.tsv"
        if not path.is_file():
            report.item(f"port_clocks_{corner}", False, f"{path} is missing", may_pend=False)
            continue
        arrivals = {}
        for line in path.read_text().splitlines()[1:]:
            pin, early, late = line.split("\t")
            arrivals[pin] = (float(early) + float(late)) / 2
        groups = {}
        for pin, arrival in arrivals.items():
            groups.setdefault(pin.split("/")[0] if pin.startswith("u_port_group_") else "top", []).append(arrival)
        if len([name for name in groups if name.startswith("u_port_group_")]) != 4:
            report.item(f"port_clocks_{corner}", False, f"port registers found in {sorted(groups)}, not in four port groups",
                        may_pend=False)
            continue
        mean = statistics.mean(arrivals.values())
        furthest = max(abs(value - mean) for value in arrivals.values())
        spread = max(arrivals.values()) - min(arrivals.values())
        per_group = ", ".join(f"{name} {statistics.mean(values):.1f}" for name, values in sorted(groups.items()))
        report.item(f"port_clocks_{corner}", furthest <= window_ps,
                    f"{len(arrivals)} port registers, insertion {mean:.1f} ps on average ({per_group}), skew {spread:.1f} ps, "
                    f"furthest {furthest:.1f} ps from the mean, window {window_ps:.0f} ps")


# STATIC IR DROP OVER THE LEVELS
# A level's figure is the drop of its worst rail, so the sum of the top's and
# the worst partition's figures bounds the drop of every rail.
def level_drop(data):
    check = data.get("checks", {}).get("ir")
    if not isinstance(check, dict) or check.get("status") not in ("pass", "fail"):
        raise ValueError(f"its ir check did not run ({check.get('status') if isinstance(check, dict) else 'absent'})")
    figure = data.get("figures", {}).get("ir_drop_pct", check.get("figures", {}).get("ir_drop_pct"))
    if figure is None:
        raise ValueError("it has no figure ir_drop_pct")
    return float(figure)


def ir_drop(reports, layouts, limit, budgets, report):
    drops = {}
    stale = []
    for level in LEVELS:
        path = reports.get(level)
        if not path or not pathlib.Path(path).is_file():
            report.item("ir_drop", False, f"no sign-off report for {level} at {path}", may_pend=False)
            return
        try:
            data = json.loads(pathlib.Path(path).read_text())
            drops[level] = level_drop(data)
        except (ValueError, KeyError, AttributeError) as error:
            report.item("ir_drop", False, f"{path} cannot stand for the drop: {error}", may_pend=False)
            return
        layout = layouts.get(level)
        recorded = data.get("inputs", {}).get(layout)
        if not layout or not pathlib.Path(layout).is_file() or recorded != sha256(layout):
            stale.append(f"{path} was not run on the present {layout}")
    partition = max(PARTITIONS, key=lambda level: drops[level])
    total = drops[TOP] + drops[partition]
    levels = ", ".join(f"{level} {drops[level]:.2f}% (budget {budgets[level]:.0f}%)" for level in LEVELS)
    report.item("ir_drop", total <= limit,
                f"worst rail of the top {drops[TOP]:.2f}% plus {partition} {drops[partition]:.2f}% is {total:.2f}%, "
                f"limit {limit:.0f}% a rail; {levels}")
    report.item("ir_reports", not stale, "every level's sign-off report was run on the layout judged here" if not stale
                else "; ".join(stale), may_pend=False)


def main():
    parser = argparse.ArgumentParser(description="Hold the slice to the targets that sign-off does not measure.")
    parser.add_argument("--def", dest="layouts", action="append", default=[], metavar="LEVEL=FILE", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--abstract", action="append", default=[], metavar="LEVEL=FILE", help="a partition's LEF view")
    parser.add_argument("--report", action="append", default=[], metavar="LEVEL=FILE", help="a level's sign-off report")
    parser.add_argument("--flat-timing", help="folder of the flat timing run")
    parser.add_argument("--final-netlist", action="append", default=[], metavar="LEVEL=FILE")
    parser.add_argument("--pending")
    # The requirements' targets
    parser.add_argument("--utilization", action="append", default=["swf_port_group=56", "swf_planes=54"])
    parser.add_argument("--channel-um", type=float, default=10.0)
    parser.add_argument("--slvt-pct", type=float, default=35.0)
    parser.add_argument("--aspect", type=float, default=1.2)
    parser.add_argument("--aspect-tolerance", type=float, default=0.1)
    parser.add_argument("--window-ps", type=float, default=30.0,
                        help="distance of every port register's clock from the mean, the kit's port-skew window")
    parser.add_argument("--ir-pct", type=float, default=3.0)
    arguments = parser.parse_args()

    report = Report("check_targets", read_pending(arguments.pending))
    layouts = dict(entry.split("=", 1) for entry in arguments.layouts)
    abstracts = dict(entry.split("=", 1) for entry in arguments.abstract)
    reports = dict(entry.split("=", 1) for entry in arguments.report)
    targets = {level: float(value) for level, value in (entry.split("=", 1) for entry in arguments.utilization)}

    # LIBRARIES
    platform = pathlib.Path(arguments.platform)
    macros = {}
    lefs = [platform / "lef" / f"asap7sc7p5t_28_{flavor}_1x_220121a.lef" for flavor in ("R", "L", "SL")]
    lefs += [platform / "lef" / "fakeram7_64x256.lef", *(pathlib.Path(path) for path in abstracts.values())]
    missing = [str(path) for path in lefs if not path.is_file()]
    if missing:
        report.item("views", False, f"missing {', '.join(missing)}", may_pend=False)
        return report.finish()
    for path in lefs:
        read_lef(path, macros)

    # EACH LEVEL'S LAYOUT
    counts = {}
    groups = planes = 0
    for level in LEVELS:
        path = layouts.get(level)
        if not path or not pathlib.Path(path).is_file():
            report.item(f"{level}/layout", False, f"no layout at {path}", may_pend=False)
            continue
        try:
            layout = read_def(path)
            unknown = sorted({component["master"] for component in layout["components"]} - set(macros))
            if unknown:
                raise ValueError(f"masters without a LEF view: {unknown[:5]}")
            counts[level] = threshold_counts(layout, macros)
        except (ValueError, KeyError, IndexError) as error:
            report.item(f"{level}/layout", False, f"{path} cannot be read: {error}", may_pend=False)
            continue
        print(f"INFO check_targets/{level}: layout {path}")
        signoff_figure = None
        if level in reports and pathlib.Path(reports[level]).is_file():
            signoff_figure = json.loads(pathlib.Path(reports[level]).read_text()).get("figures", {}).get("utilisation_pct")
        if level in targets:
            utilization(level, layout, macros, targets[level], report, signoff_figure)
        # The SLVT limit is the slice's, so a level's own share is only reported.
        level_total = sum(counts[level].values())
        print(f"INFO check_targets/{level}/slvt_share: {counts[level]['SL']} SLVT of {level_total} cells")
        if level == TOP:
            boxes = partition_boxes(layout, macros)
            instances = sorted(boxes)
            report.item(f"{TOP}/partitions", len(boxes) == 5, f"{len(boxes)} partitions placed: {instances}",
                        may_pend=False)
            channels(boxes, arguments.channel_um, report)
            outline(layout, arguments.aspect, arguments.aspect_tolerance, report)
            port_sides(layout, report)
            groups = sum(1 for component in layout["components"] if component["master"] == "swf_port_group")
            planes = sum(1 for component in layout["components"] if component["master"] == "swf_planes")

    # WHOLE SLICE
    if len(counts) == len(LEVELS):
        whole = {flavor: counts[TOP][flavor] + groups * counts["swf_port_group"][flavor] +
                 planes * counts["swf_planes"][flavor] for flavor in counts[TOP]}
        slvt("slice", whole, arguments.slvt_pct, report)
    else:
        report.item("slice/slvt_share", False, "not every level's layout could be read", may_pend=False)

    # TIMING AND POWER OVER THE LEVELS
    if not arguments.flat_timing:
        report.item("port_clocks", False, "no flat timing run was named, so the port registers' clocks are not judged",
                    may_pend=False)
    else:
        finals = dict(entry.split("=", 1) for entry in arguments.final_netlist)
        port_clocks(pathlib.Path(arguments.flat_timing), ["SS", "FF"], arguments.window_ps, finals, report)
    ir_drop(reports, layouts, arguments.ir_pct, {"swf_slice": 2.0, "swf_port_group": 1.0, "swf_planes": 1.0}, report)

    return report.finish()


if __name__ == "__main__":
    sys.exit(main())
