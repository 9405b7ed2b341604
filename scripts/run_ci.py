#!/usr/bin/env python3
"""Integration steps of lsa"""

import subprocess
import sys
import time

STEPS = [
    ("model", ["python3", "model/test_lsa_model.py"]),
    ("bench-cases", ["python3", "tb/run_bench.py", "--cases"]),
    ("function", ["signoff", "run", "signoff/lsa.toml", "--only", "lock,design,bench,mutants",
                  "--out", "build/ci/function"]),
    ("place", ["make", "place"]),
    ("floorplan-cases", ["make", "check-floorplan-cases"]),
    ("scan-cases", ["make", "test-scan-checks"]),
    ("feed-points-case", ["make", "feed-points-case"]),
    ("gate-checks", ["make", "gate-checks"]),
    ("equivalence", ["make", "equivalence"]),
    ("early", ["make", "early"]),
]


def main():
    chosen = sys.argv[1:]
    passed, failed = [], []
    for name, command in STEPS:
        if chosen and name not in chosen:
            continue

        # run one step and keep going after a failure
        print(f"=== {name}: {' '.join(command)}", flush=True)
        start = time.monotonic()
        status = subprocess.call(command)
        seconds = time.monotonic() - start
        verdict = "pass" if status == 0 else f"FAIL (exit {status})"
        print(f"=== {name}: {verdict} in {seconds:.0f} s", flush=True)
        (passed if status == 0 else failed).append(name)

    if failed:
        print("failed steps: " + ", ".join(failed))
    print(f"{len(passed)} passed, {len(failed)} failed")
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
