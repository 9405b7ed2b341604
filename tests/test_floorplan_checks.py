"""The floorplan and threshold checks pass a good layout and fail each bad one.

Runs under pytest or alone: python3 tests/test_floorplan_checks.py
"""

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
CONFIG = ROOT / "flow" / "config.tcl"

BAD_FLOORPLANS = [
    ("floorplan_lane_order.def", "lane 4 pins are not all above lane 3"),
    ("floorplan_macro_facing.def", "north row faces its pins"),
    ("floorplan_pin_side.def", "hsel (south, not north)"),
    ("floorplan_keepout.def", "has no placement blockage over its halo"),
    ("floorplan_plain_flop.def", "flops are not scan flops"),
    ("floorplan_chains.def", "23 chains, not 24"),
]


def run(script, *words):
    return subprocess.run([sys.executable, str(ROOT / "scripts" / script), *map(str, words)],
                          capture_output=True, text=True, cwd=ROOT)


def test_reduced_floorplan_passes():
    result = run("check_floorplan.py", "--def", CASES / "floorplan_reduced.def", "--config", CONFIG)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "pass: floorplan and scan targets met" in result.stdout


def test_bad_floorplans_fail():
    for case, message in BAD_FLOORPLANS:
        result = run("check_floorplan.py", "--def", CASES / case, "--config", CONFIG)
        assert result.returncode == 1, f"{case} passed:\n{result.stdout}{result.stderr}"
        assert message in result.stdout, f"{case} failed otherwise:\n{result.stdout}"


def test_signal_layer_above_m7_fails():
    result = run("check_floorplan.py", "--def", CASES / "floorplan_reduced.def",
                 "--config", CASES / "config_signal_m8.tcl")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "signal_layers M2-M8 reach beyond M1 to M7" in result.stdout


def test_slvt_share_above_limit_fails():
    result = run("check_vt.py", CASES / "vt_slvt_heavy.v")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "FAIL: SLVT is 66.7 %" in result.stdout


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
