#!/usr/bin/env python3
"""GDS of the block for integration"""

import argparse
import hashlib
import re
import shutil
import sys
from collections import Counter

import klayout.db as db

import check_floorplan

# fill of the rows, as routing places it, and the taps
FILL = re.compile(r"^(DECAPx\d+|FILLER|FILLERxp5)_ASAP7_75t_")
TAP = re.compile(r"^TAPCELL_ASAP7_75t_")


def sha256(path):
    """SHA-256 of a file, as hex."""
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Check that the merged GDS carries the layout's fill, and copy it.")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the block")
    parser.add_argument("--gds", required=True, help="merged GDS of the block")
    parser.add_argument("--top", default="lsa", help="name of the top cell")
    parser.add_argument("--out", required=True, help="GDS to write")
    args = parser.parse_args()

    # count the fill and tap cells that the layout places, and look for metal fill
    placed = Counter()
    for statement in check_floorplan.def_statements(args.def_file, "COMPONENTS"):
        master = statement.split()[2]
        if FILL.match(master) or TAP.match(master):
            placed[master] += 1
    metal_fill = 0
    for _ in check_floorplan.def_statements(args.def_file, "FILLS"):
        metal_fill += 1
    print(f"{args.def_file}: {sum(placed.values())} fill and tap cells of {len(placed)} kinds, "
          f"{metal_fill} metal fill statements")

    # count the same cells in the GDS
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"error: {args.gds} has no cell {args.top}")
    streamed = Counter()
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        if FILL.match(name) or TAP.match(name):
            streamed[name] += instance.size()
    print(f"{args.gds}: {sum(streamed.values())} fill and tap cells of {len(streamed)} kinds")

    differ = sorted(name for name in set(placed) | set(streamed) if placed[name] != streamed[name])
    for name in differ:
        print(f"  FAIL {name}: {placed[name]} in the layout, {streamed[name]} in the GDS")
    empty = [name for name in streamed if layout.cell(layout.cell_by_name(name)).is_empty()]
    if empty:
        print(f"  FAIL cells without layout in the GDS: {', '.join(sorted(empty))}")
    if not placed:
        print("  FAIL the layout places no fill cells")
    if metal_fill:
        print("  FAIL the layout has metal fill, which this check does not follow into the GDS")
    if differ or empty or not placed or metal_fill:
        sys.exit("error: the GDS does not carry the layout's fill; rebuild it with scripts/merge_gds.py")

    # The kit gives no metal density rules to fill by, so the merged GDS with its row fill is
    # handed off as it is.
    shutil.copyfile(args.gds, args.out)
    source, copy = sha256(args.gds), sha256(args.out)
    if source != copy:
        sys.exit(f"error: {args.out} differs from {args.gds} after the copy")
    with open(args.out + ".sha256", "w") as digest:
        digest.write(f"{copy}  {args.gds}\n")
    print(f"wrote {args.out}, a copy of {args.gds} with the same SHA-256 {copy}")


if __name__ == "__main__":
    main()
