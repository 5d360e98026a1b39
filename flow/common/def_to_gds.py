#!/usr/bin/env python3
"""Stream a routed DEF to GDS with KLayout, the cells taken from the kit's GDS libraries."""
import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tech", required=True, help="the platform's KLayout technology file, for its layer map")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cells and macros")
    parser.add_argument("--gds", action="append", required=True, help="GDS library of cells")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that have no layout")
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    config.produce_obstructions = False
    config.produce_blockages = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    libraries = []
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        libraries.append(library)

    # each master's LEF view is replaced by its drawn cell
    masters = set()
    for path in args.lef:
        with open(path) as lef:
            masters.update(match.group(1) for match in re.finditer(r"^\s*MACRO\s+(\S+)", lef.read(), re.MULTILINE))
    missing = []
    empty = []
    for cell in list(layout.each_cell()):
        if cell.name not in masters:
            continue
        source = next((library.cell(cell.name) for library in libraries if library.has_cell(cell.name)), None)
        cell.clear()
        if source is not None:
            cell.copy_tree(source)
        elif args.allow_empty and re.fullmatch(args.allow_empty, cell.name):
            empty.append(cell.name)
        else:
            missing.append(cell.name)

    if missing:
        sys.exit(f"no layout for {len(missing)} cells: {' '.join(sorted(missing)[:20])}")

    # only the top and what it holds go into the file
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.write_context_info = False
    save.gds2_write_timestamps = False
    save.select_cell(top.cell_index())
    layout.write(args.gds_file, save)
    print(f"{args.gds_file}: top {top.name}, {len(list(layout.each_cell()))} cells, left empty: {' '.join(sorted(empty)) or 'none'}")


if __name__ == "__main__":
    main()
