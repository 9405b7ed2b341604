#!/usr/bin/env python3
"""Cell count by unit of a flat netlist.

Registers and macros carry their unit in their names. Every other cell is counted with the
unit of the nearest register or macro that it feeds, found by a search back from their inputs.
"""

import argparse
import re
import sys
from collections import defaultdict, deque

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "IQ", "H", "L", "rd_out"}
MACRO = re.compile(r"^fakeram")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
FLOP = re.compile(r"^(DFF|SDF)")
KEYWORDS = {"module", "input", "output", "wire", "assign", "endmodule", "inout"}

# instance path of the block inside a wrapper top, left out of unit names
UNDER = ""


def unit_of(name):
    """The path down to the first u_ level, with loop indices folded."""
    path = []
    name = name.lstrip("\\")
    if UNDER and name.startswith(UNDER):
        name = name[len(UNDER):]
    for part in name.split(".")[:-1]:
        path.append(re.sub(r"\[\d+\]", "[*]", part))
        if part.startswith("u_"):
            return ".".join(path), ".".join(name.split(".")[:len(path)])
    return None, None


def read_netlist(path):
    cells = {}
    modules = 0
    with open(path) as netlist:
        current = None
        for line in netlist:
            if line.startswith("module "):
                modules += 1
                continue
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                current = match.group(2)
                cells[current] = {"master": match.group(1), "pins": {}}
            if current:
                for pin, net in CONNECTION.findall(line):
                    cells[current]["pins"][pin] = net.strip()
                if line.rstrip().endswith(");"):
                    current = None
    if modules != 1:
        sys.exit(f"{path}: expected one flat module, found {modules}")
    if not cells:
        sys.exit(f"{path}: no cells found")
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--under", default="", help="instance path of the block in a wrapper top, such as u_lsa.")
    args = parser.parse_args()
    global UNDER
    UNDER = args.under

    cells = read_netlist(args.netlist)
    driver = {}
    for name, cell in cells.items():
        for pin, net in cell["pins"].items():
            if pin in OUTPUT_PINS and net:
                driver[net] = name

    # seed with named registers and macros, then claim logic back from their inputs
    unit = {}
    copies = defaultdict(set)
    queue = deque()
    for name, cell in cells.items():
        if SEQUENTIAL.match(cell["master"]) or MACRO.match(cell["master"]):
            found, copy = unit_of(name)
            unit[name] = found or "(top)"
            copies[unit[name]].add(copy or "(top)")
            queue.append(name)
    while queue:
        name = queue.popleft()
        for pin, net in cells[name]["pins"].items():
            if pin in OUTPUT_PINS:
                continue
            source = driver.get(net)
            if source and source not in unit:
                unit[source] = unit[name]
                queue.append(source)

    count = defaultdict(int)
    flops = defaultdict(int)
    macros = defaultdict(int)
    for name, cell in cells.items():
        owner = unit.get(name, "(top)")
        if MACRO.match(cell["master"]):
            macros[owner] += 1
        else:
            count[owner] += 1
            if FLOP.match(cell["master"]):
                flops[owner] += 1
    copies["(top)"].add("(top)")

    print(f"{'unit':30} {'copies':>6} {'cells':>8} {'each':>7} {'flops':>7} {'macros':>6}")
    for owner in sorted(count, key=lambda u: -count[u]):
        number = len(copies[owner])
        print(f"{owner:30} {number:6d} {count[owner]:8d} {count[owner] // number:7d} "
              f"{flops[owner]:7d} {macros[owner]:6d}")
    print(f"{'total':30} {'':6} {sum(count.values()):8d} {'':7} "
          f"{sum(flops.values()):7d} {sum(macros.values()):6d}")


if __name__ == "__main__":
    main()
