#!/usr/bin/env python3
"""Job file of eqcheck for the placed netlist of lsa or lsa16 against its RTL."""

import sys


def main():
    top = "lsa"
    arguments = sys.argv[1:]
    if arguments[:1] == ["--top"]:
        top, arguments = arguments[1], arguments[2:]
    job, libraries = arguments[0], arguments[1:]
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/netlist.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{top}'",
        f"verilog_design2_top: '{top}'",
        "liberty_files: [" + ", ".join(f"'{library}'" for library in libraries) + "]",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        "clock: ['clk', 'hclk', 'tck']",
        # several clocks: glitches and crossings are left to the crossing check
        "control_rule: off",
        # scan chains shift only with scan_en high
        "constants: {scan_en: 0}",
        "hints: ['in/stages']",
        "budget_wall_s: 1500",
        "threads: 8",
    ]
    with open(job, "w") as text:
        text.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
