#!/usr/bin/env python3
"""GDS of a routed block"""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF with the layouts of its cells as one GDS.")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--top", required=True, help="name of the top cell")
    parser.add_argument("--tech", required=True, help="KLayout technology file, whose layer map is used")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="GDS files with the layouts of the cells")
    parser.add_argument("--black-box", default="", help="pattern of cells that have no layout and stay empty")
    parser.add_argument("--out", required=True, help="GDS to write")
    args = parser.parse_args()

    # read the DEF with the kit's layer map, giving the LEFs by full path
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.produce_placement_blockages = False
    options.lefdef_config.produce_regions = False
    layout = db.Layout()
    print(f"reading {args.def_file}")
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"error: the DEF has no cell {args.top}")

    # Empty the cells that the DEF reader drew from their LEF, and fill them from the GDS files.
    # The vias that the reader made stay as they are.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in args.gds:
        print(f"reading {path}")
        layout.read(path)

    # keep what the top cell uses
    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(args.top).copy_tree(top)
    top = merged.cell(args.top)

    # stop at a cell with no layout unless it is a black box
    black_box = re.compile(args.black_box) if args.black_box else None
    missing, empty = [], []
    for cell in merged.each_cell():
        if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA_") or not cell.is_empty():
            continue
        (empty if black_box and black_box.fullmatch(cell.name) else missing).append(cell.name)
    if empty:
        print(f"black boxes, left empty: {', '.join(sorted(empty))}")
    if missing:
        sys.exit(f"error: {len(missing)} cells have no layout in the GDS files: {', '.join(sorted(missing)[:10])}")

    # Copy the pin shapes of the top cell to the drawn datatype, which the DRC deck reads.
    copied = 0
    for index in merged.layer_indexes():
        info = merged.get_info(index)
        if info.datatype != 251:
            continue
        drawn = merged.layer(info.layer, 0)
        for shape in top.shapes(index).each():
            top.shapes(drawn).insert(shape)
            copied += 1
    print(f"pin shapes copied to datatype 0: {copied}")

    merged.write(args.out)
    print(f"wrote {args.out}: {sum(1 for _ in merged.each_cell())} cells")


if __name__ == "__main__":
    main()
