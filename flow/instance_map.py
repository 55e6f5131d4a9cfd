import argparse
import pathlib
import re

from congestion_map import write_png


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = pathlib.Path(path).read_text()
        for macro in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, flags=re.S | re.M):
            size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", macro.group(2))
            if size:
                sizes[macro.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def main():
    parser = argparse.ArgumentParser(description="Draw the partitions of a top and the instances that match patterns.")
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--lef", action="append", default=[], help="LEF whose macros are drawn as outlines")
    parser.add_argument("--instances", action="append", default=[], metavar="REGEX=R,G,B[,SIZE]",
                        help="instances whose names match, in a colour, as squares of SIZE um if given")
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--window", metavar="X0,Y0,X1,Y1", help="part of the die to draw, in um")
    arguments = parser.parse_args()

    text = pathlib.Path(arguments.def_file).read_text()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    box = [float(value) / scale for value in
           re.search(r"DIEAREA\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", text).groups()]
    if arguments.window:
        box = [float(value) for value in arguments.window.split(",")]
    pixels = arguments.width / (box[2] - box[0])
    width = arguments.width
    height = int(round((box[3] - box[1]) * pixels))
    image = [[20, 20, 40] * width for _ in range(height)]

    def fill(x0, y0, x1, y1, colour):
        for row in range(max(0, int((box[3] - y1) * pixels)), min(height, int((box[3] - y0) * pixels) + 1)):
            line = image[row]
            for column in range(max(0, int((x0 - box[0]) * pixels)), min(width, int((x1 - box[0]) * pixels) + 1)):
                line[3 * column:3 * column + 3] = colour

    # PARTITIONS
    sizes = lef_sizes(arguments.lef)
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    placed = re.findall(r"-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", components)
    for name, master, x, y, orientation in placed:
        if master in sizes:
            size_x, size_y = sizes[master]
            if orientation in ("R90", "R270", "MXR90", "MYR90"):
                size_x, size_y = size_y, size_x
            x0, y0 = int(x) / scale, int(y) / scale
            fill(x0, y0, x0 + size_x, y0 + size_y, [70, 70, 90])

    # INSTANCES
    counts = []
    for entry in arguments.instances:
        pattern, colour = entry.rsplit("=", 1)
        values = colour.split(",")
        colour = [int(value) for value in values[:3]]
        size = float(values[3]) if len(values) > 3 else None
        matched = 0
        for name, master, x, y, orientation in placed:
            if re.search(pattern, name):
                x0, y0 = int(x) / scale, int(y) / scale
                if size:
                    fill(x0 - size / 2, y0 - size / 2, x0 + size / 2, y0 + size / 2, colour)
                else:
                    fill(x0, y0, x0 + 1.0, y0 + 0.27, colour)
                matched += 1
        if matched == 0:
            raise SystemExit(f"instance map: no instance matches {pattern}")
        counts.append(f"{matched} of {pattern}")
    write_png(arguments.png, width, height, image)
    print(f"instance map: {', '.join(counts)}, {arguments.png}")


if __name__ == "__main__":
    main()
