#!/usr/bin/env python3
"""Scan shift simulation of lsa or lsa16 through every chain."""

import argparse
import glob
import gzip
import os
import random
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_chains import read_description  # noqa: E402

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIBERTY = os.path.join(FLOW_HOME, "platforms/asap7/lib/NLDM")
MACRO_MODELS = [os.path.join(FLOW_HOME, "platforms/asap7/verilog/fakeram_256x128.v"),
                os.path.join(ROOT, "views/fakeram7_64x256.v")]
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "wire", "assign", "endmodule", "inout", "reg"}
PERIOD_NS = 10
CLOCKS = ("clk", "hclk", "tck")


# Liberty

def liberty_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as text:
        return text.read()


def block_end(text, start):
    """Index just past the brace that closes the group opened before start."""
    depth = 1
    braces = re.compile(r"[{}]")
    while depth:
        match = braces.search(text, start)
        if match is None:
            raise ValueError("unbalanced Liberty group")
        depth += 1 if match.group() == "{" else -1
        start = match.end()
    return start


def groups(body, kind):
    """(arguments, text) of each group of one kind directly inside body."""
    found = []
    for match in re.finditer(rf"\b{kind}\s*\(([^)]*)\)\s*\{{", body):
        found.append((match.group(1).replace('"', "").strip(), body[match.end():block_end(body, match.end())]))
    return found


def attribute(body, name):
    match = re.search(rf"(?<![\w]){name}\s*:\s*\"?([^\";]*)\"?\s*;", body)
    return match.group(1).strip() if match else None


def read_cells(wanted):
    """Pins, functions and state groups of the wanted cells, from the slow-corner Liberty."""
    cells = {}
    paths = sorted(glob.glob(os.path.join(LIBERTY, "asap7sc7p5t_*_SS_nldm_*.lib*")))
    paths = [path for path in paths if re.search(r"_(SEQ|INVBUF|SIMPLE|AO|OA)_(RVT|LVT|SLVT)_", path)]
    if not paths:
        sys.exit(f"no Liberty files in {LIBERTY}")
    for path in paths:
        text = liberty_text(path)
        for match in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text, re.M):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            body = text[match.end():block_end(text, match.end())]
            pins = []
            for pin, inner in groups(body, "pin"):
                direction = attribute(inner, "direction")
                if direction in ("input", "output"):
                    pins.append((pin, direction, attribute(inner, "function")))
            state = None
            for kind in ("ff", "latch"):
                for variables, inner in groups(body, kind):
                    state = {"kind": kind, "variables": [v.strip() for v in variables.split(",")]}
                    for key in ("clocked_on", "next_state", "clear", "preset", "data_in", "enable"):
                        state[key] = attribute(inner, key)
            cells[name] = {"pins": pins, "state": state, "gate": "clock_gating_integrated_cell" in body}
    return cells


