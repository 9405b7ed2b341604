#!/usr/bin/env python3
"""Netlist simulation inputs and verdicts."""

import argparse
import glob
import os
import re
import sys

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
KIT_VERILOG = os.path.join(FLOW_HOME, "platforms/asap7/verilog")
VIEWS = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "views")

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "wire", "assign", "endmodule", "inout", "reg", "supply0", "supply1"}
CELL_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
MODULE = re.compile(r"^\s*module\s+(\w+)", re.M)

# The kit's model ORs a write into the old word, which a real macro never does.
OR_WRITE = "mem[addr_in] <= (wd_in) | (mem[addr_in]);"
PLAIN_WRITE = "mem[addr_in] <= wd_in;"

# Tops the benches can take: the instance path of the block's units, and the bench define.
# lsa16 holds the block as its one instance u_lsa, so its flat netlist names every cell under it.
TOPS = {"lsa": ("", None), "lsa16": ("u_lsa.", "LSA16")}


def macro_instance(number, prefix):
    """Instance of a BIST fail bit, numbered as the TAP reports it."""
    if number < 8:
        return f"{prefix}g_bank[{number}].u_bank.u_sram.u_macro"
    if number < 12:
        return f"{prefix}g_lat_hist[{number - 8}].u_hist.g_sram.u_sram.u_macro"
    if number < 14:
        return f"{prefix}g_skew_hist[{number - 12}].u_hist.g_sram.u_sram.u_macro"
    sys.exit(f"no macro {number}: the BIST has macros 0 to 13")


def read_case(path):
    """Lines of a case file, comments dropped, each split into words."""
    with open(path) as text:
        return [line.split() for line in text if line.strip() and not line.lstrip().startswith("#")]


def write_cell_models(flavours, out):
    """The kit's RVT models, renamed for each other threshold flavour that the netlist uses.

    empty.v holds the tap, filler and decap cells of a placed netlist. The kit's dff.v is left out,
    because it repeats the flip-flops without their unknown states.
    """
    sources = sorted(glob.glob(os.path.join(KIT_VERILOG, "stdcell", "asap7sc7p5t_*_RVT_*.v")))
    if not sources:
        sys.exit(f"no cell models in {KIT_VERILOG}/stdcell")
    sources.append(os.path.join(KIT_VERILOG, "stdcell", "empty.v"))
    files = list(sources)
    for flavour in sorted(flavours - {"R"}):
        for source in sources:
            with open(source) as text:
                model = text.read()
            name = os.path.basename(source)
            name = name.replace("_RVT_", f"_{flavour}VT_") if "_RVT_" in name else name.replace(".v", f"_{flavour}VT.v")
            target = os.path.join(out, name)
            with open(target, "w") as text:
                text.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", model))
            files.append(target)
    return files


def write_macro_models(out):
    """The 256x128 model with a plain write, and the project's 64x256 model."""
    with open(os.path.join(KIT_VERILOG, "fakeram_256x128.v")) as text:
        model = text.read()
    if model.count(OR_WRITE) != 1:
        sys.exit("fakeram_256x128.v: the write to correct was not found exactly once")
    target = os.path.join(out, "fakeram_256x128.v")
    with open(target, "w") as text:
        text.write(model.replace(OR_WRITE, PLAIN_WRITE))
    return [target, os.path.normpath(os.path.join(VIEWS, "fakeram7_64x256.v"))]


def instance_span(netlist, name):
    """Start and end of the one instance whose name, up to the synthesis suffix, is name."""
    pattern = re.compile(r"^\s*\w+\s+\\?" + re.escape(name) + r"(\$\S*)?\s*\(.*?\);", re.M | re.S)
    found = list(pattern.finditer(netlist))
    if len(found) != 1:
        sys.exit(f"netlist: {len(found)} instances named {name}, expected exactly one")
    return found[0].start(), found[0].end()


def lose_reset(netlist, name):
    """Feed a register from its own output, so that it keeps whatever it started with."""
    start, end = instance_span(netlist, name)
    cell = netlist[start:end]
    output = re.search(r"\.QN\(([^()]*)\)", cell)
    if not output or not re.search(r"\.D\([^()]*\)", cell):
        sys.exit(f"{name}: not a register with D and QN")
    changed = re.sub(r"\.D\([^()]*\)", f".D({output.group(1)})", cell)
    changed = re.sub(r"\.(RESETN|SETN)\([^()]*\)", r".\1(1'b1)", changed)
    print(f"case: {name} fed from its own QN ({output.group(1)}), with no reset")
    return netlist[:start] + changed + netlist[end:]


def stick_bit(netlist, number, address, bit, value, out, prefix):
    """Give one macro a model whose cell at address and bit holds value whatever is written."""
    name = macro_instance(number, prefix)
    start, end = instance_span(netlist, name)
    cell = netlist[start:end]
    module = cell.split()[0]
    sources = {"fakeram_256x128": os.path.join(out, "fakeram_256x128.v"),
               "fakeram7_64x256": os.path.normpath(os.path.join(VIEWS, "fakeram7_64x256.v"))}
    if module not in sources:
        sys.exit(f"{name}: unknown macro {module}")
    with open(sources[module]) as text:
        model = text.read()
    if model.count(PLAIN_WRITE) != 1:
        sys.exit(f"{module}: the write was not found exactly once")
    width = int(re.search(r"parameter BITS = (\d+)", model).group(1))
    depth = int(re.search(r"parameter WORD_DEPTH = (\d+)", model).group(1))
    if not (0 <= address < depth and 0 <= bit < width and value in (0, 1)):
        sys.exit(f"{module} has {depth} words of {width} bits: no bit {bit} of word {address} to stick at {value}")
    stuck = f"{PLAIN_WRITE}\n            if (addr_in == {address}) mem[addr_in][{bit}] <= 1'b{value};"
    model = re.sub(rf"\bmodule\s+{module}\b", f"module {module}_stuck", model).replace(PLAIN_WRITE, stuck)
    target = os.path.join(out, f"{module}_stuck.v")
    with open(target, "w") as text:
        text.write(model)
    print(f"case: macro {number} ({name}) has bit {bit} of word {address} stuck at {value}")
    return netlist[:start] + cell.replace(module, f"{module}_stuck", 1) + netlist[end:], target


