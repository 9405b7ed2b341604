#!/usr/bin/env python3
"""Slack read back from the views against the final layout"""

import argparse
import os
import sys

import check_floorplan

CORNERS = ["slow", "typical", "fast"]
MODES = ["func", "mbist", "scan_shift", "scan_capture"]
# The models are compared with flat timing without the clock reconvergence credit of the tree that
# a reference register shares with a port register, which a model cannot hold. A model may then
# differ by the error of its tables and of the lumped load that a port driver sees in the top.
MODEL_PESSIMISM = 15.0
MODEL_OPTIMISM = 2.0


def read_rows(path):
    """{(mode, corner, check, group): slack in ps} of a slack report."""
    rows = {}
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            if not words or line.startswith("#") or words[0] == "mode":
                continue
            if len(words) != 5:
                sys.exit(f"error: {path}:{number}: unread line: {line.strip()}")
            mode, corner, check, group, slack = words
            rows[(mode, corner, check, group)] = float(slack)
    if not rows:
        sys.exit(f"error: {path} holds no slack")
    return rows


def read_flow_report(path, layout_mode):
    """{(mode, corner, check): slack} of the flow's final report, whose scenes are those of flow/scenes.tcl."""
    scenes = {"slow": (layout_mode, "slow"), "fast": (layout_mode, "fast"),
              "scan_slow": ("scan_capture", "slow"), "scan_fast": ("scan_capture", "fast")}
    rows = {}
    with open(path) as text:
        for line in text:
            words = line.split()
            if len(words) == 3 and words[0] in scenes:
                mode, corner = scenes[words[0]]
                rows[(mode, corner, "setup")] = float(words[1])
                rows[(mode, corner, "hold")] = float(words[2])
    if len(rows) != 2 * len(scenes):
        sys.exit(f"error: {path} does not give setup and hold of the scenes {', '.join(scenes)}")
    return rows


def compare_models(flat, model, credited, corners, pessimism, optimism, failures):
    """Compare the boundary slack through the models with the flat timing, and print the table."""
    print(f"{'mode':14} {'corner':8} {'check':6} {'group':12} {'flat':>10} {'model':>10} {'difference':>10} "
          f"{'credited':>10} {'credit':>8}")
    largest = 0.0
    below = 0.0
    above = 0.0
    largest_credit = 0.0
    for mode in MODES:
        for corner in corners:
            keys = sorted(key for key in flat if key[:2] == (mode, corner))
            model_keys = sorted(key for key in model if key[:2] == (mode, corner))
            groups = {key[2:] for key in keys}
            needed = {(check, f"{kind}_{clock}") for check in ("setup", "hold")
                      for kind in ("in_reg", "reg_out") for clock in ("clk", "hclk", "tck")}
            failures.check(needed <= groups, f"{mode} at {corner}: the flat timing has no path in "
                           f"{sorted(needed - groups)}")
            failures.check(model_keys == keys, f"{mode} at {corner}: the model gives the groups "
                           f"{[key[2:] for key in model_keys]}, the flat timing {[key[2:] for key in keys]}")
            for key in keys:
                if key not in model:
                    continue
                difference = model[key] - flat[key]
                largest = max(largest, abs(difference))
                below = max(below, -difference)
                above = max(above, difference)
                if not failures.check(key in credited, f"{' '.join(key)}: no flat slack with credit"):
                    continue
                credit = credited[key] - flat[key]
                largest_credit = max(largest_credit, credit)
                failures.check(credit >= -0.001, f"{' '.join(key)}: {credited[key]:.3f} ps with credit is below "
                               f"{flat[key]:.3f} ps without it")
                print(f"{key[0]:14} {key[1]:8} {key[2]:6} {key[3]:12} {flat[key]:10.3f} {model[key]:10.3f} {difference:10.3f} "
                      f"{credited[key]:10.3f} {credit:8.3f}")
                failures.check(-pessimism <= difference <= optimism, f"{' '.join(key)}: {model[key]:.3f} ps through "
                               f"the model, {flat[key]:.3f} ps flat")
    print(f"largest difference between the models and the flat timing {largest:.3f} ps ({below:.3f} ps below, "
          f"{above:.3f} ps above); the bound is {pessimism} ps below the flat slack and {optimism} ps above it")
    print(f"largest reconvergence credit of the flat timing, which the models leave out, {largest_credit:.3f} ps")


