#!/usr/bin/env python3
"""RTL register names as Yosys gives them"""

import argparse
import os
import subprocess
import sys
import tempfile


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--include", default="rtl")
    parser.add_argument("--lib", action="append", default=[], help="Liberty file whose cells are black boxes")
    parser.add_argument("--out", required=True)
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    # Read the RTL as the sign-off comparison does: slang, processes, flattened with dots, memories
    # mapped to word registers. Each register bit is then one wire bit after splitnets.
    listing = args.out + ".raw"
    script = "\n".join([
        *(f"read_liberty -lib {lib}" for lib in args.lib),
        f"read_slang --top {args.top} --single-unit --compat=vcs --ignore-assertions --ignore-timing "
        f"-I{args.include} {' '.join(args.files)}",
        f"hierarchy -top {args.top}",
        "proc -norom",
        "flatten -noscopeinfo",
        "opt_clean",
        "memory_collect",
        "memory_map",
        "opt_clean",
        "splitnets",
        f"tee -q -o {listing} select -list t:$*dff* %co1:+[Q] w:* %i",
    ])
    with tempfile.NamedTemporaryFile("w", suffix=".ys", delete=False) as handle:
        handle.write(script + "\n")
    print(f"reading the registers of {args.top} from {len(args.files)} files")
    result = subprocess.run(["yosys", "-q", "-s", handle.name], capture_output=True, text=True)
    os.unlink(handle.name)
    if result.returncode != 0:
        sys.stderr.write(result.stdout[-2000:] + result.stderr[-2000:])
        sys.exit(f"error: the RTL could not be read (exit {result.returncode})")

    # drop the module prefix
    names = []
    with open(listing) as raw:
        for line in raw:
            line = line.strip()
            if not line:
                continue
            module, _, name = line.partition("/")
            if module != args.top or not name:
                sys.exit(f"error: unexpected line in the register listing: {line}")
            names.append(name)
    os.unlink(listing)
    if not names:
        sys.exit("error: the RTL has no registers")

    with open(args.out, "w") as out:
        out.write(f"# registers of {args.top} as Yosys names them, written by scripts/rtl_registers.py\n")
        for name in sorted(names):
            out.write(name + "\n")
    print(f"{len(names)} register bits written to {args.out}")


if __name__ == "__main__":
    main()