def prepare(args):
    if not os.path.isfile(args.netlist):
        sys.exit(f"no netlist {args.netlist}")
    os.makedirs(args.out, exist_ok=True)
    for stale in ("sim.log", "status", "netlist.v"):
        if os.path.exists(os.path.join(args.out, stale)):
            os.remove(os.path.join(args.out, stale))
    with open(args.netlist) as text:
        netlist = text.read()

    # see that the netlist is of the top asked for
    prefix, define = TOPS[args.top]
    tops = MODULE.findall(netlist)
    if args.top not in tops:
        sys.exit(f"{args.netlist} holds no module {args.top}, only {' '.join(tops) or 'none'}")
    if prefix:
        print(f"top {args.top}: units under {prefix}, bench define {define}")

    # list the cells and their threshold flavours
    cells = {match.group(1) for match in INSTANCE.finditer(netlist)} - KEYWORDS
    flavours = {CELL_SUFFIX.search(cell).group(1) for cell in cells if CELL_SUFFIX.search(cell)}
    print(f"{args.netlist}: {len(cells)} cell types, flavours {' '.join(sorted(flavours))}")

    # write the models that the run needs
    files = write_cell_models(flavours, args.out) + write_macro_models(args.out)

    # spoil the netlist as the case says
    changed = netlist
    for words in read_case(args.case) if args.case else []:
        if words[0] == "lost_reset":
            changed = lose_reset(changed, prefix + words[1])
        elif words[0] == "stuck_bit":
            number, address, bit, value = (int(word, 0) for word in words[1:5])
            changed, model = stick_bit(changed, number, address, bit, value, args.out, prefix)
            files.append(model)
        elif words[0] != "expect":
            sys.exit(f"{args.case}: unknown line {' '.join(words)}")
    netlist_file = os.path.abspath(args.netlist)
    if changed != netlist:
        netlist_file = os.path.join(args.out, "netlist.v")
        with open(netlist_file, "w") as text:
            text.write(changed)

    # see that every cell has a model
    modules = set()
    for path in files:
        with open(path) as text:
            modules.update(MODULE.findall(text.read()))
    used = {match.group(1) for match in INSTANCE.finditer(changed)} - KEYWORDS
    missing = sorted(used - modules)
    if missing:
        sys.exit(f"no model for {len(missing)} cells: {' '.join(missing[:20])}")

    lines = [f"+define+{define}"] if define else []
    lines += [os.path.abspath(path) for path in files + [netlist_file]]
    with open(os.path.join(args.out, "files.f"), "w") as text:
        text.write("\n".join(lines) + "\n")
    print(f"wrote {args.out}/files.f: {len(files)} model files and {netlist_file}")


def judge(args):
    log_path = os.path.join(args.run, "sim.log")
    status_path = os.path.join(args.run, "status")
    if not os.path.isfile(log_path) or not os.path.isfile(status_path):
        sys.exit(f"{args.run}: the simulation left no log or status")
    with open(log_path) as text:
        log = text.read()
    with open(status_path) as text:
        status = int(text.read().strip() or -1)
    verdicts = re.findall(rf"^{re.escape(args.verdict)} (PASS|FAIL)", log, re.M)
    verdict = verdicts[-1] if verdicts else None

    # a good input: the bench passes and the simulator ends cleanly
    if not args.case:
        if status == 0 and verdict == "PASS" and verdicts.count("FAIL") == 0:
            print(f"{args.verdict}: pass")
            return
        sys.exit(f"{args.verdict}: fail (exit status {status}, verdict {verdict or 'none'}), see {log_path}")

    # a bad input: the bench must fail, and for the reasons the case expects
    expected = [" ".join(words[1:]) for words in read_case(args.case) if words[0] == "expect"]
    missing = [pattern for pattern in expected if not re.search(pattern, log, re.M)]
    if status != 0 and verdict == "FAIL" and expected and not missing:
        print(f"{args.verdict}: failed on {args.case} as it must, having shown: " + "; ".join(expected))
        return
    sys.exit(f"{args.verdict}: did not fail as {args.case} expects (exit status {status}, verdict "
             f"{verdict or 'none'}, not shown: {'; '.join(missing) or 'none'}), see {log_path}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    steps = parser.add_subparsers(dest="step", required=True)

    step = steps.add_parser("prepare", help="write the models and the file list of one run")
    step.add_argument("--netlist", required=True)
    step.add_argument("--out", required=True)
    step.add_argument("--case", help="a bad input from tests/cases, with instance names as in lsa")
    step.add_argument("--top", choices=sorted(TOPS), default="lsa", help="the netlist's top module")
    step.set_defaults(handler=prepare)

    step = steps.add_parser("judge", help="judge the log of one run")
    step.add_argument("--run", required=True, help="the run folder")
    step.add_argument("--verdict", required=True, help="the word that starts the bench's verdict line")
    step.add_argument("--case", help="the bad input the run had, whose expect lines the log must show")
    step.set_defaults(handler=judge)

    args = parser.parse_args()
    args.handler(args)


if __name__ == "__main__":
    main()
