#!/usr/bin/env python3
"""Pin table of a block by edge, from a DEF or a LEF abstract, written into a reStructuredText page."""

import argparse
import hashlib
import re
import sys
import textwrap

# Each block's tables stand between its own pair of marker lines, such as ".. pin table begin lsa".
MARKERS = (".. pin table begin", ".. pin table end")
EDGES = ("west", "east", "north", "south")
BIT = re.compile(r"^(.*)\[(\d+)\]$")
DEF_RECT = re.compile(r"LAYER\s+(\S+)(?:\s+(?:MASK|SPACING|DESIGNRULEWIDTH)\s+\d+)*"
                      r"\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")
DEF_PLACE = re.compile(r"(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(F?[NSEW])\b")


class LayoutError(Exception):
    pass


def orient(x, y, orientation):
    """A pin shape's offset turned by the DEF orientation of its port."""
    return {"N": (x, y), "S": (-x, -y), "E": (-y, x), "W": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FE": (y, x), "FW": (-y, -x)}[orientation]


def read_def(path):
    """(die width, die height, pins) of a DEF, in um. Each pin is a dict with its shapes."""
    units = die = None
    pins = []
    entry = None
    with open(path) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                die = [float(value) for value in re.findall(r"-?\d+", line)]
            elif line.startswith("PINS "):
                entry = ""
            elif line.startswith("END PINS"):
                break
            elif entry is not None:
                entry += " " + line.strip()
                if entry.rstrip().endswith(";"):
                    pins.append(parse_def_pin(entry))
                    entry = ""
    if units is None or die is None:
        raise LayoutError(f"{path} has no UNITS or DIEAREA")
    if not pins:
        raise LayoutError(f"{path} has no PINS section")
    if len(die) != 4 or die[0] != 0 or die[1] != 0:
        raise LayoutError(f"{path}: the die must be one rectangle from (0, 0)")
    for pin in pins:
        pin["shapes"] = [(layer, *(value / units for value in box)) for layer, *box in pin["shapes"]]
    return die[2] / units, die[3] / units, pins


def parse_def_pin(entry):
    header = re.match(r"\s*-\s+(\S+)", entry)
    if not header:
        raise LayoutError(f"pin entry not understood: {entry[:80]}")
    name = header.group(1)
    direction = re.search(r"\+\s*DIRECTION\s+(\w+)", entry)
    use = re.search(r"\+\s*USE\s+(\w+)", entry)
    if "POLYGON" in entry:
        raise LayoutError(f"pin {name} has a polygon, which this script does not read")
    shapes = []
    ports = re.split(r"\+\s*PORT\b", entry)
    for port in ports[1:] if len(ports) > 1 else ports:
        place = DEF_PLACE.search(port)
        rects = DEF_RECT.findall(port)
        if rects and not place:
            raise LayoutError(f"pin {name} is not placed")
        for layer, *corners in rects:
            x1, y1 = orient(float(corners[0]), float(corners[1]), place.group(3))
            x2, y2 = orient(float(corners[2]), float(corners[3]), place.group(3))
            origin_x, origin_y = float(place.group(1)), float(place.group(2))
            shapes.append((layer, origin_x + min(x1, x2), origin_y + min(y1, y2),
                           origin_x + max(x1, x2), origin_y + max(y1, y2)))
    if not shapes:
        raise LayoutError(f"pin {name} has no shape")
    return {"name": name, "direction": direction.group(1) if direction else "INPUT",
            "use": use.group(1) if use else "SIGNAL", "shapes": shapes}


def read_lef(path, macro):
    """(width, height, pins) of one macro of a LEF abstract, in um."""
    with open(path) as text:
        words = text.read().replace(";", " ; ").split()
    try:
        start = next(index for index in range(len(words) - 1) if words[index] == "MACRO" and words[index + 1] == macro)
    except StopIteration:
        raise LayoutError(f"{path} has no MACRO {macro}") from None
    size = None
    pins = []
    index = start + 2
    while index < len(words):
        word = words[index]
        if word == "END" and words[index + 1] == macro:
            break
        if word == "SIZE":
            size = (float(words[index + 1]), float(words[index + 3]))
            index += 4
        elif word == "ORIGIN":
            if float(words[index + 1]) != 0 or float(words[index + 2]) != 0:
                raise LayoutError(f"MACRO {macro} in {path} has its origin off (0, 0)")
            index += 3
        elif word == "PIN":
            pin, index = parse_lef_pin(words, index + 1)
            pins.append(pin)
        elif word == "OBS":
            index = words.index("END", index) + 1
        else:
            index += 1
    if size is None:
        raise LayoutError(f"MACRO {macro} in {path} has no SIZE")
    if not pins:
        raise LayoutError(f"MACRO {macro} in {path} has no pins")
    return size[0], size[1], pins


def parse_lef_pin(words, index):
    name = words[index]
    pin = {"name": name, "direction": "INPUT", "use": "SIGNAL", "shapes": []}
    layer = None
    index += 1
    while not (words[index] == "END" and words[index + 1] == name):
        word = words[index]
        if word in ("DIRECTION", "USE"):
            pin[word.lower()] = words[index + 1]
        elif word == "LAYER":
            layer = words[index + 1]
        elif word in ("RECT", "POLYGON"):
            end = words.index(";", index)
            values = [float(value) for value in words[index + 1:end] if value != "MASK"]
            if words[index + 1] == "MASK":
                values = values[1:]
            xs, ys = values[0::2], values[1::2]
            pin["shapes"].append((layer, min(xs), min(ys), max(xs), max(ys)))
            index = end
        index += 1
    if not pin["shapes"]:
        raise LayoutError(f"pin {name} has no shape")
    return pin, index + 2


def edge_of(pin, width, height, tolerance=0.001):
    left = min(shape[1] for shape in pin["shapes"])
    bottom = min(shape[2] for shape in pin["shapes"])
    right = max(shape[3] for shape in pin["shapes"])
    top = max(shape[4] for shape in pin["shapes"])
    touching = [edge for edge, touches in zip(EDGES, (left <= tolerance, right >= width - tolerance,
                                                      top >= height - tolerance, bottom <= tolerance)) if touches]
    if len(touching) > 1:
        raise LayoutError(f"pin {pin['name']} touches the {' and '.join(touching)} edges")
    return touching[0] if touching else None


def along(pin, edge):
    """Centre of a pin along its edge: y on the west and east edges, x on the others."""
    shape = pin["shapes"][0]
    return (shape[2] + shape[4]) / 2 if edge in ("west", "east") else (shape[1] + shape[3]) / 2


def bit_ranges(indices):
    ranges = []
    for index in sorted(indices):
        if ranges and index == ranges[-1][1] + 1:
            ranges[-1][1] = index
        else:
            ranges.append([index, index])
    return ranges


def port_name(base, indices):
    if indices is None:
        return base
    return ", ".join(f"{base}[{high}:{low}]" if high != low else f"{base}[{low}]"
                     for low, high in reversed(bit_ranges(indices)))


def group_ports(pins, edge):
    """Rows of one edge: a bus or a single port each, in order along the edge."""
    groups = {}
    for pin in pins:
        bit = BIT.match(pin["name"])
        base = bit.group(1) if bit else pin["name"]
        group = groups.setdefault(base, {"indices": [] if bit else None, "places": [], "layers": set(),
                                         "directions": set()})
        if bit:
            group["indices"].append(int(bit.group(2)))
        group["places"].append(along(pin, edge))
        group["layers"].update(shape[0] for shape in pin["shapes"])
        group["directions"].add(pin["direction"].lower().replace("put", ""))
    rows = []
    for base, group in groups.items():
        rows.append((min(group["places"]), [f"``{port_name(base, group['indices'])}``", "/".join(sorted(group["directions"])),
                                            str(len(group["places"])), ", ".join(sorted(group["layers"])),
                                            f"{min(group['places']):.2f}", f"{max(group['places']):.2f}"]))
    return [row for _, row in sorted(rows)]


def centre_list(centres):
    """Centres as a range with its pitch when evenly spaced, else one by one."""
    steps = {round(second - first, 3) for first, second in zip(centres, centres[1:])}
    if len(centres) > 2 and len(steps) == 1:
        return f"{centres[0]:.2f} to {centres[-1]:.2f}, pitch {steps.pop():.2f}"
    return ", ".join(f"{centre:.2f}" for centre in centres)


def supply_rows(pins):
    """Rows of upright supply shapes, one for each net, layer and span in y."""
    groups = {}
    for pin in pins:
        for layer, left, bottom, right, top in pin["shapes"]:
            if right - left > top - bottom:
                raise LayoutError(f"{pin['name']} has a shape across the block on {layer}, "
                                  "which this script does not read")
            key = (pin["name"], layer, round(bottom, 3), round(top, 3))
            groups.setdefault(key, []).append((left, right))
    rows = []
    for (name, layer, bottom, top), shapes in sorted(groups.items()):
        widths = sorted({round(right - left, 3) for left, right in shapes})
        centres = sorted((left + right) / 2 for left, right in shapes)
        rows.append([name, layer, f"{bottom:.2f} to {top:.2f}", str(len(shapes)),
                     ", ".join(f"{width:.2f}" for width in widths), centre_list(centres)])
    return rows


def lane_rows(pins, edge):
    """Span of each lane's receive and transmit pins, lane l holding bits [w*l +: w] of a bus of w bits a lane."""
    bits = {}
    for pin in pins:
        bit = BIT.match(pin["name"])
        if bit and bit.group(1).startswith(("rx_", "tx_")):
            bits.setdefault(bit.group(1), []).append((int(bit.group(2)), along(pin, edge)))
    lanes = len(bits.get("rx_valid", []))
    if not lanes:
        return []
    spans = {}
    for base, members in bits.items():
        if len(members) % lanes:
            raise LayoutError(f"{base} has {len(members)} pins, not a multiple of {lanes} lanes")
        width = len(members) // lanes
        for index, place in members:
            spans.setdefault((index // width, base[:2]), []).append(place)
    rows = []
    for lane in range(lanes):
        receive, transmit = spans[(lane, "rx")], spans.get((lane, "tx"), [])
        rows.append([str(lane), f"{min(receive):.2f} to {max(receive):.2f}",
                     f"{min(transmit):.2f} to {max(transmit):.2f}" if transmit else "-",
                     str(len(receive) + len(transmit))])
    return rows


def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines + [""]


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def markers(block):
    return tuple(f"{marker} {block}" for marker in MARKERS)


def tables(path, block, width, height, pins):
    by_edge = {edge: [] for edge in EDGES}
    supplies = []
    for pin in pins:
        edge = edge_of(pin, width, height)
        if edge:
            by_edge[edge].append(pin)
        elif pin["use"] in ("POWER", "GROUND"):
            supplies.append(pin)
        else:
            raise LayoutError(f"signal pin {pin['name']} lies on no edge")
    note = (f"Generated by ``scripts/pin_table.py`` from ``{path}`` (SHA-256 {file_digest(path)[:16]}), a block "
            f"of {width:.3f} x {height:.3f} um. Do not edit the tables by hand. Positions are pin centres in um "
            "from the block's lower-left corner, y on the west and east edges and x on the north and south edges.")
    begin, end = markers(block)
    lines = [begin, ""] + textwrap.wrap(note, 100) + [""]
    header = ["Port", "Direction", "Pins", "Layers", "From", "To"]
    for edge in EDGES:
        if by_edge[edge]:
            lines += list_table(f"{edge.capitalize()} edge, {len(by_edge[edge])} pins", header,
                                group_ports(by_edge[edge], edge))
            lanes = lane_rows(by_edge[edge], edge)
            if lanes:
                lines += list_table(f"Lane slots on the {edge} edge", ["Lane", "Receive pins", "Transmit pins", "Pins"],
                                    lanes)
    if supplies:
        lines += list_table("Supply pins over the block", ["Net", "Layer", "Extent (y)", "Shapes", "Width",
                                                          "Centres (x)"], supply_rows(supplies))
    return lines + [end]


def splice(page, block, generated):
    begin, end = markers(block)
    with open(page) as text:
        lines = text.read().split("\n")
    if lines.count(begin) != 1 or lines.count(end) != 1 or lines.index(begin) > lines.index(end):
        raise LayoutError(f"{page} needs one '{begin}' line and one '{end}' line after it")
    lines[lines.index(begin):lines.index(end) + 1] = generated
    with open(page, "w") as text:
        text.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="DEF of the final layout, or a LEF abstract (.lef)")
    parser.add_argument("--macro", default="lsa",
                        help="the block: the macro read from a LEF, and the name on the page's marker lines")
    parser.add_argument("--into", required=True, help="page whose pin table block is replaced")
    args = parser.parse_args()

    print(f"reading the pins of {args.layout}")
    try:
        if args.layout.endswith(".lef"):
            width, height, pins = read_lef(args.layout, args.macro)
        else:
            width, height, pins = read_def(args.layout)
        generated = tables(args.layout, args.macro, width, height, pins)
        splice(args.into, args.macro, generated)
    except (LayoutError, OSError, ValueError, IndexError) as error:
        sys.exit(f"FAIL: {error}")
    counts = {edge: sum(1 for pin in pins if edge_of(pin, width, height) == edge) for edge in EDGES}
    print(f"  {len(pins)} pins: " + ", ".join(f"{edge} {count}" for edge, count in counts.items())
          + f", {len(pins) - sum(counts.values())} supply")
    print(f"wrote the pin table into {args.into}")


if __name__ == "__main__":
    main()
