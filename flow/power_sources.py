import argparse
import pathlib
import re


def stripes(text, layer):
    """The stripes of each supply net on one layer, as (net, x0, y0, x1, y1) in microns."""
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nSPECIALNETS"):text.index("END SPECIALNETS")]
    found = []
    for block in re.split(r"\n\s*- ", section)[1:]:
        net = block.split()[0]
        pattern = rf"{layer} (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)"
        for match in re.finditer(pattern, block):
            x0, y0 = int(match.group(2)), int(match.group(3))
            x1 = x0 if match.group(4) == "*" else int(match.group(4))
            y1 = y0 if match.group(5) == "*" else int(match.group(5))
            found.append((net, x0 / scale, y0 / scale, x1 / scale, y1 / scale))
    return found


def main():
    parser = argparse.ArgumentParser(description="Place the supply bumps over the top grid and write them as sign-off's sources.")
    parser.add_argument("def_file")
    parser.add_argument("output")
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--pitch", type=float, default=50.0, help="distance between bumps of one net, in um")
    parser.add_argument("--pad", type=float, default=16.0, help="width of a bump's pad, in um")
    parser.add_argument("--nets", nargs=2, default=["VDD", "VSS"])
    arguments = parser.parse_args()

    text = pathlib.Path(arguments.def_file).read_text()
    die = [float(value) for value in re.search(r"DIEAREA\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", text).groups()]
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    width, height = die[2] / scale, die[3] / scale
    wires = stripes(text, arguments.layer)

    # Bumps stand on a grid of half the pitch, the nets alternating like the
    # squares of a chessboard, so that each net has a bump every pitch. A bump
    # feeds every stripe of its net under its pad, at the pad's middle and
    # both ends.
    step = arguments.pitch / 2
    half = arguments.pad / 2
    sources = {net: [] for net in arguments.nets}
    columns = int(width // step)
    rows = int(height // step)
    for row in range(rows):
        for column in range(columns):
            x = (column + 0.5) * width / columns
            y = (row + 0.5) * height / rows
            net = arguments.nets[(row + column) % 2]
            for name, x0, y0, x1, y1 in wires:
                if name != net or abs((x0 + x1) / 2 - x) > half:
                    continue
                for offset in (-half, 0.0, half):
                    point_y = min(max(y + offset, min(y0, y1)), max(y0, y1))
                    sources[net].append((round((x0 + x1) / 2, 3), round(point_y, 3)))

    lines = ["[power]"]
    for net, points in sources.items():
        if not points:
            raise SystemExit(f"power sources: no {arguments.layer} stripe of {net} under any bump")
        items = ", ".join(f'["{arguments.layer}", {x}, {y}]' for x, y in points)
        lines.append(f"sources.{net} = [{items}]")
    pathlib.Path(arguments.output).write_text("\n".join(lines) + "\n")
    print(f"power sources: {', '.join(f'{net} {len(points)} points' for net, points in sources.items())}, {arguments.output}")


if __name__ == "__main__":
    main()
