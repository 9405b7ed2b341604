#!/usr/bin/env python3
"""Copy of the hand-off views with one view spoilt, for the read-back to catch"""

import argparse
import fnmatch
import os
import re
import shutil
import sys

import views_liberty


def drop_pin(source, target, pin):
    with open(source) as text:
        lef = text.read()
    spoilt, count = re.subn(rf"^  PIN {re.escape(pin)}\n.*?^  END {re.escape(pin)}\n", "", lef, flags=re.S | re.M)
    if count != 1:
        sys.exit(f"error: {source} has no pin {pin}")
    with open(target, "w") as text:
        text.write(spoilt)
    return f"pin {pin} taken out"


def drop_nets(source, target, pattern):
    """Leave out the parasitics of the nets whose names match, as a cut-short extraction would."""
    names = {}
    dropped = 0
    keep = True
    with open(source) as text, open(target, "w") as spoilt:
        section = None
        for line in text:
            if line.startswith("*NAME_MAP"):
                section = "names"
            elif line.startswith("*D_NET"):
                section = "nets"
                net = line.split()[1]
                keep = not fnmatch.fnmatchcase(names.get(net, net), pattern)
                dropped += not keep
            elif section == "names":
                entry = re.match(r"(\*\d+)\s+(\S+)", line)
                if entry:
                    names[entry.group(1)] = entry.group(2)
                elif line.startswith("*"):
                    section = None
            if keep:
                spoilt.write(line)
            if section == "nets" and line.startswith("*END"):
                keep = True
    if not dropped:
        sys.exit(f"error: no net of {source} matches {pattern}")
    return f"parasitics of {dropped} nets matching {pattern} taken out"


def drop_lines(source, target, command):
    with open(source) as text:
        lines = text.readlines()
    kept = [line for line in lines if not line.startswith(command + " ")]
    if len(kept) == len(lines):
        sys.exit(f"error: {source} has no {command}")
    with open(target, "w") as text:
        text.writelines(kept)
    return f"{len(lines) - len(kept)} {command} lines taken out"


def drop_timing(source, target, entry):
    """Take the timing groups of one type out of one pin of a model, such as haddr[0]:setup_rising."""
    pin_name, _, kind = entry.rpartition(":")
    with open(source) as text:
        library = views_liberty.parse(text.read(), source)
    cell = library.groups("cell")[0]
    dropped = 0
    for pin, _ in views_liberty.signal_pins(cell):
        if pin.name() != pin_name:
            continue
        kept = [item for item in pin.items
                if not (isinstance(item, views_liberty.Group) and item.kind == "timing" and item.attribute("timing_type") == kind)]
        dropped += len(pin.items) - len(kept)
        pin.items = kept
    if not dropped:
        sys.exit(f"error: {source} has no {kind} group on {pin_name}")
    with open(target, "w") as out:
        views_liberty.write(library, out)
    return f"{dropped} {kind} groups of {pin_name} taken out"


def drop_pg_pin(source, target, name):
    with open(source) as text:
        library = views_liberty.parse(text.read(), source)
    cell = library.groups("cell")[0]
    kept = [item for item in cell.items if not (isinstance(item, views_liberty.Group) and item.kind == "pg_pin" and item.name() == name)]
    if len(kept) == len(cell.items):
        sys.exit(f"error: {source} has no pg_pin {name}")
    cell.items = kept
    with open(target, "w") as out:
        views_liberty.write(library, out)
    return f"pg_pin {name} taken out"


def narrow_pin(source, target, entry):
    """Narrow one pin of the abstract to the given width across the edge, such as tck:0.024."""
    pin, _, width = entry.rpartition(":")
    width = float(width)
    with open(source) as text:
        lef = text.read()
    block = re.search(rf"^  PIN {re.escape(pin)}\n.*?^  END {re.escape(pin)}\n", lef, flags=re.S | re.M)
    if not block:
        sys.exit(f"error: {source} has no pin {pin}")
    rects = re.findall(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", block.group(0))
    if len(rects) != 1:
        sys.exit(f"error: pin {pin} of {source} has {len(rects)} shapes, not one")
    x1, y1, x2, y2 = (float(value) for value in rects[0])
    if x2 - x1 < y2 - y1:
        middle = (x1 + x2) / 2
        x1, x2 = middle - width / 2, middle + width / 2
    else:
        middle = (y1 + y2) / 2
        y1, y2 = middle - width / 2, middle + width / 2
    narrowed = re.sub(r"RECT\s+\S+\s+\S+\s+\S+\s+\S+\s*;", f"RECT  {x1:.4f} {y1:.4f} {x2:.4f} {y2:.4f} ;",
                      block.group(0))
    with open(target, "w") as text:
        text.write(lef[:block.start()] + narrowed + lef[block.end():])
    return f"pin {pin} narrowed to {width} um"


def open_supply(source, target, rail):
    """Leave the first cell's connection to one supply open, as a netlist writer might."""
    with open(source) as text:
        netlist = text.read()
    spoilt, count = re.subn(rf"\.{rail}\({rail}\)", f".{rail}()", netlist, count=1)
    if count != 1:
        sys.exit(f"error: no cell of {source} has its {rail} pin on {rail}")
    with open(target, "w") as text:
        text.write(spoilt)
    return f"the {rail} pin of its first cell left open"


def main():
    parser = argparse.ArgumentParser(description="Link every view into a new folder and spoil one of them.")
    parser.add_argument("--views", required=True, help="folder of the hand-off views")
    parser.add_argument("--out", required=True, help="folder to write")
    parser.add_argument("--file", required=True, help="name of the view to spoil")
    spoil = parser.add_mutually_exclusive_group(required=True)
    spoil.add_argument("--drop-pin", help="LEF pin to take out")
    spoil.add_argument("--drop-nets", help="pattern of SPEF nets whose parasitics are taken out")
    spoil.add_argument("--drop-command", help="SDC command whose lines are taken out")
    spoil.add_argument("--drop-timing", metavar="PIN:TYPE", help="timing groups of one type to take out of a model's pin")
    spoil.add_argument("--drop-pg-pin", help="supply pin to take out of a model")
    spoil.add_argument("--narrow-pin", metavar="PIN:WIDTH", help="LEF pin to narrow across its edge, in um")
    spoil.add_argument("--open-supply", help="supply whose pin is left open on one cell of a netlist")
    args = parser.parse_args()

    source = os.path.join(args.views, args.file)
    if not os.path.isfile(source):
        sys.exit(f"error: no view {source}")
    shutil.rmtree(args.out, ignore_errors=True)
    os.makedirs(args.out)
    for name in sorted(os.listdir(args.views)):
        path = os.path.join(args.views, name)
        if os.path.isfile(path) and name != args.file:
            os.symlink(os.path.abspath(path), os.path.join(args.out, name))

    target = os.path.join(args.out, args.file)
    if args.drop_pin:
        done = drop_pin(source, target, args.drop_pin)
    elif args.drop_nets:
        done = drop_nets(source, target, args.drop_nets)
    elif args.drop_timing:
        done = drop_timing(source, target, args.drop_timing)
    elif args.drop_pg_pin:
        done = drop_pg_pin(source, target, args.drop_pg_pin)
    elif args.narrow_pin:
        done = narrow_pin(source, target, args.narrow_pin)
    elif args.open_supply:
        done = open_supply(source, target, args.open_supply)
    else:
        done = drop_lines(source, target, args.drop_command)
    print(f"wrote {args.out}: {args.file} with {done}, the other views linked")


if __name__ == "__main__":
    main()
