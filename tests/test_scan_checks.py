"""The chain checks pass a good stitched layout and fail each bad one.

Runs under pytest or alone: python3 tests/test_scan_checks.py
"""

import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
CONFIG = ROOT / "flow" / "config.tcl"

BAD_LAYOUTS = [
    ("floorplan_chains.def", "23 chains, not 24"),
    ("scan_lengths.def", "chain lengths differ by 11 flops, more than 10"),
    ("scan_no_lockup.def", "chain 3 changes from clk rise to hclk rise with no lockup latch"),
    ("scan_sync_end.def", "synchronizer first stage u_regs.u_req_sync.sync_meta$_DFF_P_ ends the chain"),
    ("scan_wire_share.def", "stitching wire is 7.03 % of the routed wire, not under 5.0 %"),
]


def check(case):
    return subprocess.run([sys.executable, str(ROOT / "scripts" / "check_floorplan.py"), "--def", str(CASES / case),
                           "--config", str(CONFIG), "--routed"], capture_output=True, text=True, cwd=ROOT)


def test_good_layout_passes():
    result = check("scan_good.def")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "chains: 24 scan inputs lead into a chain" in result.stdout
    assert "lockup latches 2" in result.stdout


def test_bad_layouts_fail():
    for case, message in BAD_LAYOUTS:
        result = check(case)
        print(f"case {case}: exit {result.returncode}")
        assert result.returncode == 1, f"{case} passed:\n{result.stdout}{result.stderr}"
        assert message in result.stdout, f"{case} failed otherwise:\n{result.stdout}"


def test_description_of_good_layout():
    with tempfile.TemporaryDirectory() as out:
        description = Path(out) / "scan_chains.txt"
        result = subprocess.run([sys.executable, str(ROOT / "scripts" / "scan_chains.py"), str(CASES / "scan_good.def"),
                                 "-o", str(description)], capture_output=True, text=True, cwd=ROOT)
        assert result.returncode == 0, result.stdout + result.stderr
        text = description.read_text()
    assert "change clk rise to hclk rise through scan_lockup_3_0" in text
    assert "chain 3 scan_in[3] scan_out[3] length 3 inverts yes" in text
    assert "chain 0 scan_in[0] scan_out[0] length 2 inverts no" in text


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
