#!/usr/bin/env python3
"""Supplies and asynchronous inputs of a timing model"""

import argparse
import re
import sys

NAME = re.compile(r"[A-Za-z_][\w.]*")


class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.items = []

    def name(self):
        return self.args.strip().strip('"')

    def groups(self, kind):
        return [item for item in self.items if isinstance(item, Group) and item.kind == kind]

    def attribute(self, kind):
        for item in self.items:
            if isinstance(item, Attribute) and item.kind == kind:
                return item.value
        return None

    def remove_attributes(self, kind):
        self.items = [item for item in self.items if not (isinstance(item, Attribute) and item.kind == kind)]


class Attribute:
    def __init__(self, kind, value, complex_form):
        self.kind = kind
        self.value = value
        self.complex_form = complex_form


class Comment:
    def __init__(self, text):
        self.text = text


class LibertyError(Exception):
    pass


def parse(text, path):
    """The library group of a Liberty file. Anything that is not a group, an attribute or a comment fails."""
    position = 0
    line_starts = [0] + [match.end() for match in re.finditer(r"\n", text)]

    def line_of(at):
        low, high = 0, len(line_starts) - 1
        while low < high:
            middle = (low + high + 1) // 2
            if line_starts[middle] <= at:
                low = middle
            else:
                high = middle - 1
        return low + 1

    def fail(message, at):
        raise LibertyError(f"{path}:{line_of(at)}: {message}: {text[at:at + 60].splitlines()[0] if text[at:at + 60] else 'end of file'}")

    def skip(at):
        while at < len(text):
            if text[at] in " \t\r\n":
                at += 1
            elif text.startswith("\\\n", at):
                at += 2
            else:
                break
        return at

    def comment(at, parent):
        end = text.find("*/", at + 2)
        if end < 0:
            fail("comment without an end", at)
        parent.items.append(Comment(text[at:end + 2]))
        return end + 2

    def until(at, stop):
        """Text up to the character stop outside quotes and brackets, and the position after it."""
        depth = 0
        start = at
        while at < len(text):
            char = text[at]
            if char == '"':
                end = text.find('"', at + 1)
                if end < 0:
                    fail("string without an end", at)
                at = end + 1
                continue
            if char == "(":
                depth += 1
            elif char == ")":
                if depth == 0 and stop == ")":
                    return text[start:at], at + 1
                depth -= 1
            elif char == stop and depth == 0:
                return text[start:at], at + 1
            elif char in "{}" or (char == "\n" and stop == ";" and not text[start:at].rstrip().endswith("\\")):
                fail(f"no '{stop}' before the line ends", start)
            at += 1
        fail(f"no '{stop}'", start)

    def statement(at, parent):
        match = NAME.match(text, at)
        if not match:
            fail("not a Liberty statement", at)
        kind = match.group(0)
        at = skip(match.end())
        if at < len(text) and text[at] == ":":
            value, at = until(at + 1, ";")
            parent.items.append(Attribute(kind, value.strip(), False))
            return at
        if at < len(text) and text[at] == "(":
            args, at = until(at + 1, ")")
            at = skip(at)
            if at < len(text) and text[at] == "{":
                group = Group(kind, args, line_of(at))
                at = body(at + 1, group)
                parent.items.append(group)
                return at
            if at < len(text) and text[at] == ";":
                parent.items.append(Attribute(kind, args, True))
                return at + 1
        fail(f"'{kind}' is neither an attribute nor a group", at)

    def body(at, group):
        while True:
            at = skip(at)
            if at >= len(text):
                fail(f"group {group.kind} ({group.args}) has no end", at)
            if text[at] == "}":
                return at + 1
            if text.startswith("/*", at):
                at = comment(at, group)
            else:
                at = statement(at, group)

    top = Group("file", "", 1)
    position = skip(position)
    while position < len(text):
        if text.startswith("/*", position):
            position = comment(position, top)
        else:
            position = statement(position, top)
        position = skip(position)
    libraries = top.groups("library")
    statements = [item for item in top.items if not isinstance(item, Comment)]
    if len(libraries) != 1 or len(statements) != 1:
        raise LibertyError(f"{path}: holds {len(libraries)} library groups and {len(statements)} statements, not one library")
    return libraries[0]


def write(group, out, depth=0):
    indent = "  " * depth
    out.write(f"{indent}{group.kind} ({group.args}) {{\n")
    for item in group.items:
        if isinstance(item, Group):
            write(item, out, depth + 1)
        elif isinstance(item, Comment):
            out.write(f"{indent}  {item.text}\n")
        elif item.complex_form:
            out.write(f"{indent}  {item.kind} ({item.value});\n")
        else:
            out.write(f"{indent}  {item.kind} : {item.value};\n")
    out.write(f"{indent}}}\n")


