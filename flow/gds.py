import argparse
import pathlib
import re

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Stream a level's final DEF to GDS with the layouts of its cells.")
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    parser.add_argument("--technology", required=True, help="the platform's KLayout technology file")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cell and block LEFs")
    parser.add_argument("--cells", action="append", default=[], help="GDS of cells and blocks, blocks first")
    parser.add_argument("--allow-empty", default="", help="regular expression for cells that have no layout")
    arguments = parser.parse_args()

    # The technology's layer map and reader settings are used, with every LEF
    # named by its full path, since the technology file counts its LEF paths
    # from the folder of the DEF.
    technology = db.Technology.technology_from_xml(pathlib.Path(arguments.technology).read_text())
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [str(pathlib.Path(path).resolve()) for path in arguments.lef]
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top = layout.top_cell()

    # Cells of the DEF stand empty until their layouts are read. A block's GDS
    # comes first and brings the cells inside it, and those that exist already
    # are not read again.
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    for path in arguments.cells:
        layout.read(path, merge)

    for cell in layout.top_cells():
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()

    missing = []
    for cell in top.each_child_cell():
        child = layout.cell(cell)
        if child.is_ghost_cell() or (child.is_empty() and child.child_cells() == 0):
            missing.append(child.name)
    allowed = re.compile(arguments.allow_empty) if arguments.allow_empty else None
    refused = [name for name in missing if not (allowed and allowed.fullmatch(name))]
    if refused:
        raise SystemExit(f"gds: no layout for {len(refused)} cells, such as {refused[:5]}")

    # Without timestamps the same layout streams to the same bytes.
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(arguments.gds_file, options)
    print(f"gds: {top.name} with {top.child_cells()} cell masters, {len(missing)} without layout ({sorted(set(missing))}),"
          f" written to {arguments.gds_file}")


if __name__ == "__main__":
    main()
