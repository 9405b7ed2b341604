#!/usr/bin/env python3
"""Placement rule of the block under the chip's bumps"""

import argparse
import math
import re
import sys
import tomllib

import check_floorplan
import feed_points

# DEF orientation and the directions of the block's own x and y axes in the chip
ORIENTATIONS = {"N": (1, 1), "FN": (-1, 1), "FS": (1, -1), "S": (-1, -1)}
SIGNAL_LAYERS = ("M4", "M5", "M6", "M7")
EPSILON = 1e-6


def read_feeds(path):
    """{rail: [(x, y)]} of the feed points of a sign-off configuration."""
    with open(path, "rb") as data:
        settings = tomllib.load(data)
    sources = settings.get("power", {}).get("sources", {})
    feeds = {}
    for rail in feed_points.RAILS:
        points = sources.get(rail)
        if not points:
            sys.exit(f"error: {path} gives no feed points of {rail}")
        for layer, x, y in points:
            if layer != feed_points.LAYER:
                sys.exit(f"error: {path}: a feed point of {rail} on {layer}, not {feed_points.LAYER}")
        feeds[rail] = [(float(x), float(y)) for _, x, y in points]
    return feeds


def read_abstract(path, cell):
    """(width, height, [(pin, layer, box)]) of the signal pins of a macro in a LEF abstract."""
    size, pins = None, []
    inside, pin, use, layer = False, None, None, None
    with open(path) as text:
        for line in text:
            words = line.split()
            if words[:2] == ["MACRO", cell]:
                inside = True
            elif not inside:
                continue
            elif words[:2] == ["END", cell]:
                break
            elif words[:1] == ["SIZE"]:
                size = (float(words[1]), float(words[3]))
            elif words[:1] == ["PIN"]:
                pin, use = words[1], "SIGNAL"
            elif pin and words[:1] == ["USE"]:
                use = words[1].rstrip(";")
            elif pin and words[:1] == ["LAYER"]:
                layer = words[1]
            elif pin and words[:1] == ["RECT"] and use not in ("POWER", "GROUND"):
                pins.append((pin, layer, tuple(float(value) for value in words[1:5])))
            elif pin and words[:2] == ["END", pin]:
                pin = None
    if size is None or not pins:
        sys.exit(f"error: {path} has no macro {cell} with a size and signal pins")
    return size[0], size[1], pins


def read_layers(path):
    """{layer: (direction, pitch, width)} of the routing layers of a technology LEF."""
    layers = {}
    name = None
    with open(path) as text:
        for line in text:
            words = line.replace(";", " ").split()
            heading = re.match(r"LAYER\s+(\S+)\s*$", line)
            if heading:
                name = heading.group(1)
                layers.setdefault(name, {})
            elif name and words[:1] == ["END"] and words[1:2] == [name]:
                name = None
            elif name and words and words[0] in ("DIRECTION", "PITCH", "WIDTH") and len(words) == 2:
                layers[name].setdefault(words[0], words[1])
    found = {}
    for name in SIGNAL_LAYERS:
        values = layers.get(name, {})
        if not {"DIRECTION", "PITCH", "WIDTH"} <= set(values):
            sys.exit(f"error: {path} gives no direction, pitch and width of {name}")
        found[name] = (values["DIRECTION"], float(values["PITCH"]), float(values["WIDTH"]))
    return found


def bump_of(x, y, origin, pitch, half):
    """(column, row) of the bump of the grid whose pad holds (x, y), or None."""
    column = round((x - origin[0]) / pitch)
    row = round((y - origin[1]) / pitch)
    inside = (abs(x - origin[0] - column * pitch) <= half + EPSILON
              and abs(y - origin[1] - row * pitch) <= half + EPSILON)
    return (column, row) if inside else None