def signal_pins(cell):
    """(pin group, its bus group or None) for every signal pin of the cell."""
    pins = [(pin, None) for pin in cell.groups("pin")]
    for bus in cell.groups("bus"):
        pins += [(pin, bus) for pin in bus.groups("pin")]
    return pins


def insert_after(group, kinds, items):
    """Put items after the last attribute of group whose kind is one of kinds, or first."""
    at = 0
    for index, item in enumerate(group.items):
        if isinstance(item, Attribute) and item.kind in kinds:
            at = index + 1
    group.items[at:at] = items


def nominal_voltage(path):
    with open(path) as text:
        for line in text:
            match = re.match(r"\s*nom_voltage\s*:\s*([0-9.eE+-]+)\s*;", line)
            if match:
                return float(match.group(1))
            if re.match(r"\s*cell\s*\(", line):
                break
    sys.exit(f"error: {path} gives no nom_voltage ahead of its cells")


def finish(args):
    with open(args.model) as text:
        source = text.read()
    try:
        library = parse(source, args.model)
    except LibertyError as error:
        sys.exit(f"error: {error}")
    cells = library.groups("cell")
    if len(cells) != 1 or cells[0].name() != args.cell:
        sys.exit(f"error: {args.model} holds the cells {[cell.name() for cell in cells]}, not {args.cell} alone")
    cell = cells[0]
    pins = signal_pins(cell)
    by_name = {pin.name(): pin for pin, _ in pins}
    print(f"read {args.model}: cell {args.cell} with {len(pins)} signal pins")

    # supplies at the corner's voltage
    voltage = nominal_voltage(args.cell_library)
    written = library.attribute("nom_voltage")
    if written is None or abs(float(written) - voltage) > 1e-6:
        sys.exit(f"error: {args.model} has nom_voltage {written}, and the kit's {args.cell_library} {voltage}: "
                 "the model was written at another corner")
    library.remove_attributes("voltage_map")
    insert_after(library, {"nom_voltage"}, [Attribute("voltage_map", f"VDD, {voltage:g}", True),
                                            Attribute("voltage_map", "VSS, 0", True)])
    cell.items = [item for item in cell.items if not (isinstance(item, Group) and item.kind == "pg_pin")]
    supplies = []
    for name, kind in (("VDD", "primary_power"), ("VSS", "primary_ground")):
        pg_pin = Group("pg_pin", name, 0)
        pg_pin.items = [Attribute("voltage_name", name, False), Attribute("pg_type", kind, False)]
        supplies.append(pg_pin)
    insert_after(cell, {"area", "dont_use", "interface_timing", "is_macro_cell", "dont_touch"}, supplies)
    buses = {id(bus): bus for _, bus in pins if bus is not None}
    for group in [pin for pin, _ in pins] + list(buses.values()):
        if group.attribute("direction") is None:
            sys.exit(f"error: {args.model}:{group.line}: {group.kind} {group.name()} has no direction")
        group.remove_attributes("related_power_pin")
        group.remove_attributes("related_ground_pin")
        insert_after(group, {"direction"}, [Attribute("related_power_pin", "VDD", False),
                                            Attribute("related_ground_pin", "VSS", False)])
    print(f"supplies VDD at {voltage:g} V and VSS on {len(pins)} signal pins")

    # The writer leaves out exceptions with -to, so it gives each asynchronous input setup and hold
    # against the clock of its synchronizer, where the constraints only bound the delay. Take those
    # checks out. Checks against the clock named with the pin are the release of an asynchronous
    # reset at its flops, which the writer gives as setup and hold: keep them as recovery and removal.
    for entry in args.asynchronous:
        name, _, clock = entry.partition(":")
        pin = by_name.get(name)
        if pin is None or pin.attribute("direction") != "input":
            sys.exit(f"error: {args.model} has no input pin {name}")
        kept = []
        removed = []
        for item in pin.items:
            if not (isinstance(item, Group) and item.kind == "timing"):
                kept.append(item)
                continue
            related = (item.attribute("related_pin") or "").strip('"')
            kind = item.attribute("timing_type")
            if clock and related == clock and kind in ("setup_rising", "hold_rising", "recovery_rising", "removal_rising"):
                item.remove_attributes("timing_type")
                release = "recovery_rising" if kind in ("setup_rising", "recovery_rising") else "removal_rising"
                insert_after(item, {"related_pin"}, [Attribute("timing_type", release, False)])
                kept.append(item)
            else:
                removed.append(f"{kind} against {related}")
        pin.items = kept
        if not removed:
            sys.exit(f"error: {args.model} gives {name} no checks to take out")
        release = [item for item in kept if isinstance(item, Group) and item.kind == "timing"]
        if clock and {group.attribute("timing_type") for group in release} != {"recovery_rising", "removal_rising"}:
            sys.exit(f"error: {args.model} gives {name} no recovery and removal against {clock}")
        print(f"{name}: took out {len(removed)} timing groups ({', '.join(sorted(set(removed)))})"
              + (f", kept recovery and removal against {clock}" if clock else ""))

    with open(args.out, "w") as out:
        out.write(f"/* {args.model} with supplies and asynchronous inputs set by scripts/views_liberty.py */\n")
        write(library, out)
    print(f"wrote {args.out}")



