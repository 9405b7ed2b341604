#!/usr/bin/env python3
"""Hold a placed layout and the flow's settings to the floorplan and scan targets."""

import argparse
import glob
import os
import re
import sys
from collections import defaultdict

import scan_chains

# targets of the plan
UTILIZATION = 0.53
ASPECT = 1.5
TOP_SIGNAL_LAYER = 7
CHAINS = 24
CHAIN_SPREAD = 10
STITCH_SHARE = 5.0
ROW_HEIGHT = 0.27
MACRO_ORDER = ["bank", "bank", "bank", "bank", "lat_hist", "lat_hist", "skew_hist"]
MACRO_PINS = ["east", "west", "east", "west", "east", "west", "east"]
PIN_SIDE_EAST = {"MY", "R180", "FY", "FS", "S"}
ORIENT_DEF = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270",
              "FW": "MX90", "FE": "MY90"}
AHB = {"hclk", "hresetn", "hsel", "haddr", "htrans", "hwrite", "hsize", "hburst", "hprot",
       "hwdata", "hready", "hreadyout", "hresp", "hrdata"}
TAP = {"tck", "tms", "tdi", "tdo", "trst_n", "scan_en", "scan_mode", "scan_in", "scan_out"}


class Failures:
    def __init__(self):
        self.items = []

    def check(self, ok, message):
        if not ok:
            self.items.append(message)
            print(f"  FAIL {message}")
        return ok


def read_config(path):
    """The `set name value` lines of the flow's Tcl settings."""
    values = {}
    with open(path) as text:
        for line in text:
            match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
            if match:
                values[match.group(1)] = match.group(2).strip("{}")
    return values


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as text:
            for line in text:
                match = re.match(r"\s*MACRO\s+(\S+)", line)
                if match:
                    name = match.group(1)
                match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
                if match and name:
                    sizes[name] = (float(match.group(1)), float(match.group(2)))
    return sizes


def def_statements(path, section):
    """The statements of one DEF section, each joined into one line."""
    inside = False
    statement = []
    with open(path) as text:
        for line in text:
            if not inside:
                if re.match(rf"^{section}\s", line):
                    inside = True
                continue
            if line.startswith(f"END {section}"):
                return
            statement.append(line.strip())
            if line.rstrip().endswith(";"):
                yield " ".join(statement)
                statement = []