def verilog_expression(function):
    """A Liberty function (! ' * & + | ^, space for AND) as a Verilog expression."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'()*&+|^]", function)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def either():
        terms = [both()]
        while peek() in ("+", "|"):
            take()
            terms.append(both())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def both():
        factors = [differ()]
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            factors.append(differ())
        return factors[0] if len(factors) == 1 else "(" + " & ".join(factors) + ")"

    def differ():
        terms = [single()]
        while peek() == "^":
            take()
            terms.append(single())
        return terms[0] if len(terms) == 1 else "(" + " ^ ".join(terms) + ")"

    def single():
        token = take()
        if token == "!":
            value = f"(!{single()})"
        elif token == "(":
            value = either()
            take()
        elif token in ("0", "1"):
            value = f"1'b{token}"
        else:
            value = token
        while peek() == "'":
            take()
            value = f"(!{value})"
        return value

    result = either()
    if position != len(tokens):
        raise ValueError(f"cannot read the function {function}")
    return result


def cell_model(name, cell):
    """Verilog of one cell. Scan flops also print their state when the bench asks."""
    pins = cell["pins"]
    header = ", ".join(pin for pin, _, _ in pins)
    lines = [f"module {name} ({header});"]
    lines += [f"  {direction} {pin};" for pin, direction, _ in pins]

    if cell["gate"]:
        inputs = {pin for pin, direction, _ in pins if direction == "input"}
        if inputs != {"CLK", "ENA", "SE"}:
            raise ValueError(f"{name}: unexpected clock gate pins {sorted(inputs)}")
        lines += ["  reg enabled;",
                  "  always @(CLK or ENA or SE) if (!CLK) enabled <= ENA | SE;",
                  "  assign GCLK = CLK & enabled;",
                  "endmodule"]
        return "\n".join(lines)

    state = cell["state"]
    if state:
        first, second = state["variables"]
        lines += [f"  reg {first};", f"  wire {second} = !{first};"]
        if state["kind"] == "ff":
            lines.append(f"  wire next_state = {verilog_expression(state['next_state'])};")
            clock = state["clocked_on"].replace(" ", "")
            if clock in ("CLK", "!CLK"):
                events = ["negedge CLK" if clock.startswith("!") else "posedge CLK"]
            else:
                lines.append(f"  wire clocked_on = {verilog_expression(clock)};")
                events = ["posedge clocked_on"]
            actions = []
            for key, value in (("clear", "1'b0"), ("preset", "1'b1")):
                if state[key]:
                    lines.append(f"  wire {key}_now = {verilog_expression(state[key])};")
                    events.append(f"posedge {key}_now")
                    actions.append(f"if ({key}_now) {first} <= {value};")
            actions.append(f"{first} <= next_state;")
            lines.append(f"  always @({' or '.join(events)}) " + " else ".join(actions))
            if name.startswith("SDF"):
                lines.append(f"  always @(scan_shift_tb.dump) $fwrite(scan_shift_tb.dump_file, \"%m %b\\n\", {first});")
        else:
            lines.append(f"  wire enable = {verilog_expression(state['enable'])};")
            lines.append(f"  wire data_in = {verilog_expression(state['data_in'])};")
            lines.append(f"  always @(enable or data_in) if (enable) {first} <= data_in;")
    for pin, direction, function in pins:
        if direction == "output":
            if function is None:
                raise ValueError(f"{name}: output {pin} has no function")
            lines.append(f"  assign {pin} = {verilog_expression(function)};")
    lines.append("endmodule")
    return "\n".join(lines)


def write_cell_models(netlist, top, path):
    used = {match.group(1) for match in INSTANCE.finditer(netlist)} - KEYWORDS
    used -= {"fakeram_256x128", "fakeram7_64x256", top}
    cells = read_cells(used)
    models = ["// Cell models for the scan shift simulation, written by scripts/scan_shift_sim.py from the kit's Liberty",
              "`timescale 1ns/1ps"]
    for name in sorted(used):
        if name in cells:
            models.append(cell_model(name, cells[name]))
        elif re.search(rf"^\s*{name}\s+\S+\s*\(\s*\);", netlist, re.M) or re.match(r"(TAPCELL|FILLER|DECAP)", name):
            models.append(f"module {name} ();\nendmodule")
        else:
            sys.exit(f"no Liberty model for {name}")
    with open(path, "w") as text:
        text.write("\n\n".join(models) + "\n")
    print(f"models of {len(used)} cell types in {path}")


# netlist and case

def instance_span(netlist, name):
    pattern = re.compile(r"^\s*\w+\s+\\?" + re.escape(name) + r"\s*\(.*?\);", re.M | re.S)
    found = list(pattern.finditer(netlist))
    if len(found) != 1:
        sys.exit(f"netlist: {len(found)} instances named {name}, expected exactly one")
    return found[0].start(), found[0].end()


def pin_net(netlist, name, pin):
    start, end = instance_span(netlist, name)
    match = re.search(rf"\.{pin}\s*\(([^()]*)\)", netlist[start:end])
    if not match:
        sys.exit(f"{name} has no pin {pin}")
    return match.group(1).strip()


def cut_chain(netlist, chains, chain, position):
    """Feed one flop's scan input from the flop two places back, so the chain loses a flop."""
    flops = {stage["position"]: stage["name"] for stage in chains[chain]["stages"] if stage["kind"] == "flop"}
    if position - 2 not in flops or position not in flops:
        sys.exit(f"chain {chain} has no flops {position - 2} and {position}")
    source = pin_net(netlist, flops[position - 2], "QN")
    start, end = instance_span(netlist, flops[position])
    cell = re.sub(r"\.SI\s*\([^()]*\)", f".SI({source} )", netlist[start:end])
    print(f"case: chain {chain}, the scan input of flop {position} ({flops[position]}) reads flop {position - 2}")
    return netlist[:start] + cell + netlist[end:]


