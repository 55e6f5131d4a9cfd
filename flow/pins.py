import argparse
import bisect
import csv
import math
import pathlib
import re
import sys

import settings as flow_settings

EDGE_LAYER_DIRECTION = {"north": "x", "south": "x", "east": "y", "west": "y"}
CROSSED_BUSES = ("deliver_valid", "deliver_data")


def read_tracks(path):
    tracks = {}
    pattern = re.compile(r"make_tracks\s+(\S+)\s+-x_offset\s+(\S+)\s+-x_pitch\s+(\S+)\s+-y_offset\s+(\S+)\s+-y_pitch\s+(\S+)")
    for line in pathlib.Path(path).read_text().splitlines():
        match = pattern.match(line.strip())
        if match and match.group(1) not in tracks:
            tracks[match.group(1)] = {
                "x": (float(match.group(2)), float(match.group(3))),
                "y": (float(match.group(4)), float(match.group(5))),
            }
    return tracks


def read_ports(netlist, module):
    text = pathlib.Path(netlist).read_text()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    match = re.search(rf"\bmodule\s+{re.escape(module)}\b(.*?)\bendmodule\b", text, flags=re.S)
    if not match:
        sys.exit(f"pins: module {module} not found in {netlist}")
    body = match.group(1)
    ports = {}
    declaration = re.compile(r"\b(input|output|inout)\b\s*(?:wire|logic|reg)?\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;()]*)")
    for statement in re.split(r"[;()]", body):
        found = declaration.search(statement)
        if not found:
            continue
        direction, has_range, msb, lsb, names = found.groups()
        for name in re.split(r"[\s,]+", names.strip()):
            name = name.lstrip("\\")
            if not name or name in ("input", "output", "inout"):
                continue
            if has_range:
                ports[name] = (direction, int(msb), int(lsb))
            else:
                ports[name] = (direction, None, None)
    if not ports:
        sys.exit(f"pins: no ports found for {module} in {netlist}")
    return ports


def bits(ports, name, element=None, elements=None):
    if name not in ports:
        sys.exit(f"pins: port {name} is not in the netlist")
    _, msb, lsb = ports[name]
    if msb is None:
        return [name]
    low, high = min(msb, lsb), max(msb, lsb)
    width = high - low + 1
    if element is None:
        return [f"{name}[{index}]" for index in range(low, high + 1)]
    if width % elements:
        sys.exit(f"pins: {name} has {width} bits, not a multiple of {elements}")
    size = width // elements
    return [f"{name}[{low + element * size + index}]" for index in range(size)]


def slice_pins(ports, group, port, port_count, plane_count):
    names = []
    for plane in range(plane_count):
        for bus in group.get("by_plane", []):
            names += bits(ports, bus, plane * port_count + port, port_count * plane_count)
    for bus in group.get("buses", []):
        names += bits(ports, bus, port, port_count)
    return names


def on_track(value, offset, pitch):
    return offset + round((value - offset) / pitch) * pitch


def spread(names, low, high, offset, pitch, min_tracks):
    tracks = math.floor((high - low) / pitch)
    step = tracks // max(len(names), 1)
    if step < min_tracks:
        sys.exit(f"pins: {len(names)} pins do not fit between {low:.3f} and {high:.3f} at {min_tracks} tracks apart")
    used = step * (len(names) - 1)
    first = on_track((low + high) / 2 - used * pitch / 2, offset, pitch)
    return [(name, round(first + index * step * pitch, 4)) for index, name in enumerate(names)]


def pitch_for(tracks, layer, edge):
    return tracks[layer][EDGE_LAYER_DIRECTION[edge]]


