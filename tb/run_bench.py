#!/usr/bin/env python3
"""Build the top-level testbench with Verilator and run its tests, or the bad cases that must fail."""

import argparse
import json
import pathlib
import re
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
BUILD = ROOT / "build" / "tb"
DESIGNS = ["design.json", "design_lsa16.json"]

# Bad RTL for --cases: one line of a design's file changed in a scratch copy of the sources, and the
# run that must fail on it.
RTL_CASES = [
    {"top": "lsa16", "file": "rtl/lsa_skew.sv", "test": "skew_hold",
     "line": "localparam int DEPTH = NUM_LANES > 12 ? NUM_LANES + 2 : 4;",
     "bad": "localparam int DEPTH = 4;",
     "fault": "the skew unit with its 4-entry queue at 16 lanes, which discards a latency while a reference is held"},
    {"top": "lsa16", "file": "rtl/lsa_time_base.sv", "test": "wraps",
     "line": "grace_q <= grace_q - 7'd1;",
     "bad": "grace_q <= (grace_q - 7'd1) & 7'h7e;",
     "fault": "the grace count with its lowest bit held at 0, which ends the grace after about 32 cycles"},
    {"top": "lsa16", "file": "rtl/lsa_match_bank.sv", "test": "wraps",
     "line": "kept[i]      = epoch_grace && bucket[i].epoch == epoch_before;",
     "bad": "kept[i]      = epoch_grace;",
     "fault": "a grace that keeps entries of every old epoch, not only of the epoch before"},
    {"top": "lsa16", "file": "rtl/lsa_match_bank.sv", "test": "wraps",
     "line": "kept[i]      = epoch_grace && bucket[i].epoch == epoch_before;",
     "bad": "kept[i]      = epoch_grace && (BANK == 1 || bucket[i].epoch == epoch_before);",
     "fault": "the same grace for both entries of a bucket, in match bank 1 alone"},
    {"top": "lsa", "file": "rtl/lsa_match_bank.sv", "test": "wraps",
     "line": "end else if (current[0] && not_after_now[0] != not_after_now[1]) begin",
     "bad": "end else if (not_after_now[0] != not_after_now[1]) begin",
     "fault": "two entries of one older epoch placed against the current epoch's time base"},
    {"top": "lsa16", "file": "rtl/lsa_match_bank.sv", "test": "wraps",
     "line": "if (bucket[0].epoch != bucket[1].epoch) begin",
     "bad": "if (1'b0) begin",
     "fault": "two entries of different epochs ordered by their stamps, not by their epochs"},
    {"top": "lsa16", "file": "rtl/lsa_match_bank.sv", "test": "wraps",
     "line": "older1 = epoch_age[1] > epoch_age[0];",
     "bad": "older1 = epoch_age[1] < epoch_age[0];",
     "fault": "the entry of the later epoch taken for the older"},
]

# The sign-off bench adds this model itself. Local runs write their own copy outside the repository.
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
MACRO_MODELS = ["views/fakeram_256x128.v", "views/fakeram7_64x256.v"]


def make_models(folder):
    models = folder / "models"
    models.mkdir(parents=True, exist_ok=True)
    (models / "ICGx1_ASAP7_75t_R.v").write_text(CLOCK_GATE_MODEL)
    return [models / "ICGx1_ASAP7_75t_R.v"]


def bench_sources(design, folder, replaced=None):
    replaced = replaced or {}
    sources = [replaced.get(name, ROOT / name) for name in design["files"]]
    sources += make_models(folder) + [ROOT / name for name in MACRO_MODELS]
    return sources + [ROOT / name for name in design["bench"]["files"]]