def ports_of(netlist, top):
    found = re.search(rf"^\s*module\s+{top}\s*\(", netlist, re.M)
    if not found:
        sys.exit(f"FAIL: the netlist holds no module {top}")
    header = netlist[found.start():netlist.index(");", found.start())]
    ports = []
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", netlist, re.M):
        for name in names.split(","):
            ports.append((direction, width, name.strip()))
    declared = set(re.findall(r"[A-Za-z_]\w*", header))
    return [port for port in ports if port[2] in declared]


# bench

def write_bench(ports, top, cycles, dump_cycle, path):
    lines = ["// Scan shift bench, written by scripts/scan_shift_sim.py",
             "`timescale 1ns/1ps",
             "module scan_shift_tb;",
             "  event dump;",
             "  integer dump_file;",
             "  integer out_file;",
             "  integer cycle;",
             "  logic tester_clock = 1'b0;",
             "  logic scan_enable = 1'b0;",
             "  logic [23:0] scan_in = '0;",
             f"  logic [23:0] stimulus [0:{cycles - 1}];"]
    connections = []
    for direction, width, name in ports:
        if direction == "output":
            if name != "scan_out":
                lines.append(f"  wire {width} {name};")
            connections.append(f".{name}({name})")
        elif name in CLOCKS:
            connections.append(f".{name}(tester_clock)")
        elif name == "scan_mode":
            connections.append(".scan_mode(1'b1)")
        elif name == "scan_en":
            connections.append(".scan_en(scan_enable)")
        elif name == "scan_in":
            connections.append(".scan_in(scan_in)")
        else:
            connections.append(f".{name}('0)")
    lines.append("  wire [23:0] scan_out;")
    lines.append(f"  {top} dut (" + ", ".join(connections) + ");")
    lines += [
        "  initial begin",
        "    $readmemh(\"stimulus.hex\", stimulus);",
        "    out_file = $fopen(\"scan_out.txt\", \"w\");",
        "    dump_file = $fopen(\"state.txt\", \"w\");",
        "    // open the clock gates and latches while the clocks are low",
        "    #1 scan_enable = 1'b1;",
        "    #9;",
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        "      tester_clock = 1'b1;",
        "      #2 scan_in = stimulus[cycle];",
        f"      #{PERIOD_NS // 2 - 2} tester_clock = 1'b0;",
        "      #3 $fwrite(out_file, \"%h\\n\", scan_out);",
        f"      if (cycle == {dump_cycle}) -> dump;",
        f"      #{PERIOD_NS // 2 - 3};",
        "    end",
        "    $fclose(out_file);",
        "    $fclose(dump_file);",
        "    $finish;",
        "  end",
        "endmodule"]
    with open(path, "w") as text:
        text.write("\n".join(lines) + "\n")


