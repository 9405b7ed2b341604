#!/usr/bin/env python3
"""Picture of a placed DEF"""

import argparse
import os
import re

import klayout.db as db
import klayout.lay as lay

# units by instance name, in the order they are matched
UNITS = [
    ("g_bank", 0x3060ff), ("g_lat_hist", 0x20a040), ("g_skew_hist", 0x00a0b0), ("g_lane", 0xe03030),
    ("u_skew", 0xf0a000), ("u_regs", 0x9040c0), ("u_result", 0x806040), ("u_rx_merge", 0xff60a0),
    ("u_tx_merge", 0xff60a0), ("u_ahb", 0x40c040), ("u_tap", 0x404090), ("u_mbist", 0xa0a000),
]
OTHER = 0xc0c0c0
MACRO = 0x303030
SKIPPED = ("TAPCELL", "FILLER", "DECAP")


def lef_sizes():
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
    files = [f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
    files += ["fakeram_256x128.lef", "fakeram7_64x256.lef"]
    sizes = {}
    for name in files:
        macro = None
        for line in open(os.path.join(platform, name)):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_components(path):
    """Yield instance, master, x, y and orientation of every placed component."""
    units = 1000
    inside = False
    pattern = re.compile(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    record = ""
    die = None
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            die = (numbers[0] / units, numbers[1] / units, numbers[2] / units, numbers[3] / units)
        elif line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            record += " " + line.strip()
            if record.rstrip().endswith(";"):
                match = pattern.search(record)
                if match:
                    name, master, x, y, orientation = match.groups()
                    yield name, master, int(x) / units, int(y) / units, orientation, die
                record = ""


def main():
    parser = argparse.ArgumentParser(description="Draw the cells of a placed DEF by unit, as a small PNG.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--width", type=int, default=900, help="width in pixels")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    print(f"reading {args.def_file}")
    sizes = lef_sizes()
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("placement")
    layers = [layout.layer(index + 2, 0) for index in range(len(UNITS))]
    frame_layer = layout.layer(1, 0)
    other_layer = layout.layer(50, 0)
    macro_layer = layout.layer(51, 0)

    # sort every cell's box onto its unit's layer
    counts = {}
    die = None
    missing = set()
    for name, master, x, y, orientation, die in read_components(args.def_file):
        if master.startswith(SKIPPED):
            continue
        if master not in sizes:
            missing.add(master)
            continue
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.DBox(x, y, x + width, y + height)
        if master.startswith("fakeram"):
            layer = macro_layer
        else:
            layer = other_layer
            for index, (unit, _) in enumerate(UNITS):
                if name.startswith(unit):
                    layer = layers[index]
                    break
        counts[layer] = counts.get(layer, 0) + 1
        cell.shapes(layer).insert(box)
    if missing:
        raise SystemExit(f"no LEF size for {sorted(missing)[:5]}")
    if die is None:
        raise SystemExit("no DIEAREA in the DEF")
    drawn = sum(counts.values())
    print(f"{drawn} cells drawn, {counts.get(other_layer, 0)} of them outside the named units")

    # draw the die frame, the other cells, the units and the macros, in that order
    outline = db.Region(db.Box(*(round(value * 1000) for value in die)))
    cell.shapes(frame_layer).insert(outline - outline.sized(-600))
    order = [(frame_layer, 0x000000), (other_layer, OTHER)]
    order += [(layer, colour) for layer, (_, colour) in zip(layers, UNITS)] + [(macro_layer, MACRO)]
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    index = view.show_layout(layout, False)
    view.max_hier_levels = 1
    view.clear_layers()
    for layer, colour in order:
        node = lay.LayerProperties()
        info = layout.get_info(layer)
        node.source = f"{info.layer}/{info.datatype}@{index + 1}"
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)
    view.zoom_box(db.DBox(*die))
    height = round(args.width * (die[3] - die[1]) / (die[2] - die[0]))
    view.save_image(args.out, args.width, height)
    print(f"wrote {args.out}: {args.width} x {height} pixels")


if __name__ == "__main__":
    main()
