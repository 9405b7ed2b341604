#!/usr/bin/env python3
"""Worst paths of a timing report, grouped by the units where they start and end."""

import argparse
import re
import sys
from collections import defaultdict


# instance path of the block inside a wrapper top, left out of unit names
UNDER = ""


def unit_of(name):
    """The path down to the first u_ level, with loop indices folded; ports stand alone."""
    if UNDER and name.startswith(UNDER):
        name = name[len(UNDER):]
    path = []
    for part in name.split(".")[:-1]:
        path.append(re.sub(r"\[\d+\]", "[*]", part))
        if part.startswith("u_"):
            return ".".join(path)
    return "(port)" if "." not in name and "$" not in name else "(top)"


def read_paths(report):
    paths = []
    start = end = None
    with open(report) as text:
        for line in text:
            match = re.match(r"Startpoint: (\S+)", line)
            if match:
                start = match.group(1)
            match = re.match(r"Endpoint: (\S+)", line)
            if match:
                end = match.group(1)
            match = re.match(r"\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", line)
            if match and start and end:
                paths.append((float(match.group(1)), start, end))
                start = end = None
    return paths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="report_checks output in full format")
    parser.add_argument("--under", default="", help="instance path of the block in a wrapper top, such as u_lsa.")
    parser.add_argument("--count", type=int, default=20, help="unit pairs to list")
    args = parser.parse_args()
    global UNDER
    UNDER = args.under

    paths = read_paths(args.report)
    if not paths:
        sys.exit(f"{args.report}: no paths found")
    pairs = defaultdict(list)
    for slack, start, end in paths:
        pairs[(unit_of(start), unit_of(end))].append((slack, start, end))

    print(f"{len(paths)} paths, worst slack {min(p[0] for p in paths):.1f} ps")
    print(f"{'from':28} {'to':28} {'paths':>5} {'failing':>7} {'worst':>8}  worst path")
    ranked = sorted(pairs.items(), key=lambda item: min(p[0] for p in item[1]))
    for (source, sink), members in ranked[:args.count]:
        worst = min(members)
        failing = sum(1 for p in members if p[0] < 0)
        print(f"{source:28} {sink:28} {len(members):5d} {failing:7d} {worst[0]:8.1f}  "
              f"{worst[1]} -> {worst[2]}")


if __name__ == "__main__":
    main()