def main():
    parser = argparse.ArgumentParser(description="Derive the offsets at which a copy of the block in each orientation "
                                                 "has its feed points on bumps of their own rail.")
    parser.add_argument("--feeds", required=True, help="feed points of the design's sign-off configuration")
    parser.add_argument("--lef", required=True, help="abstract of the design")
    parser.add_argument("--tech-lef", required=True, help="technology LEF, for the pitch and width of the pin layers")
    parser.add_argument("--cell", required=True, help="macro of the abstract")
    parser.add_argument("--out", required=True, help="Tcl settings to write")
    args = parser.parse_args()

    failures = check_floorplan.Failures()
    pitch = feed_points.BUMP_PITCH_UM
    first = feed_points.BUMP_ORIGIN_UM
    half = feed_points.PAD_UM / 2
    width, height, pins = read_abstract(args.lef, args.cell)
    feeds = read_feeds(args.feeds)
    print(f"{args.cell}: {width:.3f} x {height:.3f} um, feed points "
          + ", ".join(f"{rail} {len(points)}" for rail, points in feeds.items()))

    # Find the bump over each feed point in the block's own frame, and the rail of its first bump.
    rails = {}
    for rail, points in feeds.items():
        for x, y in points:
            failures.check(0 <= x <= width and 0 <= y <= height, f"{rail} feed point ({x}, {y}) lies off the die")
            bump = bump_of(x, y, (first, first), pitch, half)
            if not failures.check(bump is not None, f"{rail} feed point ({x}, {y}) lies under no bump of the grid "
                                                    f"from ({first}, {first}) um"):
                continue
            rails.setdefault(bump, set()).add(rail)
    mixed = sorted(bump for bump, found in rails.items() if len(found) > 1)
    failures.check(not mixed, f"bumps fed from both rails: {mixed[:4]}")
    if not failures.check(len(rails.get((0, 0), ())) == 1, "the block's first bump has no feed point of one rail"):
        sys.exit(f"error: {len(failures.items)} faults in the feed points")
    first_rail = min(rails[(0, 0)])
    other = {rail: next(name for name in feed_points.RAILS if name != rail) for rail in feed_points.RAILS}
    wrong = sorted(bump for bump, found in rails.items()
                   if found != {first_rail if (bump[0] + bump[1]) % 2 == 0 else other[first_rail]})
    failures.check(not wrong, f"bumps whose rail breaks the checkerboard from {first_rail} at (0, 0): {wrong[:4]}")
    expected = {(column, row) for column, row, _, _ in feed_points.bumps([0.0, 0.0, width, height])}
    failures.check(set(rails) == expected, f"the feed points use the bumps {sorted(rails)}, the die holds {sorted(expected)}")
    print(f"{len(rails)} bumps of the grid from ({first:g}, {first:g}) um at a {pitch:g} um pitch, "
          f"{first_rail} at its first bump (0, 0) and where the indices add up to an even number")

    # The block's origin lands on a corner of the copy, and its first bump lies 25 um inside that
    # corner. That bump must sit on a chip bump of its own rail, where the chip's indices add up to
    # an even number for VDD.
    rule = {}
    for orient, (sign_x, sign_y) in ORIENTATIONS.items():
        bump_x = (width if sign_x < 0 else 0.0) + sign_x * first
        bump_y = (height if sign_y < 0 else 0.0) + sign_y * first
        parity = 0.0 if first_rail == feed_points.RAILS[0] else pitch
        rule[orient] = tuple(round(value % limit, 3) % limit for value, limit in
                             ((-bump_x, pitch), (-bump_y, pitch), (parity - bump_x - bump_y, 2 * pitch)))

    # Place a copy by the rule under a grid from the origin, and again 50 um further in x: every
    # feed point must lie under a pad of its own rail in the first and of the other in the second.
    for orient, (sign_x, sign_y) in ORIENTATIONS.items():
        offset_x, offset_y, offset_sum = rule[orient]
        location_x, location_y = offset_x, offset_y
        if not math.isclose((location_x + location_y - offset_sum) % (2 * pitch), 0, abs_tol=1e-3):
            location_x += pitch
        for shift, matched in ((0.0, "its own"), (pitch, "the other")):
            misses = 0
            room = [-half, half, -half, half]
            for rail, points in feeds.items():
                for x, y in points:
                    chip_x = location_x + shift + (x if sign_x > 0 else width - x)
                    chip_y = location_y + (y if sign_y > 0 else height - y)
                    bump = bump_of(chip_x, chip_y, (0.0, 0.0), pitch, half)
                    chip_rail = None if bump is None else feed_points.RAILS[(bump[0] + bump[1]) % 2]
                    if chip_rail != (rail if shift == 0.0 else other[rail]):
                        misses += 1
                    if bump is not None and shift == 0.0:
                        offset = (chip_x - bump[0] * pitch, chip_y - bump[1] * pitch)
                        room = [max(room[0], -half - offset[0]), min(room[1], half - offset[0]),
                                max(room[2], -half - offset[1]), min(room[3], half - offset[1])]
            failures.check(not misses, f"{orient} at ({location_x + shift:.3f}, {location_y:.3f}) um: "
                                       f"{misses} feed points not under a pad of {matched} rail")
            if shift == 0.0:
                print(f"{orient:2}: offsets {offset_x:7.3f} {offset_y:7.3f} um modulo {pitch:g}, "
                      f"sum {offset_sum:7.3f} um modulo {2 * pitch:g}; feed points under their pads for moves of "
                      f"{room[0]:+.2f} to {room[1]:+.2f} um in x and {room[2]:+.2f} to {room[3]:+.2f} um in y")

    # A pin leaves room for a track with a wire on either side of its centre line at any offset
    # when it is at least a pitch wider than a wire.
    layers = read_layers(args.tech_lef)
    narrowest = {}
    for pin, layer, box in pins:
        if layer not in layers:
            failures.check(False, f"signal pin {pin} on {layer}, not on {', '.join(SIGNAL_LAYERS)}")
            continue
        direction, layer_pitch, wire = layers[layer]
        across = box[3] - box[1] if direction == "HORIZONTAL" else box[2] - box[0]
        if layer not in narrowest or across < narrowest[layer][1]:
            narrowest[layer] = (pin, across)
        failures.check(across - wire >= layer_pitch - EPSILON,
                       f"signal pin {pin} is {across:.3f} um wide on {layer}, under a {layer_pitch} um pitch and a "
                       f"{wire} um wire, so a track runs through it only at some offsets")
    for layer, (pin, across) in sorted(narrowest.items()):
        direction, layer_pitch, wire = layers[layer]
        print(f"{layer}: narrowest signal pin {pin} {across:.3f} um across its tracks, at least "
              f"{layer_pitch:g} um pitch + {wire:g} um wire, so a track runs through every pin at any offset")

    if failures.items:
        sys.exit(f"error: {len(failures.items)} faults in the placement rule of {args.cell}")
    with open(args.out, "w") as out:
        out.write(f"# Placement rule of {args.cell}\n")
        out.write(f"# Written by scripts/placement_rule.py from {args.feeds} and {args.lef}; do not edit.\n")
        out.write(f"set rule_cell {args.cell}\n")
        out.write(f"set rule_pitch {pitch:g}\n")
        out.write(f"set rule_first_bump {first:g}\n")
        out.write(f"set rule_first_rail {first_rail}\n")
        out.write("# orientation, (X - Gx) and (Y - Gy) modulo the pitch, their sum modulo twice the pitch, in um\n")
        out.write("set rule_offsets {\n")
        for orient, values in rule.items():
            out.write(f"    {orient:2} {{{' '.join(f'{value:.3f}' for value in values)}}}\n")
        out.write("}\n")
    print(f"wrote {args.out}")


if __name__ == "__main__":
    main()