def run(command, log, cwd):
    print("$ " + " ".join(command))
    start = time.monotonic()
    with open(log, "w") as text:
        status = subprocess.call(command, stdout=text, stderr=subprocess.STDOUT, cwd=cwd)
    print(f"  exit {status} after {time.monotonic() - start:.0f} s, log {log}")
    if status:
        with open(log) as text:
            print("".join(text.readlines()[-20:]))
        sys.exit(f"FAIL: {command[0]} stopped with exit {status}")


# judgement

def judge_outputs(chains, stimulus, outputs):
    """Per chain, the scan_out bits that differ from scan_in delayed by the chain's length."""
    wrong = {}
    for chain in chains:
        index, length = chain["index"], chain["length"]
        flip = 1 if chain["inverts"] else 0
        errors = 0
        for cycle in range(length, len(outputs)):
            expected = ((stimulus[cycle - length] >> index) & 1) ^ flip
            errors += ((outputs[cycle] >> index) & 1) != expected
        wrong[index] = (errors, len(outputs) - length)
    return wrong


def behaves_as(index, stimulus, outputs, longest):
    """The length and inversion that the bits at one scan output fit, if any."""
    for length in range(1, 2 * longest):
        for flip in (0, 1):
            if all(((outputs[cycle] >> index) & 1) == (((stimulus[cycle - length] >> index) & 1) ^ flip)
                   for cycle in range(length, len(outputs))):
                return f"{length} flops, {'inverting' if flip else 'not inverting'}"
    return "no chain length"


