#!/usr/bin/env python3
import argparse
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells")
    parser.add_argument("--tech", required=True, help="KLayout technology file of the platform")
    parser.add_argument("--allow-empty", default="^fakeram", help="cells that may have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # READER SETTINGS
    # The layer map and the LEF/DEF options come from the platform's technology
    # file. Its LEF paths are relative to the DEF, so they are replaced here.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.macro_layout_files = [os.path.abspath(path) for path in args.gds]
    config.macro_resolution_mode = 0
    options.lefdef_config = config

    # READ
    layout = db.Layout()
    layout.read(args.def_file, options)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"gds_merge: {len(tops)} top cells in {args.def_file}")
    top = tops[0]

    # EMPTY CELLS
    # A cell without a layout is an error, apart from the SRAM abstracts.
    allowed = re.compile(args.allow_empty)
    empty = []
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index():
            continue
        if cell.is_empty() and not allowed.search(cell.name):
            empty.append(cell.name)
    if empty:
        sys.exit(f"gds_merge: {len(empty)} cells without a layout, such as {', '.join(sorted(empty)[:5])}")

    # WRITE
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    layout.write(args.out, save)
    print(f"gds_merge: {args.out}, top cell {top.name}, {layout.cells()} cells")


if __name__ == "__main__":
    main()
