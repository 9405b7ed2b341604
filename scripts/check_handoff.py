#!/usr/bin/env python3
"""Hand-off GDS against the sign-off run"""

import argparse
import json
import sys

from views_gds import sha256


def main():
    parser = argparse.ArgumentParser(description="Check that the hand-off GDS is the file that sign-off's DRC and LVS read.")
    parser.add_argument("--report", required=True, help="report.json of the sign-off run")
    parser.add_argument("--gds", required=True, help="hand-off GDS")
    parser.add_argument("--layout-gds", required=True, help="the GDS as the sign-off configuration names it")
    args = parser.parse_args()

    # read the run's verdict, its inputs and its layout checks
    with open(args.report) as text:
        report = json.load(text)
    inputs = report.get("inputs", {})
    if args.layout_gds not in inputs:
        sys.exit(f"error: {args.report} lists no input {args.layout_gds}")
    checks = report.get("checks", {})
    failed = []
    for name in ("drc", "lvs"):
        status = checks.get(name, {}).get("status")
        print(f"sign-off {name}: {status}")
        if status != "pass":
            failed.append(f"the run's {name} check is {status}")

    # compare the checksums
    handed = sha256(args.gds)
    read = inputs[args.layout_gds]
    print(f"{args.gds}: SHA-256 {handed}")
    print(f"{args.layout_gds} as sign-off read it: SHA-256 {read} (verdict {report.get('verdict')})")
    if handed != read:
        failed.append(f"{args.gds} is not the GDS that sign-off read")
    if failed:
        sys.exit("error: " + "; ".join(failed))
    print("pass: the hand-off GDS is the file that sign-off's DRC and LVS read")


if __name__ == "__main__":
    main()
