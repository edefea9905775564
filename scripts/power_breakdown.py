#!/usr/bin/env python3
"""Power of a signed-off fbs by group, unit, SRAM port and register group, from the sign-off's power outputs."""
import argparse
import collections
import glob
import json
import os
import re
import sys

UNITS = ["u_fi", "u_fb", "u_sd", "u_pt", "u_ms", "u_rp", "u_cfg"]
ENABLES = {"clk": "ce_in", "rclk": "ren_in", "wclk": "wen_in"}
CELL_OUTPUTS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}
TOLERANCE_MW = 0.01


class Failure(Exception):
    pass


def open_input(path):
    if not os.path.isfile(path):
        raise Failure(f"missing file {path}")
    return open(path)


# Liberty

LIBERTY_TOKEN = re.compile(r'\s*(?:(\n)|("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+))')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def liberty_tokens(path):
    with open_input(path) as source:
        text = source.read()
    text = re.sub(r"/\*.*?\*/", lambda comment: "\n" * comment.group(0).count("\n"), text, flags=re.S)
    text = re.sub(r"\\\r?\n", " ", text)
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip() == "":
                break
            raise Failure(f"{path}:{line}: unparsed Liberty text")
        position = match.end()
        if match.group(1):
            line += 1
            tokens.append(("newline", "\n", line))
        elif match.group(2):
            tokens.append(("string", match.group(2)[1:-1], line))
        elif match.group(3):
            tokens.append((match.group(3), match.group(3), line))
        elif match.group(4):
            tokens.append(("word", match.group(4), line))
    return tokens


def read_liberty(path):
    tokens = liberty_tokens(path)
    index = 0

    def skip_newlines():
        nonlocal index
        while index < len(tokens) and tokens[index][0] == "newline":
            index += 1

    def fail(message):
        line = tokens[min(index, len(tokens) - 1)][2] if tokens else 0
        raise Failure(f"{path}:{line}: {message}")

    def statement_list(group, closing):
        nonlocal index
        while True:
            skip_newlines()
            if index >= len(tokens):
                if closing:
                    fail("unclosed group")
                return
            kind, value, _ = tokens[index]
            if kind == "}":
                if not closing:
                    fail("unbalanced brace")
                index += 1
                return
            if kind not in ("word", "string"):
                fail(f"unparsed Liberty statement at '{value}'")
            name = value
            index += 1
            skip_newlines()
            kind = tokens[index][0] if index < len(tokens) else None
            if kind == ":":
                index += 1
                words = []
                while index < len(tokens) and tokens[index][0] not in (";", "newline", "}"):
                    words.append(tokens[index][1])
                    index += 1
                if index < len(tokens) and tokens[index][0] == ";":
                    index += 1
                group.attributes[name] = " ".join(words)
            elif kind == "(":
                index += 1
                args = []
                while index < len(tokens) and tokens[index][0] != ")":
                    if tokens[index][0] in ("word", "string"):
                        args.append(tokens[index][1])
                    index += 1
                if index >= len(tokens):
                    fail("unclosed parenthesis")
                index += 1
                skip_newlines()
                if index < len(tokens) and tokens[index][0] == "{":
                    index += 1
                    child = Group(name, args)
                    group.groups.append(child)
                    statement_list(child, True)
                else:
                    if index < len(tokens) and tokens[index][0] == ";":
                        index += 1
                    group.attributes.setdefault(name, args)
            else:
                fail(f"unparsed Liberty statement after '{name}'")

    top = Group("file", [])
    statement_list(top, False)
    libraries = top.find("library")
    if len(libraries) != 1:
        raise Failure(f"{path}: expected one library group, found {len(libraries)}")
    return libraries[0]


def energy_unit(library, path):
    load = library.attributes.get("capacitive_load_unit")
    volts = re.fullmatch(r'"?1(m?)V"?', str(library.attributes.get("voltage_unit", "")).replace(" ", ""))
    if not isinstance(load, list) or len(load) != 2 or not volts:
        raise Failure(f"{path}: no capacitive_load_unit or voltage_unit")
    scale = {"pf": 1e-12, "ff": 1e-15}.get(load[1].lower())
    if scale is None:
        raise Failure(f"{path}: unknown capacitance unit {load[1]}")
    volt = 1e-3 if volts.group(1) else 1.0
    return float(load[0]) * scale * volt * volt


