import argparse
import collections
import pathlib
import re
import sys

from instance_map import lef_sizes

SPARE = re.compile(r"^spare_(\d+)_([a-z0-9_]+)$")
NOT_COUNTED = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def read_def(path):
    text = pathlib.Path(path).read_text()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rows = re.findall(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                      text, flags=re.M)
    if not rows:
        raise ValueError(f"{path} has no rows")
    start = text.find("\nCOMPONENTS")
    end = text.find("END COMPONENTS")
    if start < 0 or end < 0:
        raise ValueError(f"{path} has no COMPONENTS section")
    components = re.findall(r"^\s*-\s+(\S+)\s+(\S+)\s[^;]*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                            text[start:end], flags=re.M)
    declared = int(re.search(r"COMPONENTS\s+(\d+)", text[start:end]).group(1))
    if len(components) != declared:
        raise ValueError(f"{path} declares {declared} components and {len(components)} are placed")
    return scale, rows, components


def main():
    parser = argparse.ArgumentParser(description="List each level's spare cells and what they add to its area.")
    parser.add_argument("--level", action="append", required=True, metavar="NAME=DEF=TSV",
                        help="a level's final DEF and the spare stage's cluster list")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    sizes = lef_sizes(arguments.lef)
    lines = []
    failed = 0
    for item in arguments.level:
        level, def_path, tsv_path = item.split("=")
        try:
            scale, rows, components = read_def(def_path)
        except (OSError, ValueError) as error:
            print(f"FAIL spares/{level}: {error}")
            failed += 1
            continue
        clusters_listed = pathlib.Path(tsv_path).read_text().splitlines()[1:]
        heights = sorted(set(int(row[1]) for row in rows))
        row_height = min(upper - lower for lower, upper in zip(heights, heights[1:])) / scale
        core_x0 = min(int(row[0]) for row in rows) / scale
        core_x1 = max(int(row[0]) + int(row[2]) * int(row[4]) for row in rows) / scale
        core_y0 = min(int(row[1]) for row in rows) / scale
        core_y1 = max(int(row[1]) for row in rows) / scale + row_height
        core_area = (core_x1 - core_x0) * (core_y1 - core_y0)

        by_master = collections.Counter()
        clusters = set()
        spare_area = cell_area = block_area = 0.0
        for name, master, status, x, y in components:
            if master not in sizes:
                print(f"FAIL spares/{level}: no LEF size for {master} ({name})")
                failed += 1
                break
            width, height = sizes[master]
            area = width * height
            if height > row_height + 1e-6:
                block_area += area
                continue
            if NOT_COUNTED.match(master):
                continue
            cell_area += area
            spare = SPARE.match(name)
            if spare:
                by_master[master] += 1
                clusters.add(int(spare.group(1)))
                spare_area += area
        else:
            cells = sum(by_master.values())
            expected = len(clusters_listed) * 15
            if cells != expected or len(clusters) != len(clusters_listed):
                print(f"FAIL spares/{level}: {cells} spare cells in {len(clusters)} clusters, "
                      f"the spare stage placed {len(clusters_listed)} clusters of 15")
                failed += 1
                continue
            before = 100.0 * (cell_area - spare_area + block_area) / core_area
            after = 100.0 * (cell_area + block_area) / core_area
            clocks = collections.Counter(line.split("\t")[3] for line in clusters_listed)
            print(f"PASS spares/{level}: {len(clusters)} clusters, {cells} cells, {spare_area:.1f} um2, "
                  f"utilization {before:.2f}% -> {after:.2f}%")
            lines.append(f"{level}")
            lines.append("")
            lines.append(f"- {len(clusters)} clusters, {cells} cells, {spare_area:.1f} um2; flip-flops by clock: "
                         + ", ".join(f"{clock} {count}" for clock, count in sorted(clocks.items())))
            lines.append(f"- utilization of the core ({core_area:,.0f} um2, cells without fill, decaps and taps, "
                         f"with macros): {before:.2f}% without the spares, {after:.2f}% with them")
            lines.append("- cells: " + ", ".join(f"{master} {count}" for master, count in sorted(by_master.items())))
            lines.append("")
    if failed:
        return 1
    pathlib.Path(arguments.out).write_text("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