def build(design, folder, threads, replaced=None):
    bench = design["bench"]
    sources = bench_sources(design, folder, replaced)
    includes = [f"-I{ROOT / path}" for path in bench.get("inc", [])]
    defines = [f"-D{name}" for name in design.get("defines", []) + bench.get("defines", [])]
    command = ["verilator", "--binary", "--timing", "-j", str(threads),
               "--timescale", bench.get("timescale", "1ns/1ps"), "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", bench["top"], "--Mdir", str(folder / "obj"), "-o", "lsa_tb"]
    command += includes + defines + [str(source) for source in sources]
    print(f"building {bench['top']} of {design['top']} with {len(sources)} files", flush=True)
    log = folder / "build.log"
    with open(log, "w") as output:
        result = subprocess.run(command, cwd=ROOT, stdout=output, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        sys.exit(f"build failed, see {log}")
    return folder / "obj" / "lsa_tb"


def run(binary, plusargs, period_ns, name, limit_s):
    log = binary.parent.parent / f"{name}.log"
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


def run_cases(binary, period_ns):
    count = 0
    missed = 0
    for case in sorted((ROOT / "tests" / "cases").glob("bench_*.txt")):
        test = re.search(r"\+test=(\w+)", case.read_text()).group(1)
        passed, seconds, errors, _, log = run(binary, [f"+test={test}", f"+script={case.relative_to(ROOT)}"],
                                              period_ns, case.stem, 60)
        caught = not passed and bool(errors)
        count += 1
        missed += not caught
        first_error = errors[0] if errors else ""
        print(f"{case.name:28} {'caught' if caught else 'MISSED':7} {seconds:5.1f} s  {first_error}", flush=True)
    return count, missed


def run_rtl_cases(design, folder, period_ns, threads, reuse):
    count = 0
    missed = 0
    for index, case in enumerate(RTL_CASES):
        if case["top"] != design["top"]:
            continue
        scratch = folder / f"rtl_case_{index}"
        scratch.mkdir(parents=True, exist_ok=True)
        old = scratch / pathlib.Path(case["file"]).name
        text = (ROOT / case["file"]).read_text()
        if text.count(case["line"]) != 1:
            sys.exit(f"{case['file']}: the line of the bad case is not there once: {case['line']}")
        old.write_text(text.replace(case["line"], case["bad"]))
        print(f"{case['file']} with '{case['bad']}' in a scratch copy: {case['fault']}", flush=True)
        binary = scratch / "obj" / "lsa_tb" if reuse else build(design, scratch, threads, {case["file"]: old})
        passed, seconds, errors, _, log = run(binary, [f"+test={case['test']}"], period_ns, case["test"], 120)
        caught = not passed and bool(errors)
        count += 1
        missed += not caught
        first_error = errors[0] if errors else ""
        name = f"rtl_{pathlib.Path(case['file']).stem}"
        print(f"{name:28} {'caught' if caught else 'MISSED':7} {seconds:5.1f} s  {first_error}", flush=True)
    return count, missed


def run_tests(binary, design, period_ns, chosen):
    runs = [entry.split() for entry in design["bench"]["plusargs"]]
    if chosen:
        runs = [entry for entry in runs if entry[0].split("=", 1)[1] in chosen]
    total = 0.0
    failures = 0
    for plusargs in runs:
        name = plusargs[0].split("=", 1)[1]
        passed, seconds, errors, figures, log = run(binary, plusargs, period_ns, name, 120)
        total += seconds
        failures += not passed
        verdict = "PASS" if passed else "FAIL"
        print(f"{name:12} {verdict} {seconds:5.1f} s  {len(errors)} error(s)  {' '.join(figures)}", flush=True)
        for line in errors[:5]:
            print(f"    {line}")
    print(f"{len(runs)} runs in {total:.1f} s")
    return len(runs), failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tests", nargs="*", help="tests to run (default: every plusargs entry of the design)")
    parser.add_argument("--design", action="append",
                        help="design description, repeatable (default: design.json, and with --cases also "
                             "design_lsa16.json)")
    parser.add_argument("--cases", action="store_true", help="run the bad inputs in tests/cases, which must fail")
    parser.add_argument("--rtl-cases", action="store_true", help="run only the bad RTL of the bad inputs")
    parser.add_argument("--no-build", action="store_true", help="reuse the last build")
    parser.add_argument("--threads", type=int, default=4, help="compile threads")
    parser.add_argument("--build", help="build folder, one subfolder for each design (default: build/tb)")
    parser.add_argument("--file-list", help="write the bench's source list, models included, to this file and stop")
    arguments = parser.parse_args()
    global BUILD
    if arguments.build:
        BUILD = (ROOT / arguments.build).resolve()
    names = arguments.design or (DESIGNS if arguments.cases else DESIGNS[:1])

    if arguments.file_list:
        design = json.loads((ROOT / names[0]).read_text())
        BUILD.mkdir(parents=True, exist_ok=True)
        sources = bench_sources(design, BUILD)
        defines = design.get("defines", []) + design["bench"].get("defines", [])
        lines = [f"+define+{name}" for name in defines] + [str(source) for source in sources]
        pathlib.Path(arguments.file_list).write_text("".join(f"{line}\n" for line in lines))
        print(f"wrote {arguments.file_list}: {len(sources)} files")
        return

    count = 0
    failures = 0
    for name in names:
        design = json.loads((ROOT / name).read_text())
        folder = BUILD / design["top"]
        folder.mkdir(parents=True, exist_ok=True)
        period_ns = design["clocks"][0]["period_ns"]
        if arguments.rtl_cases:
            print(f"bad RTL of {design['top']}, each of which must fail")
            runs, missed = run_rtl_cases(design, folder, period_ns, arguments.threads, arguments.no_build)
            count += runs
            failures += missed
            continue
        binary = folder / "obj" / "lsa_tb" if arguments.no_build else build(design, folder, arguments.threads)
        if arguments.cases:
            print(f"bad inputs on {design['top']}, each of which must fail")
            runs, missed = run_cases(binary, period_ns)
            rtl_runs, rtl_missed = run_rtl_cases(design, folder, period_ns, arguments.threads, arguments.no_build)
            runs += rtl_runs
            missed += rtl_missed
        else:
            print(f"bench runs of {design['top']}")
            runs, missed = run_tests(binary, design, period_ns, arguments.tests)
        count += runs
        failures += missed
    print(f"{count - failures} passed, {failures} failed")
    if count == 0:
        sys.exit("nothing was run")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
