import argparse
import pathlib
import re
import struct
import zlib


def write_png(path, width, height, rows):
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    pathlib.Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) +
                                   chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def colour(ratio):
    """Yellow at full use, red at twice the capacity and beyond."""
    share = max(0.0, min(1.0, ratio - 1.0))
    return (255, int(230 * (1.0 - share)), 0)


def main():
    parser = argparse.ArgumentParser(description="Draw the overflowing gcells of a global route over the die.")
    parser.add_argument("def_file")
    parser.add_argument("report")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=2000)
    arguments = parser.parse_args()

    text = pathlib.Path(arguments.def_file).read_text()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    box = [float(value) / scale for value in
           re.search(r"DIEAREA\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", text).groups()]
    die_width = box[2] - box[0]
    die_height = box[3] - box[1]
    pixels = arguments.width / die_width
    width = arguments.width
    height = max(int(round(die_height * pixels)), 8)
    image = [[20, 20, 40] * width for _ in range(height)]

    cells = []
    report = pathlib.Path(arguments.report).read_text()
    for entry in re.finditer(r"capacity:(\d+) usage:(\d+).*?bbox = \((\S+), (\S+)\) - \((\S+), (\S+)\)", report, flags=re.S):
        capacity, usage = int(entry.group(1)), int(entry.group(2))
        x0, y0, x1, y1 = (float(value) for value in entry.groups()[2:])
        cells.append((usage / max(capacity, 1), x0, y0, x1, y1))
    cells.sort()
    for ratio, x0, y0, x1, y1 in cells:
        red, green, blue = colour(ratio)
        for row in range(max(0, int((box[3] - y1) * pixels)), min(height, int((box[3] - y0) * pixels) + 1)):
            line = image[row]
            for column in range(max(0, int((x0 - box[0]) * pixels)), min(width, int((x1 - box[0]) * pixels) + 1)):
                line[3 * column:3 * column + 3] = [red, green, blue]

    for column in range(width):
        image[0][3 * column:3 * column + 3] = [200, 200, 200]
        image[-1][3 * column:3 * column + 3] = [200, 200, 200]
    for row in image:
        row[0:3] = [200, 200, 200]
        row[-3:] = [200, 200, 200]
    write_png(arguments.png, width, height, image)
    print(f"congestion map: {len(cells)} overflowing gcells, die {die_width:.3f} x {die_height:.3f} um, {arguments.png}")


if __name__ == "__main__":
    main()
