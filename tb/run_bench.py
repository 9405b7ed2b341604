#!/usr/bin/env python3
"""Build the top-level testbench with Verilator and run its tests, or the bad cases that must fail."""

import argparse
import json
import os
import pathlib
import re
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
BUILD = ROOT / "build" / "tb"

# The sign-off bench adds these models itself. Local runs make their own copies outside the
# repository: the kit's fakeram ORs each write into the old word, so its write is made a plain one.
CLOCK_GATE_MODEL = """\
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
  logic enable_latched;

  always_latch begin
    if (!CLK)
      enable_latched = ENA | SE;
  end

  assign GCLK = CLK & enable_latched;
endmodule
"""


def make_models():
    models = BUILD / "models"
    models.mkdir(parents=True, exist_ok=True)
    kit = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/fakeram_256x128.v"
    text = kit.read_text()
    plain, count = re.subn(r"mem\[addr_in\] <= \(wd_in\) \| \(mem\[addr_in\]\);", "mem[addr_in] <= wd_in;", text)
    if count != 1:
        sys.exit(f"cannot find the write of {kit}")
    (models / "fakeram_256x128.v").write_text(plain)
    (models / "ICGx1_ASAP7_75t_R.v").write_text(CLOCK_GATE_MODEL)
    return [models / "fakeram_256x128.v", models / "ICGx1_ASAP7_75t_R.v"]


def bench_sources(design):
    sources = [ROOT / name for name in design["files"]]
    sources += make_models() + [ROOT / "views" / "fakeram7_64x256.v"]
    return sources + [ROOT / name for name in design["bench"]["files"]]


def build(design, threads):
    bench = design["bench"]
    sources = bench_sources(design)
    includes = [f"-I{ROOT / folder}" for folder in bench.get("inc", [])]
    command = ["verilator", "--binary", "--timing", "-j", str(threads),
               "--timescale", bench.get("timescale", "1ns/1ps"), "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", bench["top"], "--Mdir", str(BUILD / "obj"), "-o", "lsa_tb"]
    command += includes + [str(source) for source in sources]
    print(f"building {bench['top']} with {len(sources)} files")
    log = BUILD / "build.log"
    with open(log, "w") as output:
        result = subprocess.run(command, cwd=ROOT, stdout=output, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        sys.exit(f"build failed, see {log}")
    return BUILD / "obj" / "lsa_tb"


def run(binary, plusargs, period_ns, name, limit_s):
    log = BUILD / f"{name}.log"
    start = time.monotonic()
    with open(log, "w") as output:
        try:
            subprocess.run([str(binary)] + plusargs + [f"+period_ns={period_ns}"], cwd=ROOT, stdout=output,
                           stderr=subprocess.STDOUT, timeout=limit_s)
        except subprocess.TimeoutExpired:
            output.write("time-out\n")
    seconds = time.monotonic() - start
    lines = log.read_text().splitlines()
    verdict_lines = [line for line in lines if line in ("BENCH PASS", "BENCH FAIL")]
    passed = bool(verdict_lines) and verdict_lines[-1] == "BENCH PASS" and "BENCH FAIL" not in lines
    errors = [line for line in lines if line.startswith("BENCH ERROR")]
    figures = [line for line in lines if line.startswith("FIGURE")]
    return passed, seconds, errors, figures, log


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tests", nargs="*", help="tests to run (default: every plusargs entry of design.json)")
    parser.add_argument("--cases", action="store_true", help="run the bad inputs in tests/cases, which must fail")
    parser.add_argument("--no-build", action="store_true", help="reuse the last build")
    parser.add_argument("--threads", type=int, default=4, help="compile threads")
    parser.add_argument("--build", help="build folder (default: build/tb)")
    parser.add_argument("--file-list", help="write the bench's source list, models included, to this file and stop")
    arguments = parser.parse_args()
    global BUILD
    if arguments.build:
        BUILD = (ROOT / arguments.build).resolve()

    design = json.loads((ROOT / "design.json").read_text())
    if arguments.file_list:
        sources = bench_sources(design)
        pathlib.Path(arguments.file_list).write_text("".join(f"{source}\n" for source in sources))
        print(f"wrote {arguments.file_list}: {len(sources)} files")
        return
    period_ns = design["clocks"][0]["period_ns"]
    BUILD.mkdir(parents=True, exist_ok=True)
    binary = BUILD / "obj" / "lsa_tb" if arguments.no_build else build(design, arguments.threads)

    failures = 0
    count = 0
    if arguments.cases:
        for case in sorted((ROOT / "tests" / "cases").glob("bench_*.txt")):
            test = re.search(r"\+test=(\w+)", case.read_text()).group(1)
            passed, seconds, errors, _, log = run(binary, [f"+test={test}", f"+script={case.relative_to(ROOT)}"],
                                                  period_ns, case.stem, 60)
            caught = not passed and bool(errors)
            count += 1
            failures += not caught
            first_error = errors[0] if errors else ""
            print(f"{case.name:28} {'caught' if caught else 'MISSED':7} {seconds:5.1f} s  {first_error}")
    else:
        runs = [entry.split() for entry in design["bench"]["plusargs"]]
        if arguments.tests:
            runs = [entry for entry in runs if entry[0].split("=", 1)[1] in arguments.tests]
        total = 0.0
        for plusargs in runs:
            name = plusargs[0].split("=", 1)[1]
            passed, seconds, errors, figures, log = run(binary, plusargs, period_ns, name, 120)
            total += seconds
            count += 1
            failures += not passed
            verdict = "PASS" if passed else "FAIL"
            print(f"{name:12} {verdict} {seconds:5.1f} s  {len(errors)} error(s)  {' '.join(figures)}")
            for line in errors[:5]:
                print(f"    {line}")
        print(f"{len(runs)} runs in {total:.1f} s")
    print(f"{count - failures} passed, {failures} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