def table_energy(group, path, where):
    numbers = []
    for entry in group.attributes.get("values", []):
        numbers += [float(item) for item in entry.replace(",", " ").split()]
    if not numbers:
        raise Failure(f"{path}: no values in {where}")
    if max(numbers) - min(numbers) > 1e-9 * max(1.0, abs(max(numbers))):
        raise Failure(f"{path}: energy of {where} depends on slew, which this breakdown does not model")
    return numbers[0]


def pin_energy(pin, path, where):
    """Energy per edge of a pin, in library units, with every state group required to agree."""
    energies = []
    for power in pin.find("internal_power"):
        edges = [table_energy(table, path, where) for kind in ("rise_power", "fall_power") for table in power.find(kind)]
        if edges:
            energies.append(sum(edges) / len(edges))
    if not energies:
        return None
    if max(energies) - min(energies) > 1e-9 * max(1.0, max(energies)):
        raise Failure(f"{path}: energy of {where} depends on state, which this breakdown does not model")
    return energies[0]


def read_macros(paths):
    macros = {}
    for path in paths:
        library = read_liberty(path)
        unit = energy_unit(library, path)
        for cell in library.find("cell"):
            name = cell.args[0]
            pins = {}
            for pin in cell.find("pin") + cell.find("bus"):
                pin_name = pin.args[0]
                energy = pin_energy(pin, path, f"{name}/{pin_name}")
                pins[pin_name] = {
                    "direction": pin.attributes.get("direction", ""),
                    "clock": pin.attributes.get("clock", "") == "true",
                    "energy_j": None if energy is None else energy * unit,
                    "bus": pin.kind == "bus",
                }
            if not any(pin["clock"] for pin in pins.values()):
                raise Failure(f"{path}: macro {name} has no clock pin")
            macros[name] = {"file": os.path.basename(path), "pins": pins}
    if not macros:
        raise Failure("no macro Liberty file")
    return macros


# Netlist

VERILOG_TOKEN = re.compile(r"\s*(?:(//[^\n]*)|(\\\S+)|(\d+'[bBdDhH][0-9a-fA-FxXzZ_]+)|([A-Za-z_][\w$]*)|(\d+)|([()\[\]{},.;:=]))")


def verilog_tokens(path):
    with open_input(path) as source:
        text = source.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    tokens = []
    position = 0
    while True:
        match = VERILOG_TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip():
                line = text.count("\n", 0, position) + 1
                raise Failure(f"{path}:{line}: unparsed netlist text")
            return tokens
        position = match.end()
        if match.group(1):
            continue
        if match.group(2):
            tokens.append(("name", match.group(2)[1:]))
        elif match.group(3):
            tokens.append(("constant", match.group(3)))
        elif match.group(4):
            tokens.append(("name", match.group(4)))
        elif match.group(5):
            tokens.append(("number", match.group(5)))
        else:
            tokens.append((match.group(6), match.group(6)))


class Netlist:
    def __init__(self):
        self.ports = {}
        self.cells = {}
        self.connections = {}
        self.aliases = {}


def read_netlist(path):
    tokens = verilog_tokens(path)
    netlist = Netlist()
    index = 0

    def fail(message):
        raise Failure(f"{path}: {message} near token {index}")

    def take(kind=None):
        nonlocal index
        if index >= len(tokens):
            fail("unexpected end")
        token = tokens[index]
        if kind and token[0] != kind:
            fail(f"expected '{kind}', found '{token[1]}'")
        index += 1
        return token[1]

    def peek():
        return tokens[index][0] if index < len(tokens) else None

    def expression():
        if peek() == "{":
            take("{")
            nets = []
            while True:
                nets += expression()
                if peek() == ",":
                    take(",")
                    continue
                take("}")
                return nets
        if peek() == "constant":
            take()
            return [None]
        name = take("name")
        if peek() == "[":
            take("[")
            bit = take("number")
            take("]")
            return [f"{name}[{bit}]"]
        return [name]

    while peek() == "name" and tokens[index][1] != "module":
        index += 1
    take("name")
    take("name")
    while peek() != ";":
        take()
    take(";")
    while True:
        word = take("name")
        if word == "endmodule":
            break
        if word in ("input", "output", "inout", "wire"):
            width = None
            if peek() == "[":
                take("[")
                high = int(take("number"))
                take(":")
                low = int(take("number"))
                take("]")
                width = (high, low)
            while True:
                name = take("name")
                if word != "wire":
                    bits = [name] if width is None else [f"{name}[{bit}]" for bit in range(min(width), max(width) + 1)]
                    for bit in bits:
                        netlist.ports[bit] = word
                if peek() == ",":
                    take(",")
                    continue
                take(";")
                break
        elif word == "assign":
            left = expression()
            take("=")
            right = expression()
            take(";")
            if len(left) != len(right):
                fail("assign of unequal widths")
            for target, source in zip(left, right):
                netlist.aliases[target] = source
        else:
            instance = take("name")
            take("(")
            pins = {}
            while peek() != ")":
                take(".")
                pin = take("name")
                take("(")
                nets = [] if peek() == ")" else expression()
                take(")")
                pins[pin] = nets
                if peek() == ",":
                    take(",")
            take(")")
            take(";")
            netlist.cells[instance] = word
            netlist.connections[instance] = pins
    return netlist


