"""Hand-off check: every shape of a level's abstract, DEF and GDS lies inside its die.

A block that abuts the level, or the chip's own rule check, sees any shape
that stands outside the die, so each view is read on its own: the abstract's
pins and obstructions against its SIZE, and every layer of the DEF (read with
the LEFs of its cells and blocks) and of the GDS against the DEF's die area.
Each view prints one PASS or FAIL line; a view that cannot be read fails.
"""
import argparse
import pathlib
import re
import sys

import klayout.db as db

NUMBER = r"-?\d+(?:\.\d+)?"


def fail(label, message):
    print(f"FAIL die_shapes/{label}: {message}")
    return 1


def abstract_shapes(path):
    """Size and every RECT and POLYGON of a one-macro LEF, as (size, shapes) in microns."""
    text = pathlib.Path(path).read_text()
    macros = re.findall(r"^\s*MACRO\s+(\S+)", text, re.M)
    if len(macros) != 1:
        raise ValueError(f"{path} holds {len(macros)} macros, not one")
    text = text[re.search(r"^\s*MACRO\s", text, re.M).start():]
    size = re.search(rf"\bSIZE\s+({NUMBER})\s+BY\s+({NUMBER})\s*;", text)
    if not size:
        raise ValueError(f"{path} has no SIZE")
    origin = re.search(rf"\bORIGIN\s+({NUMBER})\s+({NUMBER})\s*;", text)
    if origin and (float(origin.group(1)) or float(origin.group(2))):
        raise ValueError(f"{path}: the origin is not at 0 0")
    shapes = []
    layer = None
    for match in re.finditer(r"\bLAYER\s+(\S+)\s*;|\b(RECT|POLYGON)\b([^;]*);", text):
        if match.group(1):
            layer = match.group(1)
            continue
        values = re.sub(r"^\s*MASK\s+\d+", "", match.group(3)).split()
        if not values or len(values) % 2 or not all(re.fullmatch(NUMBER, value) for value in values):
            raise ValueError(f"{path}: cannot read '{match.group(0)}'")
        points = [float(value) for value in values]
        shapes.append((layer, match.group(2), points[0::2], points[1::2]))
    if not shapes:
        raise ValueError(f"{path} has no RECT or POLYGON")
    return (float(size.group(1)), float(size.group(2))), shapes


def check_abstract(label, path):
    try:
        (width, height), shapes = abstract_shapes(path)
    except (OSError, ValueError) as error:
        return fail(label, str(error))
    outside = [(layer, kind, xs, ys) for layer, kind, xs, ys in shapes
               if min(xs) < 0 or min(ys) < 0 or max(xs) > width or max(ys) > height]
    if outside:
        layers = sorted({layer for layer, *_ in outside})
        low = min(min(ys) for *_, ys in outside)
        left = min(min(xs) for _, _, xs, _ in outside)
        high = max(max(ys) for *_, ys in outside)
        right = max(max(xs) for _, _, xs, _ in outside)
        return fail(label, f"{len(outside)} of {len(shapes)} shapes of {path} lie outside its {width} x {height} um size,"
                           f" on {', '.join(layers)}; they reach x {left} to {right}, y {low} to {high} um")
    print(f"PASS die_shapes/{label}: {len(shapes)} shapes inside {width} x {height} um")
    return 0


def die_area(path):
    scale = box = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                if len(numbers) != 4:
                    raise ValueError(f"{path}: the die area is not one rectangle: {line.strip()}")
                box = numbers
            elif line.startswith("COMPONENTS"):
                break
    if scale is None or box is None:
        raise ValueError(f"{path} has no units or die area")
    return db.DBox(*(value / scale for value in box))


