#!/usr/bin/env python3
"""Abstract of the block for integration"""

import argparse
import re
import sys

import check_floorplan
import feed_points

ROUTING_LAYERS = [f"M{number}" for number in range(1, 10)]
SIGNAL_OBSTRUCTIONS = [f"M{number}" for number in range(1, 8)]
SUPPLY_LAYER = feed_points.LAYER
EPSILON = 1e-4


def read_abstract(path):
    """The abstract's lines before its pins, its pins and its obstructions."""
    head, pins, obstructions = [], {}, {}
    pin, layer, section = None, None, "head"
    with open(path) as text:
        for line in text:
            stripped = line.strip()
            words = stripped.split()
            if section == "head":
                if stripped.startswith("PIN "):
                    section = "pins"
                else:
                    head.append(line.rstrip("\n"))
                    continue
            if section == "pins":
                if stripped == "OBS":
                    section = "obstructions"
                    continue
                if stripped.startswith("PIN "):
                    pin = {"name": words[1], "direction": None, "use": None, "shapes": []}
                    pins[words[1]] = pin
                elif stripped.startswith("DIRECTION "):
                    pin["direction"] = words[1]
                elif stripped.startswith("USE "):
                    pin["use"] = words[1]
                elif stripped.startswith("LAYER "):
                    layer = words[1]
                elif stripped.startswith("RECT "):
                    pin["shapes"].append((layer, tuple(float(value) for value in words[1:5])))
                elif words and words[0] not in ("PORT", "END"):
                    sys.exit(f"error: {path}: unread line in pin {pin['name']}: {stripped}")
            elif section == "obstructions":
                if stripped.startswith("LAYER "):
                    layer = words[1]
                    obstructions.setdefault(layer, [])
                elif stripped.startswith("RECT "):
                    obstructions[layer].append(tuple(float(value) for value in words[1:5]))
                elif stripped == "END":
                    section = "tail"
                elif stripped:
                    sys.exit(f"error: {path}: unread line in the obstructions: {stripped}")
    if section != "tail":
        sys.exit(f"error: {path} has no complete pin and obstruction sections")
    return head, pins, obstructions


