#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# stream_gds.py : final DEF and cell layouts merged into one GDS
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells")
    parser.add_argument("--allow-empty", default="", help="cells that may have no layout")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # ------------------------------------------------------------------------
    # Routed design
    # ------------------------------------------------------------------------
    # The technology's LEF paths count from its own folder, so they are given
    # here in full; a DEF read elsewhere would otherwise lose its vias.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [str(Path(path).resolve()) for path in args.lef]
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top_cells = layout.top_cells()
    if len(top_cells) != 1:
        sys.exit(f"stream: {len(top_cells)} top cells in the DEF")
    top = top_cells[0]

    # ------------------------------------------------------------------------
    # Cell layouts
    # ------------------------------------------------------------------------
    # Cells made from LEF hold only pins and outlines. They are emptied and
    # filled from the cell libraries, while vias made from the DEF stay.
    via_cells = set()
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index():
            continue
        if cell.name.startswith("VIA") or cell.name.startswith("via"):
            via_cells.add(cell.name)
            continue
        cell.clear()
    masters = {layout.cell(index).name for index in top.each_child_cell()} - via_cells

    for path in args.gds:
        layout.read(path)

    # Library cells that the design does not use become top cells; they go.
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.delete()

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    empty = []
    for name in sorted(masters):
        cell = layout.cell(name)
        if cell.is_empty() and cell.child_cells() == 0:
            if allowed and allowed.fullmatch(name):
                print(f"stream: {name} has no layout and stays an empty cell")
            else:
                empty.append(name)
    if empty:
        sys.exit(f"stream: no layout for {len(empty)} cells: {' '.join(empty[:10])}")

    layout.write(args.output)
    instances = sum(1 for _ in top.each_inst())
    print(f"stream: {args.output}, top {top.name}, {instances} instances of {len(masters)} cells")


if __name__ == "__main__":
    main()
