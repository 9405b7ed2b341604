#!/usr/bin/env python3
"""Copy a flat netlist without one output port, for an equivalence check that leaves it out."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("port")
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    port = re.escape(args.port)
    with open(args.netlist) as text:
        source = text.read()

    # the port list, the declaration and every assignment to the port
    header = re.search(r"module\s+\w+\s*\((.*?)\);", source, re.S)
    if not header or not re.search(rf"\b{port}\b", header.group(1)):
        sys.exit(f"{args.netlist}: no port {args.port} in the module header")
    ports = [p.strip() for p in header.group(1).split(",") if p.strip() != args.port]
    result = source[:header.start(1)] + ", ".join(ports) + source[header.end(1):]
    result, declared = re.subn(rf"^\s*output\s+(\[[^\]]*\]\s*)?{port}\s*;\s*\n", "", result, flags=re.M)
    if declared != 1:
        sys.exit(f"{args.netlist}: expected one declaration of {args.port}, found {declared}")
    result = re.sub(rf"^\s*assign\s+{port}\b[^;]*;\s*\n", "", result, flags=re.M)

    # Cell pins on the port's nets are left open.
    result = re.sub(rf"\.(\w+)\(\s*{port}(\s*\[\d+\])?\s*\)", r".\1()", result)
    if re.search(rf"\b{port}\b", result):
        sys.exit(f"{args.netlist}: {args.port} is still named after removal")

    with open(args.output, "w") as text:
        text.write(result)
    print(f"wrote {args.output} without {args.port}")


if __name__ == "__main__":
    main()
