#!/usr/bin/env python3
"""Small top with the block as its one instance"""

import argparse
import re
import sys

DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([A-Za-z_]\w*)\s*;")


def main():
    parser = argparse.ArgumentParser(description="Write a top that brings every port of the block out to its own.")
    parser.add_argument("--netlist", required=True, help="netlist of the block")
    parser.add_argument("--module", default="lsa", help="module of the block")
    parser.add_argument("--out", required=True, help="Verilog to write")
    args = parser.parse_args()

    # read the port declarations of the block's module
    ports = []
    inside = False
    with open(args.netlist) as text:
        for line in text:
            if re.match(rf"\s*module\s+{args.module}\b", line):
                inside = True
            elif inside:
                match = DECLARATION.match(line)
                if match:
                    ports.append((match.group(1), (match.group(2) or "").strip(), match.group(3)))
                elif re.match(r"\s*(wire|assign|endmodule|[A-Za-z_]\w*\s+\S+\s*\()", line):
                    break
    if not ports:
        sys.exit(f"error: no ports of module {args.module} in {args.netlist}")

    with open(args.out, "w") as top:
        top.write(f"// Top with {args.module} as its one instance, written by scripts/views_top.py\n")
        top.write(f"module {args.module}_top (\n    " + ",\n    ".join(name for _, _, name in ports) + ");\n")
        for direction, width, name in ports:
            top.write(f"  {direction} {width + ' ' if width else ''}{name};\n")
        top.write(f"\n  {args.module} u_{args.module} (\n    "
                  + ",\n    ".join(f".{name}({name})" for _, _, name in ports) + ");\n")
        top.write("endmodule\n")
    print(f"wrote {args.out}: {len(ports)} ports of {args.module}")


if __name__ == "__main__":
    main()
