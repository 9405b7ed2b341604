#!/usr/bin/env python3
"""Copy of the hand-off views with one view spoilt, for the read-back to catch"""

import argparse
import fnmatch
import os
import re
import shutil
import sys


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


def main():
    parser = argparse.ArgumentParser(description="Link every view into a new folder and spoil one of them.")
    parser.add_argument("--views", required=True, help="folder of the hand-off views")
    parser.add_argument("--out", required=True, help="folder to write")
    parser.add_argument("--file", required=True, help="name of the view to spoil")
    spoil = parser.add_mutually_exclusive_group(required=True)
    spoil.add_argument("--drop-pin", help="LEF pin to take out")
    spoil.add_argument("--drop-nets", help="pattern of SPEF nets whose parasitics are taken out")
    spoil.add_argument("--drop-command", help="SDC command whose lines are taken out")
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
    else:
        done = drop_lines(source, target, args.drop_command)
    print(f"wrote {args.out}: {args.file} with {done}, the other views linked")


if __name__ == "__main__":
    main()