def outside_shapes(top, index, die):
    """Shapes of one layer whose box leaves the die, found through the strips around the die."""
    box = top.bbox(index)
    strips = []
    if box.bottom < die.bottom:
        strips.append(db.Box(box.left, box.bottom, box.right, die.bottom))
    if box.top > die.top:
        strips.append(db.Box(box.left, die.top, box.right, box.top))
    if box.left < die.left:
        strips.append(db.Box(box.left, box.bottom, die.left, box.top))
    if box.right > die.right:
        strips.append(db.Box(die.right, box.bottom, box.right, box.top))
    found = set()
    for strip in strips:
        shapes = top.begin_shapes_rec_overlapping(index, strip)
        while not shapes.at_end():
            shape_box = shapes.shape().bbox().transformed(shapes.trans())
            if not (die.contains(shape_box.p1) and die.contains(shape_box.p2)):
                found.add((shape_box.left, shape_box.bottom, shape_box.right, shape_box.top))
            shapes.next()
    return found


def check_layout(label, layout, die, source):
    """Every layer of the layout's top cell, against the die."""
    tops = layout.top_cells()
    if len(tops) != 1:
        return fail(label, f"{source} has {len(tops)} top cells, not one")
    top = tops[0]
    die_box = die.to_itype(layout.dbu)
    layers = 0
    outside = []
    for index in layout.layer_indexes():
        box = top.bbox(index)
        if box.empty():
            continue
        layers += 1
        if die_box.contains(box.p1) and die_box.contains(box.p2):
            continue
        found = outside_shapes(top, index, die_box)
        if not found:
            # The layer's box leaves the die but no shape does: a reading fault, never a pass.
            return fail(label, f"layer {layout.get_info(index)} of {source} reaches outside the die,"
                               f" but no shape outside it was found")
        dbu = layout.dbu
        outside.append(f"{layout.get_info(index)} ({len(found)} shapes, x {min(b[0] for b in found) * dbu:.3f}"
                       f" to {max(b[2] for b in found) * dbu:.3f}, y {min(b[1] for b in found) * dbu:.3f}"
                       f" to {max(b[3] for b in found) * dbu:.3f} um)")
    if not layers:
        return fail(label, f"{source} has no shapes")
    if outside:
        return fail(label, f"{len(outside)} of {layers} layers of {source} reach outside the die"
                           f" {die.width():.3f} x {die.height():.3f} um: {'; '.join(outside)}")
    print(f"PASS die_shapes/{label}: {layers} layers of {top.name} inside the die {die.width():.3f} x {die.height():.3f} um")
    return 0


def check_def(label, path, lefs):
    try:
        missing = [lef for lef in lefs if not pathlib.Path(lef).is_file()]
        if missing:
            raise ValueError(f"cannot read the LEFs {', '.join(missing)}")
        die = die_area(path)
        options = db.LoadLayoutOptions()
        config = options.lefdef_config
        config.lef_files = [str(pathlib.Path(lef).resolve()) for lef in lefs]
        config.read_lef_with_def = False
        config.macro_resolution_mode = 0
        options.lefdef_config = config
        layout = db.Layout()
        layout.read(path, options)
    except (OSError, ValueError, RuntimeError) as error:
        return fail(label, str(error))
    return check_layout(label, layout, die, path)


def check_gds(label, path, die_def):
    try:
        die = die_area(die_def)
        layout = db.Layout()
        layout.read(path)
    except (OSError, ValueError, RuntimeError) as error:
        return fail(label, str(error))
    return check_layout(label, layout, die, path)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("level")
    parser.add_argument("--abstract", help="the level's LEF abstract")
    parser.add_argument("--def", dest="def_file", help="the level's DEF, whose die area also bounds the GDS")
    parser.add_argument("--lef", action="append", default=[], help="LEFs to read the DEF with, technology first")
    parser.add_argument("--gds", help="the level's GDS")
    arguments = parser.parse_args()
    if not (arguments.abstract or arguments.def_file):
        parser.error("give --abstract, --def or both")
    if arguments.gds and not arguments.def_file:
        parser.error("--gds needs --def for the die area")
    failures = 0
    if arguments.abstract:
        failures += check_abstract(f"{arguments.level}/lef", arguments.abstract)
    if arguments.def_file:
        failures += check_def(f"{arguments.level}/def", arguments.def_file, arguments.lef)
    if arguments.gds:
        failures += check_gds(f"{arguments.level}/gds", arguments.gds, arguments.def_file)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