def read_model(path, cell_name):
    with open(path) as text:
        source = text.read()
    library = parse(source, path)
    cells = library.groups("cell")
    if len(cells) != 1 or cells[0].name() != cell_name:
        raise LibertyError(f"{path} holds the cells {[cell.name() for cell in cells]}, not {cell_name} alone")
    return library, cells[0]


def lef_pins(path, macro):
    """({signal pins}, {supply pins}) of a macro in a LEF abstract."""
    signals, supplies = set(), set()
    inside = False
    pin = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if words[:2] == ["MACRO", macro]:
                inside = True
            elif inside and words[:2] == ["END", macro]:
                break
            elif inside and words[:1] == ["PIN"]:
                pin = words[1]
                signals.add(pin)
            elif inside and pin and words[:1] == ["USE"] and words[1].rstrip(";") in ("POWER", "GROUND"):
                signals.discard(pin)
                supplies.add(pin)
            elif inside and pin and words[:2] == ["END", pin]:
                pin = None
    if not signals:
        raise LibertyError(f"{path} has no macro {macro} with pins")
    return signals, supplies


def netlist_ports(path, module):
    """({port bits}, {bits that no instance or assignment reads}) of a module in a netlist."""
    with open(path) as text:
        source = text.read()
    match = re.search(rf"^\s*module\s+{module}\b.*?^\s*endmodule", source, flags=re.S | re.M)
    if not match:
        raise LibertyError(f"{path} has no module {module}")
    text = match.group(0)
    ports = set()
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", text, flags=re.M):
        if msb:
            low, high = sorted((int(msb), int(lsb)))
            ports.update(f"{name}[{bit}]" for bit in range(low, high + 1))
        else:
            ports.add(name)
    used = set()
    for expression in re.findall(r"\.\w+\s*\(([^()]*)\)", text) + re.findall(r"^\s*assign\s+(.*);", text, flags=re.M):
        used.update(re.findall(r"\\?[A-Za-z_][\w$.]*(?:\s*\[\d+\])?", expression))
    used = {re.sub(r"\s+", "", name) for name in used}
    return ports, {port for port in ports if port not in used}


def sdc_budgets(path):
    """{port: (direction, clock)} of the port delays of a mode's constraints."""
    budgets = {}
    with open(path) as text:
        for number, line in enumerate(text, 1):
            if not re.match(r"set_(input|output)_delay ", line):
                continue
            match = re.match(r"set_(input|output)_delay \S+ -clock \[get_clocks \{(\w+)\}\].*\[get_ports \{([^}]+)\}\]$", line.strip())
            if not match:
                raise LibertyError(f"{path}:{number}: unread port delay: {line.strip()}")
            budgets[match.group(3)] = (match.group(1), match.group(2))
    if not budgets:
        raise LibertyError(f"{path} has no port delays")
    return budgets


