#!/usr/bin/env python3
"""Job file of eqcheck for the placed netlist of lsa against its RTL."""

import sys


def main():
    job, libraries = sys.argv[1], sys.argv[2:]
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/netlist.v', 'in/ref.v.boxes']",
        "verilog_design1_top: 'lsa'",
        "verilog_design2_top: 'lsa'",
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