def judge_state(chains, stimulus, dump_cycle, path):
    """Per chain, the flops whose state after the load differs from the bit the description puts there."""
    state = {}
    with open(path) as text:
        for line in text:
            name, value = line.rsplit(None, 1)
            name = re.sub(r"^scan_shift_tb\.dut\.", "", name).replace("\\", "").strip()
            state[name] = int(value, 2) if value in ("0", "1") else None
    wrong = {}
    placed = set()
    for chain in chains:
        errors = []
        for stage in chain["stages"]:
            if stage["kind"] != "flop":
                continue
            placed.add(stage["name"])
            position = stage["position"]
            entered = (stimulus[dump_cycle - position] >> chain["index"]) & 1
            held = entered ^ stage["holds"]
            # the kit's scan flops keep the inverse of the captured bit as their state
            expected = 1 - held
            if state.get(stage["name"]) != expected:
                errors.append(stage["name"])
        wrong[chain["index"]] = errors
    missing = sorted(placed - set(state))
    unplaced = sorted(set(state) - placed)
    return wrong, missing, unplaced


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--netlist", required=True, help="netlist with stitched chains")
    parser.add_argument("--top", choices=("lsa", "lsa16"), default="lsa", help="the netlist's top module")
    parser.add_argument("--chains", default=os.path.join(ROOT, "doc/scan_chains.txt"),
                        help="chain description, such as doc/scan_chains_lsa16.txt for lsa16")
    parser.add_argument("--out", required=True, help="run folder")
    parser.add_argument("--case", help="case file that cuts one chain; the run must catch it")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=4, help="compile jobs, at most 4")
    args = parser.parse_args()

    if not os.path.isfile(args.netlist):
        sys.exit(f"FAIL: no netlist {args.netlist}")
    if not os.path.isfile(args.chains):
        sys.exit(f"FAIL: no chain description {args.chains}")
    os.makedirs(args.out, exist_ok=True)
    for stale in ("scan_out.txt", "state.txt"):
        if os.path.exists(os.path.join(args.out, stale)):
            os.remove(os.path.join(args.out, stale))

    chains = read_description(args.chains)
    if len(chains) != 24:
        sys.exit(f"FAIL: the description holds {len(chains)} chains, not 24")
    longest = max(chain["length"] for chain in chains)
    print(f"{len(chains)} chains of {min(chain['length'] for chain in chains)} to {longest} flops from {args.chains}")

    with open(args.netlist) as text:
        netlist = text.read()
    cut = None
    if args.case:
        with open(args.case) as text:
            words = [line.split() for line in text if line.strip() and not line.startswith("#")]
        if len(words) != 1 or words[0][0] != "cut":
            sys.exit(f"{args.case}: expected one line 'cut CHAIN POSITION'")
        cut = int(words[0][1])
        netlist = cut_chain(netlist, chains, cut, int(words[0][2]))
    with open(os.path.join(args.out, "netlist.v"), "w") as text:
        text.write(netlist)

    # models, stimulus and bench
    write_cell_models(netlist, args.top, os.path.join(args.out, "cells.v"))
    cycles = 2 * longest + 8
    dump_cycle = longest + 4
    generator = random.Random(args.seed)
    stimulus = [generator.getrandbits(24) for _ in range(cycles)]
    with open(os.path.join(args.out, "stimulus.hex"), "w") as text:
        text.write("".join(f"{word:06x}\n" for word in stimulus))
    write_bench(ports_of(netlist, args.top), args.top, cycles, dump_cycle, os.path.join(args.out, "scan_shift_tb.sv"))
    print(f"{cycles} shift cycles of {PERIOD_NS} ns, state read after cycle {dump_cycle}")

    # compile and run
    sources = [os.path.abspath(os.path.join(args.out, name)) for name in ("cells.v", "netlist.v", "scan_shift_tb.sv")]
    threads = max(1, min(args.threads, 4))
    run(["verilator", "--binary", "--timing", "--top-module", "scan_shift_tb", "-j", str(threads),
         "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
         "--x-initial", "unique", "-CFLAGS", "-O0", "-o", "scan_shift"] + MACRO_MODELS + sources,
        os.path.join(args.out, "compile.log"), args.out)
    run([os.path.join("obj_dir", "scan_shift"), f"+verilator+seed+{args.seed}", "+verilator+rand+reset+2"],
        os.path.join(args.out, "run.log"), args.out)

    # judge every chain
    with open(os.path.join(args.out, "scan_out.txt")) as text:
        outputs = [int(line, 16) for line in text if line.strip()]
    if len(outputs) != cycles:
        sys.exit(f"FAIL: the bench strobed {len(outputs)} cycles of {cycles}")
    wrong_bits = judge_outputs(chains, stimulus, outputs)
    wrong_state, missing, unplaced = judge_state(chains, stimulus, dump_cycle, os.path.join(args.out, "state.txt"))
    failed = []
    for chain in chains:
        index = chain["index"]
        errors, compared = wrong_bits[index]
        states = wrong_state[index]
        verdict = "pass" if not errors and not states else "FAIL"
        print(f"chain {index:2d}: {chain['length']} flops, {'inverting' if chain['inverts'] else 'not inverting'}, "
              f"{compared} bits shifted out, {errors} wrong; {len(states)} flops hold a wrong bit after the load: {verdict}")
        if verdict != "pass":
            failed.append(index)
            print(f"  scan_out[{index}] behaves as {behaves_as(index, stimulus, outputs, longest)}")
            if states:
                print(f"  first flop with a wrong bit: {states[0]}")
    if missing:
        print(f"FAIL: {len(missing)} described flops never reported their state, such as {missing[:3]}")
        failed.append("missing")
    if unplaced:
        print(f"FAIL: {len(unplaced)} scan flops are on no described chain, such as {unplaced[:3]}")
        failed.append("unplaced")

    if cut is not None:
        if failed == [cut]:
            print(f"pass: the run caught the cut in chain {cut} and no other")
            return 0
        print(f"FAIL: with chain {cut} cut, the failing chains were {failed or 'none'}")
        return 1
    if failed:
        print(f"FAIL: {len(failed)} of 24 chains failed the shift")
        return 1
    print("pass: all 24 chains shift as described")
    return 0


if __name__ == "__main__":
    sys.exit(main())