def check(args):
    failures = []
    lef_signals, lef_supplies = lef_pins(args.lef, args.cell)
    ports, unread = netlist_ports(args.netlist, args.cell)
    pg_ports, _ = netlist_ports(args.pg_netlist, args.cell)
    pg_supplies = pg_ports - ports
    print(f"abstract: {len(lef_signals)} signal pins, supplies {sorted(lef_supplies)}; netlist: {len(ports)} ports, "
          f"{len(unread)} of them read by nothing ({', '.join(sorted(unread)) or 'none'}); supply netlist: {sorted(pg_supplies)}")
    if lef_signals != ports:
        failures.append(f"the abstract and {args.netlist} differ in {sorted(lef_signals ^ ports)[:5]}")
    if lef_supplies != pg_supplies or not lef_supplies:
        failures.append(f"supplies: abstract {sorted(lef_supplies)}, {args.pg_netlist} {sorted(pg_supplies)}")

    for path in args.models:
        match = re.match(rf"{args.cell}_({'|'.join(args.modes)})_(\w+)\.lib$", path.rsplit("/", 1)[-1])
        if not match:
            failures.append(f"{path}: no mode and corner in the name")
            continue
        mode = match.group(1)
        try:
            library, cell = read_model(path, args.cell)
            budgets = sdc_budgets(f"{args.constraints}/{args.cell}_{mode}.sdc")
        except (LibertyError, OSError) as error:
            failures.append(str(error))
            continue
        problems = []

        # supplies
        voltages = {}
        for item in library.items:
            if isinstance(item, Attribute) and item.kind == "voltage_map":
                name, value = [word.strip() for word in item.value.split(",")]
                voltages[name] = float(value)
        pg_pins = {group.name(): group for group in cell.groups("pg_pin")}
        if set(pg_pins) != lef_supplies:
            problems.append(f"pg_pins {sorted(pg_pins)}, abstract {sorted(lef_supplies)}")
        for name, kind in (("VDD", "primary_power"), ("VSS", "primary_ground")):
            group = pg_pins.get(name)
            if group is None or group.attribute("pg_type") != kind or group.attribute("voltage_name") not in voltages:
                problems.append(f"no pg_pin {name} of type {kind} with a voltage_map")
        if voltages.get("VDD") != float(library.attribute("nom_voltage") or "nan"):
            problems.append(f"VDD at {voltages.get('VDD')} V, nom_voltage {library.attribute('nom_voltage')}")

        # signal pins
        pins = {pin.name(): (pin, bus) for pin, bus in signal_pins(cell)}
        if set(pins) != ports:
            problems.append(f"signal pins differ from the netlist in {sorted(set(pins) ^ ports)[:5]}")
        for name, (pin, bus) in sorted(pins.items()):
            power = pin.attribute("related_power_pin") or (bus.attribute("related_power_pin") if bus else None)
            ground = pin.attribute("related_ground_pin") or (bus.attribute("related_ground_pin") if bus else None)
            if power != "VDD" or ground != "VSS":
                problems.append(f"{name} has related_power_pin {power} and related_ground_pin {ground}")

        # a check or an arc for every budget
        checked = 0
        for port, (direction, clock) in sorted(budgets.items()):
            if port not in pins:
                continue
            groups = [(group.attribute("related_pin").strip('"'), group.attribute("timing_type"), group.attribute("sdf_cond") is not None)
                      for group in pins[port][0].groups("timing") if group.attribute("related_pin")]
            if port in ("rst_n", "trst_n"):
                wrong = [group for group in groups if group[1] not in ("recovery_rising", "removal_rising") or group[0] != "tck"]
                if wrong or (port == "rst_n" and groups):
                    problems.append(f"{port} is asynchronous, yet has {sorted(set(wrong or groups))}")
                continue
            if port in unread:
                continue
            if direction == "input":
                for role in ("setup", "hold"):
                    if not any(related == clock and kind.startswith(role) for related, kind, _ in groups):
                        problems.append(f"{port} has an input budget against {clock} and no {role} check")
            else:
                for early, side in ((False, "max"), (True, "min")):
                    if not any(related == clock and kind.endswith("_edge") and cond == early for related, kind, cond in groups):
                        problems.append(f"{port} has an output budget against {clock} and no {side} clock-to-output arc")
            checked += 1
        print(f"{path}: {len(pins)} signal pins, pg_pins {sorted(pg_pins)}, {checked} budgets with their checks or arcs"
              + (f", {len(problems)} faults" if problems else ""))
        failures += [f"{path}: {problem}" for problem in problems]

    for failure in failures[:40]:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(f"error: {len(failures)} faults in the models")
    print(f"pass: {len(args.models)} models agree with the abstract, the netlists and the budgets")


def main():
    parser = argparse.ArgumentParser(description="Give timing models their supplies, and read them back.")
    commands = parser.add_subparsers(dest="command", required=True)
    finishing = commands.add_parser("finish", help="add the supplies and take the checks off asynchronous inputs")
    finishing.add_argument("--model", required=True, help="model as the writer gave it")
    finishing.add_argument("--cell-library", required=True, help="a cell library of the kit at the model's corner")
    finishing.add_argument("--cell", default="lsa", help="cell of the model")
    finishing.add_argument("--asynchronous", nargs="+", default=[], metavar="PIN[:CLOCK]",
                           help="input whose checks are taken out, but for those against CLOCK, kept as recovery and removal")
    finishing.add_argument("--out", required=True, help="model to write")
    checking = commands.add_parser("check", help="compare models with the abstract, the netlists and the budgets")
    checking.add_argument("--models", nargs="+", required=True, help="models named CELL_MODE_CORNER.lib")
    checking.add_argument("--modes", nargs="+", required=True, help="modes of the models")
    checking.add_argument("--cell", default="lsa", help="cell of the models")
    checking.add_argument("--lef", required=True, help="abstract")
    checking.add_argument("--netlist", required=True, help="netlist without supplies")
    checking.add_argument("--pg-netlist", required=True, help="netlist with supplies")
    checking.add_argument("--constraints", required=True, help="folder of each mode's CELL_MODE.sdc")
    args = parser.parse_args()
    try:
        finish(args) if args.command == "finish" else check(args)
    except LibertyError as error:
        sys.exit(f"error: {error}")


if __name__ == "__main__":
    main()
