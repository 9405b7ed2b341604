#!/usr/bin/env python3
"""Copy a netlist with the first instance of one cell changed into another of the same pins."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("swap", help="file with one line: FROM_CELL TO_CELL")
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.swap) as text:
        lines = [line.split() for line in text if line.strip() and not line.startswith("#")]
    source, target = lines[0]
    with open(args.netlist) as text:
        netlist = text.read()
    changed, count = re.subn(rf"^(\s*){re.escape(source)}(\s)", rf"\g<1>{target}\2", netlist, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"{args.netlist}: no instance of {source}")
    with open(args.output, "w") as text:
        text.write(changed)
    print(f"wrote {args.output} with one {source} made {target}")


if __name__ == "__main__":
    main()
