#!/usr/bin/env python3
"""Share of each threshold flavour among the standard cells of a netlist or DEF."""

import argparse
import re
import sys
from collections import Counter

FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def masters_of_verilog(path):
    pattern = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
    with open(path) as text:
        for line in text:
            match = pattern.match(line)
            if match:
                yield match.group(1)


def masters_of_def(path):
    inside = False
    pattern = re.compile(r"^\s*-\s+\S+\s+(\S+)")
    with open(path) as text:
        for line in text:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                return
            elif inside:
                match = pattern.match(line)
                if match:
                    yield match.group(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="netlist (.v) or placed DEF (.def)")
    parser.add_argument("--max-slvt", type=float, default=32.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    masters = masters_of_def(args.design) if args.design.endswith(".def") else masters_of_verilog(args.design)
    count = Counter()
    for master in masters:
        if PHYSICAL.match(master):
            continue
        match = FLAVOUR.search(master)
        if match:
            count[NAMES[match.group(1)]] += 1
    total = sum(count.values())
    if total == 0:
        sys.exit(f"{args.design}: no standard cells found")

    for name in ("LVT", "RVT", "SLVT"):
        print(f"{name:5} {count[name]:8d} {100.0 * count[name] / total:6.1f} %")
    share = 100.0 * count["SLVT"] / total
    if share > args.max_slvt:
        print(f"FAIL: SLVT is {share:.1f} % of {total} cells, above {args.max_slvt:.0f} %")
        sys.exit(1)
    print(f"pass: SLVT is {share:.1f} % of {total} cells, at most {args.max_slvt:.0f} %")


if __name__ == "__main__":
    main()
