#!/usr/bin/env python3
"""Picture of a routed GDS"""

import argparse

import klayout.db as db
import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser(description="Draw the signal layers of a GDS to a small PNG.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--width", type=int, default=800, help="width in pixels")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("inst-visible", "false")
    index = view.load_layout(args.gds, False)
    view.max_hier_levels = 1
    view.zoom_fit()

    # Draw the signal layers in solid colours. The supply straps on M8 and M9 would hide them.
    colours = {19: 0x909090, 20: 0x3060ff, 30: 0x20a040, 40: 0xe03030, 50: 0xf0a000, 60: 0x00b0c0, 70: 0x9040c0}
    view.clear_layers()
    for layer, colour in colours.items():
        node = lay.LayerProperties()
        node.source = f"{layer}/0@{index + 1}"
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 0
        node.transparent = False
        view.insert_layer(view.end_layers(), node)
    shown = len(colours)
    box = view.active_cellview().cell.dbbox()
    height = round(args.width * box.height() / box.width())
    view.save_image(args.out, args.width, height)
    print(f"wrote {args.out}: {args.width} x {height} pixels, {shown} layers shown")


if __name__ == "__main__":
    main()
