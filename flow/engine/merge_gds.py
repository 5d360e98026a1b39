#!/usr/bin/env python3
"""Stream the routed engine DEF to GDS with KLayout, with the kit's cells and the walkers' own GDS."""
import argparse
import os
import re
import sys
import tempfile

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tech", required=True, help="the platform's KLayout technology file, for its layer map")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cells and macros")
    parser.add_argument("--gds", action="append", required=True, help="GDS library of cells")
    parser.add_argument("--block", action="append", default=[], help="GDS of a hardened block, its top cell named as its LEF macro")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that have no layout")
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    # the reader takes relative LEF paths from the DEF's folder, so they are made absolute
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    config.produce_obstructions = False
    config.produce_blockages = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # each master's LEF view is emptied, to be filled by its drawn cell
    masters = set()
    for path in args.lef:
        with open(path) as lef:
            masters.update(match.group(1) for match in re.finditer(r"^\s*MACRO\s+(\S+)", lef.read(), re.MULTILINE))
    for cell in layout.each_cell():
        if cell.name in masters:
            cell.clear()

    # the kit's cells fill the empty masters by name; a block's GDS then fills its own master, its cells
    # that the layout already holds emptied first, so that no cell is drawn twice
    for path in args.gds:
        layout.read(path)
    for path in args.block:
        block = db.Layout()
        block.read(path)
        drawn = {cell.name for cell in layout.each_cell() if not cell.is_empty()}
        for cell in block.each_cell():
            if cell.name in drawn:
                cell.clear()
        with tempfile.TemporaryDirectory() as folder:
            copy = os.path.join(folder, "block.gds")
            block.write(copy)
            layout.read(copy)

    # only the top and what it holds go into the file
    kept = set(top.called_cells()) | {top.cell_index()}
    missing = []
    empty = []
    renamed = []
    for index in kept:
        cell = layout.cell(index)
        if "$" in cell.name:
            renamed.append(cell.name)
        if cell.name in masters and cell.is_empty():
            if args.allow_empty and re.fullmatch(args.allow_empty, cell.name):
                empty.append(cell.name)
            else:
                missing.append(cell.name)
    if missing:
        sys.exit(f"no layout for {len(missing)} cells: {' '.join(sorted(missing)[:20])}")
    if renamed:
        sys.exit(f"{len(renamed)} cells were renamed in the merge: {' '.join(sorted(renamed)[:20])}")

    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.write_context_info = False
    save.gds2_write_timestamps = False
    save.select_cell(top.cell_index())
    layout.write(args.gds_file, save)
    print(f"{args.gds_file}: top {top.name}, {len(kept)} cells, left empty: {' '.join(sorted(set(empty))) or 'none'}")


if __name__ == "__main__":
    main()