def read_def_pins(path):
    """(die box in um, {pin name: use}) of the layout."""
    dbu, die = None, None
    with open(path) as text:
        for line in text:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                dbu = int(match.group(1))
            match = re.match(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                die = [int(value) for value in match.groups()]
                break
    if dbu is None or die is None:
        sys.exit(f"error: {path} has no UNITS or DIEAREA")
    pins = {}
    for statement in check_floorplan.def_statements(path, "PINS"):
        name = re.match(r"-\s+(\S+)", statement).group(1)
        use = re.search(r"\+\s+USE\s+(\S+)", statement)
        pins[name] = use.group(1) if use else "SIGNAL"
    return [value / dbu for value in die], pins


def expected_side(name):
    base, _ = check_floorplan.bus_bit(name)
    if base.startswith(("rx_", "tx_")) or base in ("clk", "rst_n", "tbase_sync"):
        return "west"
    if base.startswith("res_") or base == "fail_flag":
        return "east"
    if base in check_floorplan.AHB:
        return "north"
    if base in check_floorplan.TAP:
        return "south"
    return None


def sides_touched(box, width, height):
    left, bottom, right, top = box
    touched = set()
    if abs(left) < EPSILON:
        touched.add("west")
    if abs(right - width) < EPSILON:
        touched.add("east")
    if abs(bottom) < EPSILON:
        touched.add("south")
    if abs(top - height) < EPSILON:
        touched.add("north")
    return touched


def supply_sites(straps, width, height):
    """Pin pieces of each rail's straps under its own bumps, and the strap pieces outside every bump."""
    pads = {rail: [] for rail in feed_points.RAILS}
    for column, row, x, y in feed_points.bumps([0.0, 0.0, width, height]):
        rail = feed_points.RAILS[(column + row) % 2]
        half = feed_points.PAD_UM / 2
        pads[rail].append(((column, row), (x - half, y - half, x + half, y + half)))

    pins = {rail: [] for rail in feed_points.RAILS}
    failed = []
    for rail in feed_points.RAILS:
        for bump, pad in pads[rail]:
            pieces = []
            for strap in straps[rail]:
                if not feed_points.points_on(strap, pad):
                    continue
                pieces.append((max(strap[0], pad[0]), max(strap[1], pad[1]),
                               min(strap[2], pad[2]), min(strap[3], pad[3])))
            if not pieces:
                failed.append(f"bump {bump} covers no {SUPPLY_LAYER} strap of {rail}")
            pins[rail] += pieces

    # Cut each strap where a pin piece lies on it. The straps run upright or across, so the cuts
    # are intervals along the strap.
    rest = []
    for rail in feed_points.RAILS:
        for strap in straps[rail]:
            upright = strap[3] - strap[1] >= strap[2] - strap[0]
            low, high = (strap[1], strap[3]) if upright else (strap[0], strap[2])
            cuts = sorted((piece[1], piece[3]) if upright else (piece[0], piece[2])
                          for piece in pins[rail]
                          if piece[0] >= strap[0] - EPSILON and piece[2] <= strap[2] + EPSILON
                          and piece[1] >= strap[1] - EPSILON and piece[3] <= strap[3] + EPSILON)
            start = low
            for cut_low, cut_high in cuts + [(high, high)]:
                if cut_low - start > EPSILON:
                    rest.append((strap[0], start, strap[2], cut_low) if upright
                                else (start, strap[1], cut_low, strap[3]))
                start = max(start, cut_high)
    return pins, rest, failed


def rect_line(box):
    return "        RECT  " + " ".join(f"{value:.4f}".rstrip("0").rstrip(".") for value in box) + " ;"


def write_abstract(path, cell, head, pins, obstructions, source):
    with open(path, "w") as lef:
        lef.write(f"# Abstract of {cell}\n# Written by scripts/views_lef.py from {source}; do not edit.\n")
        for line in head:
            if not line.startswith("# generated-by"):
                lef.write(line + "\n")
        for pin in pins.values():
            lef.write(f"  PIN {pin['name']}\n    DIRECTION {pin['direction']} ;\n    USE {pin['use']} ;\n")
            lef.write("    PORT\n")
            layer = None
            for shape_layer, box in pin["shapes"]:
                if shape_layer != layer:
                    lef.write(f"      LAYER {shape_layer} ;\n")
                    layer = shape_layer
                lef.write(rect_line(box) + "\n")
            lef.write(f"    END\n  END {pin['name']}\n")
        lef.write("  OBS\n")
        for layer in ROUTING_LAYERS:
            if obstructions.get(layer):
                lef.write(f"    LAYER {layer} ;\n")
                for box in obstructions[layer]:
                    lef.write(rect_line(box) + "\n")
        lef.write(f"  END\nEND {cell}\n\nEND LIBRARY\n")


def main():
    parser = argparse.ArgumentParser(description="Finish and check the abstract of the block.")
    parser.add_argument("--abstract", required=True, help="LEF from write_abstract_lef")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the block")
    parser.add_argument("--config", required=True, help="the flow's settings, for the pin layers")
    parser.add_argument("--cell", default="lsa", help="macro of the abstract")
    parser.add_argument("--out", required=True, help="LEF to write")
    args = parser.parse_args()

    failures = check_floorplan.Failures()
    config = check_floorplan.read_config(args.config)
    head, pins, obstructions = read_abstract(args.abstract)
    die, def_pins = read_def_pins(args.def_file)
    width, height = die[2] - die[0], die[3] - die[1]
    print(f"read {args.abstract}: {len(pins)} pins, obstructions on {', '.join(sorted(obstructions))}")

    # outline
    size = next((re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line) for line in head if "SIZE" in line), None)
    failures.check(size is not None and abs(float(size.group(1)) - width) < EPSILON
                   and abs(float(size.group(2)) - height) < EPSILON,
                   f"the outline is not the die of {width:.3f} x {height:.3f} um")
    print(f"outline {width:.3f} x {height:.3f} um")

    # signal pins by side and layer
    signals = [name for name, use in def_pins.items() if use not in ("POWER", "GROUND")]
    failures.check(sorted(signals) == sorted(name for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")),
                   "the signal pins of the abstract differ from those of the layout")
    layers_of = {side: config[f"{side}_pin_layers"].split() for side in ("west", "east", "north", "south")}
    counts = {}
    wrong = []
    for name in signals:
        pin = pins.get(name)
        if pin is None or not pin["shapes"]:
            wrong.append(f"{name} has no shape")
            continue
        side = expected_side(name)
        for layer, box in pin["shapes"]:
            touched = sides_touched(box, width, height)
            if side is None or side not in touched or layer not in layers_of[side]:
                wrong.append(f"{name} on {layer} at {box} (expected the {side} edge on {layers_of.get(side)})")
            counts[(side, layer)] = counts.get((side, layer), 0) + 1
    failures.check(not wrong, f"{len(wrong)} signal pins off their edge or layer, such as {wrong[:3]}")
    for (side, layer), count in sorted(counts.items()):
        print(f"  {side:5} {layer}: {count} pins")

    # supply pins under the bumps
    straps = {rail: [] for rail in feed_points.RAILS}
    for rail in feed_points.RAILS:
        pin = pins.get(rail)
        if not failures.check(pin is not None, f"the abstract has no {rail} pin"):
            continue
        for layer, box in pin["shapes"]:
            failures.check(layer == SUPPLY_LAYER, f"{rail} has a shape on {layer}, not {SUPPLY_LAYER}")
            straps[rail].append(box)
    sites, rest, missed = supply_sites(straps, width, height)
    for message in missed:
        failures.check(False, message)
    for rail in feed_points.RAILS:
        if rail in pins:
            pins[rail]["shapes"] = [(SUPPLY_LAYER, box) for box in sites[rail]]
        print(f"  {rail} on {SUPPLY_LAYER}: {len(straps[rail])} straps, {len(sites[rail])} pieces under its bumps")

    # Block M1 to M8 over the die, as written. M9 holds only the supply straps, so it is blocked
    # where they run outside the bumps and left free between them.
    for layer in SIGNAL_OBSTRUCTIONS:
        boxes = obstructions.get(layer, [])
        failures.check(any(box[0] <= EPSILON and box[1] <= EPSILON and box[2] >= width - EPSILON
                           and box[3] >= height - EPSILON for box in boxes),
                       f"the obstructions do not cover the die on {layer}")
    kept = {layer: obstructions.get(layer, []) for layer in ROUTING_LAYERS[:-1]}
    kept[SUPPLY_LAYER] = rest
    dropped = sorted(set(obstructions) - set(ROUTING_LAYERS))
    print(f"obstructions: {', '.join(layer for layer in ROUTING_LAYERS if kept.get(layer))}; "
          f"{len(rest)} strap pieces on {SUPPLY_LAYER}; left out: {', '.join(dropped) or 'nothing'}")

    if failures.items:
        sys.exit(f"error: {len(failures.items)} checks of the abstract failed")
    write_abstract(args.out, args.cell, head, pins, kept, args.abstract)
    print(f"wrote {args.out}")


if __name__ == "__main__":
    main()