def main():
    parser = argparse.ArgumentParser(description="Compare the slack of the views with that of the final layout.")
    parser.add_argument("--reference", required=True, help="slack of the final layout by mode and corner")
    parser.add_argument("--read-back", nargs="+", required=True, help="slack read back from the views, a file a corner")
    parser.add_argument("--flow-report", help="worst slack of the flow's final stage, by scene")
    parser.add_argument("--config", default="flow/config.tcl", help="the flow's settings, for its layout mode")
    parser.add_argument("--corners", nargs="+", default=CORNERS, choices=CORNERS, help="corners to compare")
    parser.add_argument("--tolerance", type=float, default=1.0, help="largest difference in ps")
    parser.add_argument("--out", help="file for every slack compared")
    parser.add_argument("--boundary", nargs="+", help="boundary slack of the flat timing, a file a corner")
    parser.add_argument("--boundary-credit", nargs="+", help="the same with clock reconvergence credit, a file a corner")
    parser.add_argument("--models", nargs="+", help="boundary slack through the models, a file a mode and corner")
    parser.add_argument("--model-pessimism", type=float, default=MODEL_PESSIMISM,
                        help="largest amount in ps by which a model may read less slack than the flat timing")
    parser.add_argument("--model-optimism", type=float, default=MODEL_OPTIMISM,
                        help="largest amount in ps by which a model may read more slack than the flat timing")
    args = parser.parse_args()

    reference = read_rows(args.reference)
    read_back = {}
    for path in args.read_back:
        read_back.update(read_rows(path))
    failures = check_floorplan.Failures()

    # every mode and corner, every path group and the worst of each check
    compared = 0
    largest = 0.0
    table = [f"{'mode':14} {'corner':8} {'check':6} {'group':12} {'layout':>10} {'read-back':>10}"]
    for mode in MODES:
        for corner in args.corners:
            keys = sorted(key for key in reference if key[:2] == (mode, corner))
            if not failures.check(keys, f"the final layout has no slack for {mode} at {corner}"):
                continue
            back_keys = sorted(key for key in read_back if key[:2] == (mode, corner))
            failures.check(back_keys == keys, f"{mode} at {corner}: the read-back has the path groups "
                           f"{[key[2:] for key in back_keys]}, the final layout {[key[2:] for key in keys]}")
            for key in keys:
                if key not in read_back:
                    continue
                table.append(f"{key[0]:14} {key[1]:8} {key[2]:6} {key[3]:12} {reference[key]:10.3f} {read_back[key]:10.3f}")
                difference = abs(read_back[key] - reference[key])
                largest = max(largest, difference)
                compared += 1
                failures.check(difference <= args.tolerance, f"{' '.join(key)}: {read_back[key]:.3f} ps read back, "
                               f"{reference[key]:.3f} ps on the final layout")

    # the flow's own figures, for the scenes that it has
    flow = {}
    if args.flow_report:
        layout_sdc = check_floorplan.read_config(args.config)["layout_sdc"]
        layout_mode = os.path.splitext(os.path.basename(layout_sdc))[0].partition("_")[2]
        if layout_mode not in MODES:
            sys.exit(f"error: {args.config} lays out with {layout_sdc}, whose name gives no mode of {', '.join(MODES)}")
        flow = read_flow_report(args.flow_report, layout_mode)
        for (mode, corner, check), slack in flow.items():
            if corner not in args.corners:
                continue
            ours = reference.get((mode, corner, check, "worst"))
            failures.check(ours is not None and abs(ours - slack) <= args.tolerance,
                           f"{mode} {corner} {check}: the flow's final stage reports {slack:.1f} ps, "
                           f"the final layout {ours} ps")

    # boundary paths through the models
    if args.boundary or args.models:
        failures.check(args.boundary and args.boundary_credit and args.models,
                       "the models need --boundary, --boundary-credit and --models")
        flat_rows = {}
        credited_rows = {}
        model_rows = {}
        for path in args.boundary or []:
            flat_rows.update(read_rows(path))
        for path in args.boundary_credit or []:
            credited_rows.update(read_rows(path))
        for path in args.models or []:
            model_rows.update(read_rows(path))
        compare_models(flat_rows, model_rows, credited_rows, args.corners, args.model_pessimism, args.model_optimism,
                       failures)

    # table of the worst slack
    print(f"{'mode':14} {'corner':8} {'setup':>9} {'read-back':>10} {'flow':>7}   {'hold':>9} {'read-back':>10} {'flow':>7}")
    for mode in MODES:
        for corner in args.corners:
            cells = []
            for check in ("setup", "hold"):
                key = (mode, corner, check, "worst")
                value = reference.get(key)
                back = read_back.get(key)
                stage = flow.get((mode, corner, check))
                cells.append(f"{value if value is not None else float('nan'):9.3f} "
                             f"{back if back is not None else float('nan'):10.3f} "
                             f"{'' if stage is None else f'{stage:.1f}':>7}")
            print(f"{mode:14} {corner:8} {cells[0]}   {cells[1]}")
    print(f"compared {compared} slacks of the views with the final layout, largest difference {largest:.3f} ps, "
          f"{len(flow)} with the flow's final report")

    if args.out:
        with open(args.out, "w") as out:
            out.write("# Slack of the final layout and of the views read back, in ps\n")
            out.write("\n".join(table) + "\n")
        print(f"wrote {args.out}")

    if failures.items:
        sys.exit(f"error: {len(failures.items)} differences over {args.tolerance} ps or missing figures")
    print(f"pass: every slack read back within {args.tolerance} ps")


if __name__ == "__main__":
    main()