def place_groups(config, ports, tracks, width, height, followed=None, cross_at="midline"):
    placed = []
    crossed_pins = []
    port_count = config.get("ports", 1)
    plane_count = config.get("planes", 1)
    pin_settings = config["pins"]
    min_tracks = pin_settings.get("min_pitch_tracks", 2)
    for group in pin_settings["group"]:
        edge = group["edge"]
        layer = pin_settings[f"{edge}_layer"]
        offset, pitch = pitch_for(tracks, layer, edge)
        length = width if edge in ("north", "south") else height
        if group["slices"] == "port":
            span = length / port_count
            for port in range(port_count):
                names = slice_pins(ports, group, port, port_count, plane_count)
                placed += [(name, edge, layer, position) for name, position in
                           spread(names, port * span + 1.0, (port + 1) * span - 1.0, offset, pitch, min_tracks)]
        elif group["slices"] == "none":
            names = [name for bus in group["buses"] for name in bits(ports, bus)]
            start = on_track(group.get("start", 1.0), offset, pitch)
            placed += [(name, edge, layer, round(start + index * min_tracks * pitch, 4)) for index, name in enumerate(names)]
        elif group["slices"] == "middle":
            names = [name for bus in group["buses"] for name in bits(ports, bus)]
            used = (len(names) - 1) * min_tracks * pitch
            start = on_track(length / 2 - used / 2, offset, pitch)
            placed += [(name, edge, layer, round(start + index * min_tracks * pitch, 4)) for index, name in enumerate(names)]
        elif group["slices"] == "follow":
            for name, position, crossed in followed(group, ports):
                # A crossed link's pin goes to the mirror of its column across
                # the midline, two tracks off so that it falls between the pins
                # there, or else waits for a place next to the midline.
                if crossed and cross_at == "mirror":
                    side = 1 if position < length / 2 else -1
                    position = length - position + side * min_tracks * pitch
                elif crossed:
                    crossed_pins.append((name, edge, layer, position, offset, pitch))
                    continue
                placed.append((name, edge, layer, round(on_track(position, offset, pitch), 4)))
        else:
            sys.exit(f"pins: unknown slices {group['slices']}")
    if crossed_pins:
        placed += next_to_midline(crossed_pins, placed, width, min_tracks)
    return placed


def next_to_midline(crossed_pins, placed, width, min_tracks):
    """Crossed pins take the free places nearest the midline on the other half of
    their edge, the pin nearest the midline first, so that the top's wires nest."""
    result = []
    sides = {}
    for name, edge, layer, position, offset, pitch in crossed_pins:
        sides.setdefault((edge, layer, offset, pitch, position < width / 2), []).append((position, name))
    for (edge, layer, offset, pitch, west), pins in sides.items():
        used = sorted(position for _, other_edge, other_layer, position in placed + result
                      if other_edge == edge and other_layer == layer)
        clearance = min_tracks * pitch - 1e-6
        step = pitch if west else -pitch
        track = on_track(width / 2 + step * min_tracks, offset, pitch)
        for _, name in sorted(pins, reverse=west):
            while True:
                index = bisect.bisect_left(used, track - clearance)
                if index == len(used) or used[index] > track + clearance:
                    break
                track += step
            if not 0 < track < width:
                sys.exit(f"pins: no free place for {name} on the {edge} edge")
            result.append((name, edge, layer, round(track, 4)))
            bisect.insort(used, track)
            track += step * min_tracks
    return result