def read_def(path):
    design = {"components": {}, "pins": {}, "rows": [], "nets": {}, "blockages": []}
    with open(path) as text:
        for line in text:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                design["dbu"] = int(match.group(1))
            match = re.match(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                design["die"] = [int(v) for v in match.groups()]
            match = re.match(r"ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", line)
            if match:
                design["rows"].append([int(v) for v in match.groups()])
            if line.startswith("COMPONENTS"):
                break
    dbu = design["dbu"]
    for statement in def_statements(path, "COMPONENTS"):
        match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        if match:
            name, master, status, x, y, orient = match.groups()
            design["components"][name.replace("\\", "")] = (master, int(x) / dbu, int(y) / dbu, orient)
        else:
            match = re.match(r"-\s+(\S+)\s+(\S+)", statement)
            design["components"][match.group(1).replace("\\", "")] = (match.group(2), None, None, None)
    for statement in def_statements(path, "PINS"):
        name = re.match(r"-\s+(\S+)", statement).group(1)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", statement)
        place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        use = re.search(r"\+\s+USE\s+(\S+)", statement)
        design["pins"][name] = {
            "layer": layer.group(1) if layer else None,
            "xy": (int(place.group(2)) / dbu, int(place.group(3)) / dbu) if place else None,
            "use": use.group(1) if use else "SIGNAL",
        }
    for statement in def_statements(path, "BLOCKAGES"):
        match = re.match(r"-\s+PLACEMENT.*?RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        if match and "PARTIAL" not in statement and "SOFT" not in statement:
            design["blockages"].append([int(v) / dbu for v in match.groups()])
    for statement in def_statements(path, "NETS"):
        name = re.match(r"-\s+(\S+)", statement).group(1)
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement)
        design["nets"][name] = [(inst.replace("\\", ""), pin) for inst, pin in pins]
    return design


def layer_number(name):
    match = re.match(r"M(\d+)$", name or "")
    return int(match.group(1)) if match else None


def check_settings(config, failures):
    print("settings")
    failures.check(abs(float(config["core_utilization"]) - UTILIZATION) < 1e-9,
                   f"starting utilization is set to {config['core_utilization']}, not {UTILIZATION}")
    failures.check(abs(float(config["core_aspect"]) - ASPECT) < 1e-9,
                   f"aspect ratio is set to {config['core_aspect']}, not {ASPECT}")
    for key in ("signal_layers", "clock_layers"):
        low, high = (layer_number(part) for part in config[key].split("-"))
        failures.check(low is not None and high is not None and 1 <= low <= high <= TOP_SIGNAL_LAYER,
                       f"{key} {config[key]} reach beyond M1 to M{TOP_SIGNAL_LAYER}")
    for key in ("macro_halo_x", "macro_halo_y"):
        failures.check(float(config[key]) > 0, f"{key} is {config[key]}, so macros have no keep-out")


def core_of(design):
    dbu = design["dbu"]
    left = min(row[0] for row in design["rows"]) / dbu
    bottom = min(row[1] for row in design["rows"]) / dbu
    right = max(row[0] + row[2] * row[4] for row in design["rows"]) / dbu
    top = max(row[1] for row in design["rows"]) / dbu + ROW_HEIGHT
    return left, bottom, right, top


def check_outline(design, sizes, netlist, failures):
    print("outline")
    left, bottom, right, top = core_of(design)
    width, height = right - left, top - bottom
    print(f"  core {width:.2f} x {height:.2f} um, aspect {width / height:.3f}")
    failures.check(abs(width / height - ASPECT) < 0.01, f"core aspect {width / height:.3f}, not {ASPECT}")
    macro_area = sum(sizes[m][0] * sizes[m][1] for m, *_ in design["components"].values()
                     if m.startswith("fakeram"))
    if netlist:
        cell_area = 0.0
        pattern = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
        with open(netlist) as text:
            for line in text:
                match = pattern.match(line)
                if match and match.group(1) in sizes and not match.group(1).startswith("fakeram"):
                    cell_area += sizes[match.group(1)][0] * sizes[match.group(1)][1]
        utilization = (cell_area + macro_area) / (width * height)
        print(f"  cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, starting utilization {100 * utilization:.1f} %")
        failures.check(abs(utilization - UTILIZATION) < 0.005,
                       f"starting utilization {100 * utilization:.1f} %, not {100 * UTILIZATION:.0f} %")
    return left, bottom, right, top


def macro_kind(name):
    match = re.search(r"(bank|lat_hist|skew_hist)\D*(\d+)", name)
    return (match.group(1), int(match.group(2))) if match else (None, None)


def check_macros(design, sizes, core, config, failures):
    print("macros")
    left, bottom, right, top = core
    macros = []
    for name, (master, x, y, orient) in design["components"].items():
        if not master.startswith("fakeram"):
            continue
        if not failures.check(x is not None, f"macro {name} is not placed"):
            continue
        width, height = sizes[master]
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        macros.append((name, master, x, y, width, height, orient))
    failures.check(len(macros) == 14, f"{len(macros)} macros placed, not 14")
    tolerance = 0.1
    rows = {"north": [], "south": []}
    for name, master, x, y, width, height, orient in macros:
        failures.check(x >= left - 1e-6 and y >= bottom - 1e-6 and x + width <= right + 1e-6
                       and y + height <= top + 1e-6, f"macro {name} lies outside the core")
        if config["macro_columns"] == "channel":
            if abs(y + height - top) < tolerance:
                rows["north"].append((x, name, orient))
            elif abs(y - bottom) < tolerance:
                rows["south"].append((x, name, orient))
            else:
                failures.check(False, f"macro {name} is not flush with the north or south core edge")
        else:
            middle = (bottom + top) / 2
            rows["north" if y >= middle - tolerance else "south"].append((x, name, orient))
    for row, placed in rows.items():
        placed.sort()
        kinds = [macro_kind(name)[0] for _, name, _ in placed]
        sides = ["east" if ORIENT_DEF.get(orient, orient) in PIN_SIDE_EAST else "west"
                 for _, _, orient in placed]
        print(f"  {row}: " + " ".join(f"{k}:{s}" for k, s in zip(kinds, sides)))
        failures.check(kinds == MACRO_ORDER, f"{row} row holds {kinds}, not {MACRO_ORDER}")
        failures.check(sides == MACRO_PINS, f"{row} row faces its pins {sides}, not {MACRO_PINS}")
    for first in macros:
        for second in macros:
            if first[0] < second[0]:
                apart = (first[2] + first[4] <= second[2] + 1e-6 or second[2] + second[4] <= first[2] + 1e-6
                         or first[3] + first[5] <= second[3] + 1e-6 or second[3] + second[5] <= first[3] + 1e-6)
                failures.check(apart, f"macros {first[0]} and {second[0]} overlap")
    return macros


def check_keepouts(design, sizes, macros, config, legal, failures):
    print("keep-outs")
    halo_x = float(config["macro_halo_x"])
    halo_y = float(config["macro_halo_y"])
    dbu = design["dbu"]
    slack = 1e-3

    # a placement blockage and no row inside each macro's halo
    for name, _, mx, my, mwidth, mheight, _ in macros:
        covered = any(x1 <= mx - halo_x + slack and y1 <= my - halo_y + slack
                      and x2 >= mx + mwidth + halo_x - slack and y2 >= my + mheight + halo_y - slack
                      for x1, y1, x2, y2 in design["blockages"])
        failures.check(covered, f"macro {name} has no placement blockage over its halo")
        for x, y, count, _, step, _ in design["rows"]:
            left, bottom = x / dbu, y / dbu
            right, top = left + count * step / dbu, bottom + ROW_HEIGHT
            if (left < mx + mwidth + halo_x - slack and mx - halo_x + slack < right
                    and bottom < my + mheight + halo_y - slack and my - halo_y + slack < top):
                failures.check(False, f"a row at ({left:.3f}, {bottom:.3f}) enters the halo of {name}")
                break

    # Cells are held to the halos once they are legal. Global placement still overlaps them.
    if not legal:
        print("  cells not checked, the placement is not yet legal")
        return
    inside = 0
    example = None
    for name, (master, x, y, orient) in design["components"].items():
        if master.startswith("fakeram") or x is None or master not in sizes:
            continue
        width, height = sizes[master]
        for _, _, mx, my, mwidth, mheight, _ in macros:
            if (x < mx + mwidth + halo_x - slack and mx - halo_x + slack < x + width
                    and y < my + mheight + halo_y - slack and my - halo_y + slack < y + height):
                inside += 1
                example = example or name
                break
    print(f"  cells inside a macro or its keep-out: {inside}")
    failures.check(inside == 0, f"{inside} cells lie inside a macro keep-out, such as {example}")


def bus_bit(name):
    match = re.match(r"(\w+?)(?:\[(\d+)\])?$", name)
    return match.group(1), int(match.group(2)) if match.group(2) is not None else None


def check_pins(design, failures):
    print("pins")
    dbu = design["dbu"]
    die_left, die_bottom, die_right, die_top = (v / dbu for v in design["die"])
    lanes = defaultdict(lambda: {"rx": [], "tx": []})
    wrong_side = []
    unplaced = []
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["xy"] is None:
            unplaced.append(name)
            continue
        x, y = pin["xy"]
        number = layer_number(pin["layer"])
        failures.check(number is not None and number <= TOP_SIGNAL_LAYER,
                       f"pin {name} is on {pin['layer']}, above M{TOP_SIGNAL_LAYER}")
        edges = {"west": x - die_left, "east": die_right - x, "south": y - die_bottom, "north": die_top - y}
        side = min(edges, key=edges.get)
        base, bit = bus_bit(name)
        if base.startswith(("rx_", "tx_")):
            expected = "west"
            width = {"valid": 1, "seq": 16, "offset": 5, "phase": 7}[base[3:]]
            lanes[bit // width][base[:2]].append(y)
        elif base in ("clk", "rst_n", "tbase_sync"):
            expected = "west"
        elif base.startswith("res_") or base == "fail_flag":
            expected = "east"
        elif base in AHB:
            expected = "north"
            failures.check(x > (die_left + die_right) / 2, f"AHB pin {name} is not in the north-east")
        elif base in TAP:
            expected = "south"
        else:
            expected = side
        if side != expected:
            wrong_side.append(f"{name} ({side}, not {expected})")
    failures.check(not unplaced, f"{len(unplaced)} pins are not placed, such as {unplaced[:3]}")
    failures.check(not wrong_side, f"{len(wrong_side)} pins on the wrong side, such as {wrong_side[:3]}")
    count = sum(1 for name in design["pins"] if name.startswith("rx_valid"))
    failures.check(count > 0 and sorted(lanes) == list(range(count)), f"lane pins found for lanes {sorted(lanes)}")
    below = None
    for lane in sorted(lanes):
        rx, tx = lanes[lane]["rx"], lanes[lane]["tx"]
        if not (rx and tx):
            failures.check(False, f"lane {lane} lacks receive or transmit pins")
            continue
        failures.check(max(rx) < min(tx), f"lane {lane}: receive pins are not all below transmit pins")
        if below is not None:
            failures.check(below < min(rx + tx), f"lane {lane} pins are not all above lane {lane - 1}")
        below = max(rx + tx)
    print(f"  {len(design['pins'])} pins, lanes 0 to {count - 1} from south to north")


def check_scan(design, config, failures):
    print("scan")
    exempt = config.get("scan_exempt", "").split()
    plain = []
    scan = 0
    for name, (master, *_rest) in design["components"].items():
        if master.startswith("SDF"):
            scan += 1
        elif master.startswith("DFF"):
            if not any(re.fullmatch(pattern.replace(".", r"\.").replace("*", ".*"), name) for pattern in exempt):
                plain.append(name)
    print(f"  scan flops {scan}, other flops outside the exempt units {len(plain)}")
    failures.check(scan > 0, "no scan flops")
    failures.check(not plain, f"{len(plain)} flops are not scan flops, such as {plain[:3]}")

    # A chain exists once some scan input reads another flop's output or a scan port.
    driver = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            if inst != "PIN" and pin in ("QN", "Q"):
                driver[net] = inst
    stitched = 0
    for net, pins in design["nets"].items():
        ports = [pin for inst, pin in pins if inst == "PIN" and pin.startswith("scan_in")]
        for inst, pin in pins:
            if pin == "SI" and (ports or driver.get(net) not in (None, inst)):
                stitched += 1
    netlist = scan_chains.Netlist(design)
    heads = set()
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            if inst == "PIN" and pin.startswith("scan_in"):
                try:
                    if netlist.next_stage(net, pin)[0] == "flop":
                        heads.add(pin)
                except scan_chains.ChainError:
                    pass
    if stitched == 0:
        print("  chains: not stitched yet")
        return
    print(f"  chains: {len(heads)} scan inputs lead into a chain")
    failures.check(len(heads) == CHAINS, f"{len(heads)} chains, not {CHAINS}")

    # trace each chain from its scan input to its scan output
    try:
        chains = scan_chains.trace(design)
    except scan_chains.ChainError as error:
        failures.check(False, str(error))
        return None
    lengths = [chain["length"] for chain in chains]
    print(f"  chain lengths {min(lengths)} to {max(lengths)} flops, {sum(lengths)} in all")
    failures.check(max(lengths) - min(lengths) <= CHAIN_SPREAD,
                   f"chain lengths differ by {max(lengths) - min(lengths)} flops, more than {CHAIN_SPREAD}")
    failures.check(sum(lengths) == scan, f"the chains hold {sum(lengths)} flops of {scan}")

    # a lockup latch at every change of clock or edge, and no synchronizer first stage before a latch or an output
    lockups = 0
    for chain in chains:
        for before, after, latch in scan_chains.clock_changes(chain):
            failures.check(latch is not None, f"chain {chain['index']} changes from {' '.join(before)} to "
                           f"{' '.join(after)} with no lockup latch")
            lockups += latch is not None
        stages = chain["stages"]
        for stage, following in zip(stages, stages[1:] + [None]):
            if stage["kind"] == "flop" and "sync_meta" in stage["name"] and (following is None or following["kind"] == "latch"):
                where = "ends the chain" if following is None else f"feeds {following['name']}"
                failures.check(False, f"chain {chain['index']}: synchronizer first stage {stage['name']} {where}")
    print(f"  lockup latches {lockups}")
    return chains


def stitching_wire(design, chains):
    """Manhattan length of every chain link, from each stage to the next."""
    def place(name):
        if name in design["pins"]:
            return design["pins"][name]["xy"]
        return design["components"][name][1:3]

    total = 0.0
    for chain in chains:
        names = [f"scan_in[{chain['index']}]"] + [stage["name"] for stage in chain["stages"]] \
            + [f"scan_out[{chain['index']}]"]
        for first, second in zip(names, names[1:]):
            (x1, y1), (x2, y2) = place(first), place(second)
            total += abs(x1 - x2) + abs(y1 - y2)
    return total


def routed_wire(path):
    """Length of the routed signal wires of a DEF, in um."""
    dbu = 1000
    total = 0
    point = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
    for statement in def_statements(path, "NETS"):
        for wire in re.split(r"\+\s*ROUTED|\bNEW\b", statement)[1:]:
            wire = re.sub(r"RECT\s*\([^)]*\)|VIRTUAL\s*\([^)]*\)|\+.*$", "", wire)
            last = None
            for x, y in point.findall(wire):
                x = last[0] if x == "*" else int(x)
                y = last[1] if y == "*" else int(y)
                if last is not None:
                    total += abs(x - last[0]) + abs(y - last[1])
                last = (x, y)
    with open(path) as text:
        for line in text:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                dbu = int(match.group(1))
                break
    return total / dbu


def check_stitching_wire(design, chains, path, failures):
    print("stitching wire")
    stitch = stitching_wire(design, chains)
    routed = routed_wire(path)
    if not failures.check(routed > 0, "the layout has no routed signal wire"):
        return
    share = 100 * stitch / routed
    print(f"  chain links {stitch:.0f} um, routed signal wire {routed:.0f} um, {share:.2f} %")
    failures.check(share < STITCH_SHARE, f"stitching wire is {share:.2f} % of the routed wire, not under {STITCH_SHARE} %")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed layout")
    parser.add_argument("--config", required=True, help="flow settings (Tcl)")
    parser.add_argument("--netlist", help="synthesized netlist, for the starting utilization")
    parser.add_argument("--legal", action="store_true", help="the placement is legal: hold cells to the keep-outs")
    parser.add_argument("--lef", nargs="*", help="LEF files (default: the platform's)")
    parser.add_argument("--routed", action="store_true", help="the layout is routed: hold the stitching wire to its share")
    args = parser.parse_args()

    lefs = args.lef or glob.glob(os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef/*.lef"))
    sizes = read_lef_sizes(lefs)
    config = read_config(args.config)
    design = read_def(args.def_file)
    print(f"checking {args.def_file} against the floorplan and scan targets")

    failures = Failures()
    check_settings(config, failures)
    core = check_outline(design, sizes, args.netlist, failures)
    macros = check_macros(design, sizes, core, config, failures)
    check_keepouts(design, sizes, macros, config, args.legal, failures)
    check_pins(design, failures)
    chains = check_scan(design, config, failures)
    if args.routed:
        if failures.check(chains is not None, "no chains to measure the stitching wire on"):
            check_stitching_wire(design, chains, args.def_file, failures)

    if failures.items:
        print(f"FAIL: {len(failures.items)} floorplan checks failed")
        sys.exit(1)
    print("pass: floorplan and scan targets met")


if __name__ == "__main__":
    main()