# Sign-off tables

ACTIVITY_LINE = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}')


def read_activity(path):
    activity = {}
    with open_input(path) as lines:
        for number, line in enumerate(lines, 1):
            if not line.strip():
                continue
            # The file ends in the loop that applies the table, which is no data.
            if line.startswith("foreach "):
                break
            match = ACTIVITY_LINE.fullmatch(line.rstrip("\n"))
            if not match:
                raise Failure(f"{path}:{number}: unparsed activity line")
            try:
                toggles, duty = float(match.group(2)), float(match.group(3))
            except ValueError:
                raise Failure(f"{path}:{number}: unparsed activity line")
            activity[re.sub(r"\\(.)", r"\1", match.group(1))] = (toggles, duty)
    if not activity:
        raise Failure(f"{path}: no activity")
    return activity


def read_instances(path):
    instances = {}
    with open_input(path) as lines:
        header = lines.readline().rstrip("\n")
        if header != "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w":
            raise Failure(f"{path}:1: unparsed header")
        for number, line in enumerate(lines, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6 or not line.endswith("\n"):
                    raise ValueError
                internal, switching, leakage, total = (float(field) for field in fields[2:])
            except ValueError:
                raise Failure(f"{path}:{number}: unparsed instance line")
            if abs(internal + switching + leakage - total) > 1e-12 + 1e-6 * abs(total):
                raise Failure(f"{path}:{number}: total_w is not the sum of its parts")
            instances[fields[0]] = {"cell": fields[1], "internal": internal, "switching": switching, "leakage": leakage}
    if not instances:
        raise Failure(f"{path}: no instances")
    return instances


def read_report(path):
    with open_input(path) as source:
        try:
            figures = json.load(source)["figures"]
        except (ValueError, KeyError):
            raise Failure(f"{path}: no figures")
    needed = ["power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw"]
    missing = [name for name in needed if name not in figures]
    if missing:
        raise Failure(f"{path}: no figure {missing[0]}")
    periods = {name[len("period_"):-len("_ns")]: value for name, value in figures.items()
               if name.startswith("period_") and name.endswith("_ns") and name != "period_ns"}
    if not periods:
        raise Failure(f"{path}: no clock period")
    return figures, periods


# Structure

class Design:
    def __init__(self, netlist, macros):
        self.netlist = netlist
        self.macros = macros
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        for instance, pins in netlist.connections.items():
            cell = netlist.cells[instance]
            # A spare gate's output is open, so the netlist leaves its pin out.
            if not any(self.is_output(cell, pin) for pin in pins) and not instance.startswith("spare_"):
                raise Failure(f"instance {instance} of {cell} has no known output pin")
            for pin, nets in pins.items():
                output = self.is_output(cell, pin)
                for net in nets:
                    if net is None:
                        continue
                    if output:
                        self.drivers[net] = (instance, pin)
                    else:
                        self.loads[net].append((instance, pin))
        for target, source in netlist.aliases.items():
            if source is not None:
                self.loads[source].append((None, target))
        for port, direction in netlist.ports.items():
            if direction == "output":
                self.loads[port].append((None, port))

    def is_output(self, cell, pin):
        if cell in self.macros:
            if pin not in self.macros[cell]["pins"]:
                raise Failure(f"pin {pin} of macro {cell} is not in its Liberty")
            return self.macros[cell]["pins"][pin]["direction"] == "output"
        return pin in CELL_OUTPUTS

    def outputs(self, instance):
        cell = self.netlist.cells[instance]
        return [net for pin, nets in self.netlist.connections[instance].items()
                if self.is_output(cell, pin) for net in nets if net is not None]


def trace_clocks(design, periods):
    """Cells on clock nets, and the clock and gating of each flop and macro clock pin."""
    tree = set()
    sinks = {}
    for clock in periods:
        if clock not in design.netlist.ports:
            raise Failure(f"clock {clock} of the report is no port of the netlist")
        stack = [(clock, False)]
        seen = set()
        while stack:
            net, gated = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in design.loads.get(net, []):
                if instance is None:
                    continue
                cell = design.netlist.cells[instance]
                pins = design.netlist.connections[instance]
                if cell in design.macros or (pin == "CLK" and "GCLK" not in pins):
                    sinks[(instance, pin)] = (clock, gated)
                    continue
                tree.add(instance)
                for output in design.outputs(instance):
                    stack.append((output, gated or "GCLK" in pins))
    return tree, sinks


def unit_of_name(name):
    for unit in UNITS:
        if name.startswith(unit + "."):
            return unit
    return None


def attribute_units(design, instances, tree, macro_instances):
    """Unit of each standard cell: its name's unit, else the majority unit of the cells its outputs drive."""
    units = {}
    for name in instances:
        if name in tree:
            units[name] = "clock tree"
        elif name in macro_instances:
            units[name] = "SRAMs"
        elif unit_of_name(name):
            units[name] = unit_of_name(name)
        elif "." in name or name not in design.netlist.cells:
            units[name] = "top glue"

    def load_units(name):
        votes = collections.Counter()
        for net in design.outputs(name):
            for load, _ in design.loads.get(net, []):
                if load is None:
                    votes["top glue"] += 1
                elif load in macro_instances or load in tree:
                    if unit_of_name(load):
                        votes[unit_of_name(load)] += 1
                elif load in units:
                    votes[units[load]] += 1
        return votes

    order = UNITS + ["top glue"]
    for start in design.netlist.cells:
        if start in units:
            continue
        stack = [(start, False)]
        open_cells = set()
        while stack:
            name, expanded = stack.pop()
            if name in units:
                continue
            if not expanded:
                if name in open_cells:
                    continue
                open_cells.add(name)
                stack.append((name, True))
                for net in design.outputs(name):
                    for load, _ in design.loads.get(net, []):
                        if load is not None and load not in units and load not in open_cells:
                            stack.append((load, False))
                continue
            votes = load_units(name)
            units[name] = max(order, key=lambda unit: (votes[unit], -order.index(unit))) if votes else "top glue"
    return units


# Report

def table(title, header, rows, aligns=None):
    aligns = aligns or ["<"] + [">"] * (len(header) - 1)
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    print(title)
    print("  ".join(f"{str(cell):{align}{width}}" for cell, align, width in zip(header, aligns, widths)))
    print("  ".join("-" * width for width in widths))
    for row in rows:
        print("  ".join(f"{str(cell):{align}{width}}" for cell, align, width in zip(row, aligns, widths)))
    print()


def mw(watts):
    return f"{watts * 1e3:.3f}"


def main():
    parser = argparse.ArgumentParser(description="Power breakdown of a sign-off output folder.")
    parser.add_argument("folder")
    parser.add_argument("--macro-mw", type=float, required=True, help="fixed power of each SRAM macro, mW")
    parser.add_argument("--macro-mw-of", action="append", default=[], metavar="CELL=MW",
                        help="fixed power of one SRAM master's macros where it differs, mW")
    parser.add_argument("--report")
    parser.add_argument("--instances")
    parser.add_argument("--activity")
    parser.add_argument("--netlist")
    parser.add_argument("--liberty", action="append")
    arguments = parser.parse_args()
    folder = arguments.folder
    report_path = arguments.report or os.path.join(folder, "report.json")
    instances_path = arguments.instances or os.path.join(folder, "power", "instances.tsv")
    activity_path = arguments.activity or os.path.join(folder, "activity", "activity.tcl")
    netlist_path = arguments.netlist or os.path.join(folder, "layout", "final.v")
    liberty_paths = arguments.liberty or sorted(glob.glob(os.path.join(folder, "power", "macro*.lib")))
    if not liberty_paths:
        raise Failure(f"missing file {os.path.join(folder, 'power', 'macro*.lib')}")

    figures, periods = read_report(report_path)
    macros = read_macros(liberty_paths)
    instances = read_instances(instances_path)
    activity = read_activity(activity_path)
    netlist = read_netlist(netlist_path)
    design = Design(netlist, macros)

    for name in netlist.cells:
        if name not in instances:
            raise Failure(f"instance {name} of the netlist is missing from {instances_path}")
    macro_instances = sorted(name for name, row in instances.items() if row["cell"] in macros)
    if not macro_instances:
        raise Failure("no SRAM macro in the instance table")
    fixed_mw = {}
    for setting in arguments.macro_mw_of:
        cell, _, value = setting.partition("=")
        try:
            fixed_mw[cell] = float(value)
        except ValueError:
            raise Failure(f"unparsed --macro-mw-of {setting}, not CELL=MW") from None
        if cell not in macros:
            raise Failure(f"--macro-mw-of names {cell}, which is no SRAM master of the design")

    tree, sinks = trace_clocks(design, periods)
    flops = {instance for (instance, pin) in sinks if instance not in macro_instances}
    for name, pins in netlist.connections.items():
        if "CLK" in pins and name not in tree and name not in flops:
            raise Failure(f"flop {name} is on no clock of the report")

    def toggles(key):
        if key not in activity:
            raise Failure(f"no activity for pin {key} in {activity_path}")
        return activity[key]

    def per_cycle(rate, clock):
        return rate * periods[clock] * 1e-9

    # Liberty: where the macros draw internal power
    own = "".join(f", {cell} {value:.2f} mW" for cell, value in sorted(fixed_mw.items()))
    print(f"Power breakdown of {folder} ({figures.get('workload_ns', 0):.0f} ns workload run, "
          f"{arguments.macro_mw:.2f} mW fixed per SRAM macro{own})")
    print()
    for cell, macro in sorted(macros.items()):
        clocks = [f"{pin} {data['energy_j'] * 1e12:.3f} pJ" for pin, data in macro["pins"].items()
                  if data["clock"] and data["energy_j"] is not None]
        others = [pin for pin, data in macro["pins"].items() if not data["clock"] and data["energy_j"] is not None]
        energies = sorted({f"{macro['pins'][pin]['energy_j'] * 1e12:.3f}" for pin in others})
        line = f"{cell} ({macro['file']}): internal energy per edge on clock pins {', '.join(clocks)}"
        if others:
            line += f"; also on {', '.join(others)} ({'/'.join(energies)} pJ per edge)"
        print(line)
    print()

    # SRAM clock pins and ports
    clock_pin_w = 0.0
    port_rows = []
    saving_w = 0.0
    for instance in macro_instances:
        macro = macros[instances[instance]["cell"]]
        for pin, data in macro["pins"].items():
            if not data["clock"]:
                continue
            if data["energy_j"] is None:
                raise Failure(f"clock pin {pin} of {instances[instance]['cell']} has no internal power")
            if pin not in ENABLES:
                raise Failure(f"no enable known for clock pin {pin} of {instances[instance]['cell']}")
            rate, _ = toggles(f"{instance}.{pin}")
            enable_rate, duty = toggles(f"{instance}.{ENABLES[pin]}")
            clock, _ = sinks.get((instance, pin), (None, None))
            if clock is None:
                raise Failure(f"clock pin {instance}.{pin} is on no clock of the report")
            power = data["energy_j"] * rate
            clock_pin_w += power
            saving_w += power * (1.0 - duty)
            port_rows.append([instance, pin, ENABLES[pin], f"{duty:.3f}", f"{per_cycle(enable_rate, clock):.3f}",
                              mw(power), mw(power * (1.0 - duty))])

    # Groups
    group_w = collections.Counter()
    group_cells = collections.Counter()
    report_groups = collections.Counter()
    for name, row in instances.items():
        dynamic = row["internal"] + row["switching"]
        if name in macro_instances:
            group_w["SRAM pin switching"] += dynamic
            group_w["SRAM leakage"] += row["leakage"]
            report_groups["macro"] += dynamic + row["leakage"]
            continue
        group_w["standard-cell leakage"] += row["leakage"]
        if name in tree:
            kind = "clock tree"
        elif name in flops:
            kind = "sequential"
        else:
            kind = "combinational"
        group_w[kind] += dynamic
        group_cells[kind] += 1
        report_groups[kind] += dynamic + row["leakage"]
    group_w["SRAM pin switching"] -= clock_pin_w
    if group_w["SRAM pin switching"] < -1e-9:
        raise Failure("SRAM clock pin power from the Liberty exceeds the macros' reported power")
    group_w["SRAM clock pins"] = clock_pin_w
    group_w["SRAM fixed"] = 1e-3 * sum(fixed_mw.get(instances[name]["cell"], arguments.macro_mw) for name in macro_instances)
    report_groups["macro"] += group_w["SRAM fixed"]
    order = ["SRAM clock pins", "SRAM fixed", "SRAM leakage", "SRAM pin switching", "clock tree", "sequential",
             "combinational", "standard-cell leakage"]
    total_w = sum(group_w[name] for name in order)
    power_w = figures["power_mw"] * 1e-3
    rows = [[name, mw(group_w[name]), f"{100 * group_w[name] / total_w:.1f}"] for name in order]
    rows.append(["sum", mw(total_w), "100.0"])
    rows.append(["report power_mw", f"{figures['power_mw']:.3f}", ""])
    table("Power by group (mW)", ["Group", "mW", "%"], rows)
    if abs(total_w - power_w) * 1e3 > TOLERANCE_MW:
        raise Failure(f"groups add up to {total_w * 1e3:.3f} mW, the report gives {figures['power_mw']:.3f} mW")

    rows = []
    for name, figure in [("macro", "macro_power_mw"), ("clock tree", "clock_power_mw"),
                         ("sequential", "sequential_power_mw"), ("combinational", "combinational_power_mw")]:
        rows.append([name, mw(report_groups[name]), f"{figures[figure]:.3f}", f"{report_groups[name] * 1e3 - figures[figure]:+.3f}"])
    table("Groups with their leakage against the report's groups (mW)", ["Group", "Here", "Report", "Difference"], rows)

    # Units
    units = attribute_units(design, instances, tree, set(macro_instances))
    unit_named = collections.Counter()
    unit_logic = collections.Counter()
    unit_flops = collections.Counter()
    unit_cells = collections.Counter()
    for name, row in instances.items():
        unit = units[name]
        power = row["internal"] + row["switching"] + row["leakage"]
        if name in macro_instances or name in tree or unit_of_name(name) or "." in name:
            unit_named[unit] += power
        else:
            unit_logic[unit] += power
        if name in netlist.cells:
            unit_cells[unit] += 1
        if name in flops:
            unit_flops[unit] += 1
    unit_named["SRAMs"] += group_w["SRAM fixed"]
    rows = []
    unit_total = 0.0
    for unit in UNITS + ["top glue", "clock tree", "SRAMs"]:
        power = unit_named[unit] + unit_logic[unit]
        unit_total += power
        rows.append([unit, unit_cells[unit], unit_flops[unit], mw(unit_named[unit]), mw(unit_logic[unit]), mw(power),
                     f"{100 * power / total_w:.1f}"])
    rows.append(["sum", sum(unit_cells.values()), sum(unit_flops.values()), mw(sum(unit_named.values())),
                 mw(sum(unit_logic.values())), mw(unit_total), "100.0"])
    table("Power by unit (mW; named: instances named in the unit, with the SRAMs' fixed figure; "
          "logic: unnamed cells by the unit they drive)",
          ["Unit", "Cells", "Flops", "Named", "Logic", "Total", "%"], rows)
    if abs(unit_total - power_w) * 1e3 > TOLERANCE_MW:
        raise Failure(f"units add up to {unit_total * 1e3:.3f} mW, the report gives {figures['power_mw']:.3f} mW")

    # SRAM ports
    port_rows.append(["sum", "", "", "", "", mw(clock_pin_w), mw(saving_w)])
    table("SRAM clock pins and their enables on the workload run (duty: fraction of time the enable is high)",
          ["Macro", "Clock", "Enable", "Duty", "Toggles/cycle", "Pin mW", "Saving mW"], port_rows)
    print(f"Power with every SRAM clock pin gated by its enable, before the gates' own power: "
          f"{(power_w - saving_w) * 1e3:.3f} mW")
    print()

    # SRAM address and data inputs
    rows = []
    all_drivers = set()
    bus_internal_w = 0.0
    scalar_internal_w = 0.0
    for instance in macro_instances:
        cell = instances[instance]["cell"]
        pins = macros[cell]["pins"]
        connections = netlist.connections[instance]
        clock_pin = next(pin for pin, data in pins.items() if data["clock"])
        clock, _ = sinks[(instance, clock_pin)]
        for pin, data in pins.items():
            if data["clock"] or data["direction"] != "input":
                continue
            nets = [net for net in connections.get(pin, []) if net is not None]
            keys = [f"{instance}.{pin}[{bit}]" for bit in range(len(nets))] if data["bus"] else [f"{instance}.{pin}"]
            rate = sum(toggles(key)[0] for key in keys)
            internal = (data["energy_j"] or 0.0) * rate
            if not data["bus"]:
                scalar_internal_w += internal
                continue
            bus_internal_w += internal
            drivers = {design.drivers[net][0] for net in nets if net in design.drivers}
            all_drivers |= drivers
            other_loads = sum(1 for net in nets for load, _ in design.loads.get(net, []) if load != instance)
            switching = sum(instances[driver]["switching"] for driver in drivers)
            rows.append([instance, pin, len(nets), f"{per_cycle(rate, clock) / max(len(nets), 1):.3f}", mw(switching),
                         other_loads, mw(internal)])
    rows.append(["sum, each driver once", "", "", "", mw(sum(instances[driver]["switching"] for driver in all_drivers)),
                 "", mw(bus_internal_w)])
    table("SRAM address and data buses (net mW: switching power of the nets' drivers, other loads included; "
          "pin mW: Liberty energy times toggles, not in the report)",
          ["Macro", "Pin", "Bits", "Toggles/cycle/bit", "Net mW", "Other loads", "Pin mW"], rows)
    report_pins_w = sum(instances[name]["internal"] for name in macro_instances) - clock_pin_w
    print(f"Macro internal power outside the clock pins: {mw(report_pins_w)} mW in the report; from the Liberty "
          f"and the activity {mw(scalar_internal_w)} mW on single-bit pins and {mw(bus_internal_w)} mW on buses")
    print()

    # Register groups
    groups = collections.defaultdict(lambda: {"flops": 0, "power": 0.0, "toggles": 0.0, "clocks": set()})
    for name in flops:
        row = instances[name]
        key = re.sub(r"\[\d+\]", "", name.split("$")[0])
        output = next((pin for pin in ("QN", "Q") if pin in netlist.connections[name]), None)
        if output is None:
            raise Failure(f"flop {name} has no output pin")
        clock, gated = sinks[(name, "CLK")]
        group = groups[key]
        group["flops"] += 1
        group["power"] += row["internal"] + row["switching"] + row["leakage"]
        group["toggles"] += per_cycle(toggles(f"{name}.{output}")[0], clock)
        group["clocks"].add(f"{clock}{' gated' if gated else ''}")
    ranked = sorted(groups.items(), key=lambda item: (-item[1]["flops"], item[0]))
    rows = [[key, group["flops"], mw(group["power"]), f"{group['power'] / group['flops'] * 1e6:.3f}",
             f"{group['toggles'] / group['flops']:.4f}", "/".join(sorted(group["clocks"]))]
            for key, group in ranked[:20]]
    mean = sum(group["toggles"] for group in groups.values()) / len(flops)
    table(f"Register groups, largest 20 of {len(groups)} by flop count ({len(flops)} flops toggling {mean:.4f} "
          f"a cycle on average; toggles: output toggles per cycle of its clock, mean per flop)",
          ["Register", "Flops", "mW", "uW/flop", "Toggles/cycle", "Clock"], rows)
    print(f"PASS: groups and units add up to {total_w * 1e3:.3f} mW against power_mw {figures['power_mw']:.3f} mW")


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print(f"power_breakdown: FAIL: {failure}", file=sys.stderr)
        sys.exit(1)