def follow_port_groups(planes, port_group, slice_config, group_pins, crossed_links=()):
    group_width = port_group["floorplan"]["width"]
    channel = slice_config["floorplan"]["channel"]
    local_ports = port_group["ports"]
    plane_count = planes["planes"]
    slice_ports = planes["ports"]
    orientations = slice_config["partitions"]["port_group_orientations"]
    link_index = {name: position for name, edge, _, position in group_pins if edge == "south"}

    bits_of_group = {}
    for name in link_index:
        bus, index = re.match(r"(\w+)\[(\d+)\]", name).groups()
        bits_of_group[bus] = max(bits_of_group.get(bus, 0), int(index) + 1)

    def followed(group, ports):
        north = group["edge"] == "north"
        result = []
        for slice_port in range(slice_ports):
            if (slice_port < slice_ports // 2) != north:
                continue
            group_index = slice_port // local_ports
            orientation = orientations[group_index]
            mirrored = orientation in ("MY", "R180")
            local_port = slice_port % local_ports
            if mirrored:
                local_port = local_ports - 1 - local_port
            origin = 0.0 if group_index % 2 == 0 else group_width + channel
            for bus in group.get("by_plane", []) + group.get("buses", []):
                per_plane = bus in group.get("by_plane", [])
                elements = slice_ports * plane_count if per_plane else slice_ports
                group_elements = local_ports * plane_count if per_plane else local_ports
                names = bits(ports, bus)
                size = len(names) // elements
                group_size = bits_of_group[bus] // group_elements
                if size != group_size:
                    sys.exit(f"pins: {bus} is {size} bits a link in the planes and {group_size} in the port group")
                for plane in range(plane_count if per_plane else 1):
                    element = plane * slice_ports + slice_port if per_plane else slice_port
                    group_element = plane * local_ports + local_port if per_plane else local_port
                    for bit in range(size):
                        local = link_index[f"{bus}[{group_element * size + bit}]"]
                        die = origin + (group_width - local if mirrored else local)
                        crossed = per_plane and bus in CROSSED_BUSES and (slice_port, plane) in crossed_links
                        result.append((names[element * size + bit], die, crossed))
        return result

    return followed


def main():
    parser = argparse.ArgumentParser(description="Place a partition's pins from its settings and its netlist's ports.")
    parser.add_argument("settings")
    parser.add_argument("netlist")
    parser.add_argument("tracks")
    parser.add_argument("output_tcl")
    parser.add_argument("output_csv")
    parser.add_argument("--set", action="append", default=[], metavar="KEY=VALUE")
    parser.add_argument("--follow", nargs=3, metavar=("GROUP_SETTINGS", "GROUP_PINS_CSV", "SLICE_SETTINGS"))
    parser.add_argument("--cross", action="append", default=[], metavar="PORT:PLANE",
                        help="put the delivery pins of this slice port's link on the other half of the edge")
    parser.add_argument("--cross-at", choices=("midline", "mirror"), default="midline",
                        help="next to the midline, or at the mirror of the column")
    arguments = parser.parse_args()

    config = flow_settings.load(arguments.settings, arguments.set)
    ports = read_ports(arguments.netlist, config["level"])
    tracks = read_tracks(arguments.tracks)
    width = config["floorplan"]["width"]
    height = config["floorplan"]["height"]

    followed = None
    crossed = config["pins"].get("crossed_links", []) + arguments.cross
    if crossed and not arguments.follow:
        sys.exit("pins: crossed links need --follow")
    if arguments.follow:
        group_settings = flow_settings.load(arguments.follow[0])
        with open(arguments.follow[1]) as handle:
            group_pins = [(row["pin"], row["edge"], row["layer"], float(row["position"])) for row in csv.DictReader(handle)]
        slice_settings = flow_settings.load(arguments.follow[2])
        crossed_links = set()
        for item in crossed:
            for link in item.split(","):
                port, plane = (int(value) for value in link.split(":"))
                if not (0 <= port < config["ports"] and 0 <= plane < config["planes"]):
                    sys.exit(f"pins: no link {link} to cross")
                crossed_links.add((port, plane))
        followed = follow_port_groups(config, group_settings, slice_settings, group_pins, crossed_links)

    placed = place_groups(config, ports, tracks, width, height, followed, arguments.cross_at)

    # Every port placed exactly once
    names = [name for name, *_ in placed]
    duplicates = sorted({name for name in names if names.count(name) > 1})
    if duplicates:
        sys.exit(f"pins: placed twice: {' '.join(duplicates[:10])}")
    every = {name for port in ports for name in bits(ports, port)}
    missing = sorted(every - set(names))
    if missing:
        sys.exit(f"pins: {len(missing)} ports have no place, such as {' '.join(missing[:10])}")
    spots = {}
    for name, edge, layer, position in placed:
        key = (edge, layer, position)
        if key in spots:
            sys.exit(f"pins: {name} and {spots[key]} share {edge} {layer} {position}")
        spots[key] = name

    lines = []
    for name, edge, layer, position in placed:
        if edge in ("north", "south"):
            x, y = position, height if edge == "north" else 0.0
        else:
            x, y = width if edge == "east" else 0.0, position
        lines.append(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x:.4f} {y:.4f}}} -force_to_die_boundary")
    pathlib.Path(arguments.output_tcl).write_text("\n".join(lines) + "\n")
    with open(arguments.output_csv, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["pin", "edge", "layer", "position"])
        for name, edge, layer, position in placed:
            writer.writerow([name, edge, layer, f"{position:.4f}"])


if __name__ == "__main__":
    main()
