#!/usr/bin/env python3
"""Integration steps of lsa and lsa16"""

import pathlib
import subprocess
import sys
import threading
import time

# Each chain's steps run in order, and the chains side by side: lsa, the bench of lsa16 and the
# flow of lsa16. The steps of lsa16 build into their own folders, so no two chains share a file.
STEPS = {
    "lsa": [
        ("model", ["python3", "model/test_lsa_model.py"]),
        ("bench-cases", ["python3", "tb/run_bench.py", "--cases", "--design", "design.json"]),
        ("function", ["signoff", "run", "signoff/lsa.toml", "--only", "lock,design,bench,mutants,coverage",
                      "--out", "build/ci/function"]),
        ("place", ["make", "place"]),
        ("floorplan-cases", ["make", "check-floorplan-cases"]),
        ("scan-cases", ["make", "test-scan-checks"]),
        ("feed-points-case", ["make", "feed-points-case"]),
        ("gate-checks", ["make", "gate-checks"]),
        ("equivalence", ["make", "equivalence"]),
        ("early", ["make", "early"]),
        ("wrap", ["make", "bench-wrap", "bench-bucket-wrap"]),
    ],
    "lsa16 bench": [
        ("bench-cases16", ["python3", "tb/run_bench.py", "--rtl-cases", "--design", "design_lsa16.json",
                           "--threads", "8"]),
        ("function16", ["signoff", "run", "signoff/lsa16.toml", "--only", "lock,design,bench,mutants,coverage",
                        "--out", "build/ci/function16"]),
    ],
    "lsa16 flow": [
        ("place16", ["make", "DESIGN=lsa16", "place"]),
        ("equivalence16", ["make", "DESIGN=lsa16", "equivalence"]),
        ("early16", ["make", "DESIGN=lsa16", "early"]),
        ("wrap16", ["make", "DESIGN=lsa16", "bench-wrap", "bench-bucket-wrap"]),
    ],
}
LOGS = pathlib.Path("build/ci/logs")


def run_steps(steps, chosen, results):
    for name, command in steps:
        if chosen and name not in chosen:
            continue

        # run one step into its log and keep going after a failure
        log = LOGS / f"{name}.log"
        print(f"=== {name}: {' '.join(command)} > {log}", flush=True)
        start = time.monotonic()
        with open(log, "w") as output:
            status = subprocess.call(command, stdout=output, stderr=subprocess.STDOUT)
        seconds = time.monotonic() - start
        verdict = "pass" if status == 0 else f"FAIL (exit {status})"
        results.append((name, status, seconds, log))
        print(f"=== {name}: {verdict} in {seconds:.0f} s", flush=True)


def main():
    chosen = sys.argv[1:]
    LOGS.mkdir(parents=True, exist_ok=True)
    results = []
    threads = [threading.Thread(target=run_steps, args=(steps, chosen, results)) for steps in STEPS.values()]
    for thread in threads:
        thread.start()
    for thread in threads:
        thread.join()

    # show the end of each log, the whole of a failed step's
    for name, status, seconds, log in results:
        lines = log.read_text(errors="replace").splitlines()
        shown = lines if status else lines[-15:]
        print(f"\n----- {name}: {'pass' if status == 0 else 'FAIL'} in {seconds:.0f} s, {len(lines)} lines of {log}")
        print("\n".join(shown[-400:]))

    passed = [name for name, status, _, _ in results if status == 0]
    failed = [name for name, status, _, _ in results if status != 0]
    if failed:
        print("failed steps: " + ", ".join(failed))
    print(f"{len(passed)} passed, {len(failed)} failed")
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
