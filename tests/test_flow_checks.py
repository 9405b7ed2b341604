"""The layout flow stops on each bad case in tests/cases/flow_*.tcl.

Needs the placed layout of `make place`. Runs under pytest or alone:
python3 tests/test_flow_checks.py
"""

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BUILD = ROOT / "build" / "lsa"

CASES = [
    ("flow_sdc_unmatched", "FLW-0002", "matches nothing"),
    ("flow_unconstrained", "FLW-0003", "unconstrained endpoints"),
    ("flow_macro_overlap", "FLW-0013", "overlap"),
    ("flow_supply_open", "FLW-0030", "is unconnected"),
]


def run_case(name):
    result = subprocess.run(["make", "--no-print-directory", "flow-case", f"CASE={name}"],
                            capture_output=True, text=True, cwd=ROOT)
    log = BUILD / f"case_{name}.log"
    return result.returncode, log.read_text() if log.exists() else ""


def test_layout_exists():
    assert (BUILD / "place_global.odb").exists(), "run make place first"


def test_flow_stops_on_bad_cases():
    assert (BUILD / "place_global.odb").exists(), "run make place first"
    for name, code, words in CASES:
        status, log = run_case(name)
        print(f"case {name}: exit {status}")
        assert status != 0, f"{name}: the flow went on"
        assert code in log, f"{name}: stopped without {code}"
        assert "the check let the case pass" not in log, f"{name}: the check passed"


if __name__ == "__main__":
    passed = failed = 0
    for name, test in list(globals().items()):
        if name.startswith("test_") and callable(test):
            try:
                test()
                passed += 1
                print(f"ok   {name}")
            except AssertionError as error:
                failed += 1
                print(f"FAIL {name}: {error}")
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)
