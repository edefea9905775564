#!/usr/bin/env python3
"""Nets and cell pins of a new routed netlist that compute what the named ones of an old netlist compute.

Each net is simulated over its cone back to registers, macro outputs and input ports, which keep their names
from one synthesis to the next. Nets match on the same inputs and the same values on random vectors, and on
every vector where there are at most 20 inputs. For CELL/PIN we list the cells whose output computes the old
cell's output or its complement, with their pins whose net computes the old pin's net.

Usage: meco_names.py OLD.v NEW.v NAME|CELL/PIN...
"""
import glob
import gzip
import hashlib
import os
import random
import re
import sys

WIDTH = 2048
EXHAUSTIVE_LIMIT = 20
LIBRARY_GLOB = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM/*_TT_*")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhd][0-9a-fA-FxXzZ_]+|\d+|[().,;{}\[\]:=]")


def read_library():
    cells = {}
    for path in glob.glob(LIBRARY_GLOB):
        if "SRAM" in path:
            continue
        text = (gzip.open(path, "rt") if path.endswith(".gz") else open(path)).read()
        starts = [match for match in re.finditer(r"\n  cell \((\S+)\) \{", text)]
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            pins = {}
            for pin in re.finditer(r"\n    pin \((\S+)\) \{", body):
                pin_body = body[pin.end():body.find("\n    }", pin.end())]
                direction = re.search(r"direction : (\w+);", pin_body)
                function = re.search(r'\n      function : "([^"]*)";', pin_body)
                pins[pin.group(1)] = (direction.group(1) if direction else None, function.group(1) if function else None)
            sequential = any(key in body for key in ("ff (", "latch (", "statetable", "clock_gating_integrated_cell"))
            cells[match.group(1)] = {"pins": pins, "sequential": sequential}
    if not cells:
        sys.exit(f"meco-names: no library matches {LIBRARY_GLOB}")
    return cells


class Netlist:
    def __init__(self, path, cells):
        self.cells = cells
        self.ports = {}
        self.buses = {}
        self.instances = {}
        self.alias = {}
        self.tokens = TOKEN.findall(re.sub(r"//[^\n]*", "", open(path).read()))
        self.parse()
        self.driver = {}
        self.loads = {}
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                if isinstance(net, tuple):
                    continue
                if self.direction(cell, pin) == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    @staticmethod
    def plain(token):
        return token[1:] if token.startswith("\\") else token

    def reference(self, index):
        tokens = self.tokens
        token = tokens[index]
        if token == "{":
            items = []
            index += 1
            while tokens[index] != "}":
                part, index = self.reference(index)
                items.extend(part)
                if tokens[index] == ",":
                    index += 1
            return items, index + 1
        if re.match(r"\d+'", token):
            return [("constant", token)], index + 1
        name = self.plain(token)
        if tokens[index + 1] == "[":
            if tokens[index + 3] == "]":
                return [f"{name}[{tokens[index + 2]}]"], index + 4
            high, low = int(tokens[index + 2]), int(tokens[index + 4])
            step = -1 if high > low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)], index + 6
        if name in self.buses:
            high, low = self.buses[name]
            step = -1 if high > low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)], index + 1
        return [name], index + 1

    def parse(self):
        tokens = self.tokens
        index = tokens.index(";") + 1
        while tokens[index] != "endmodule":
            token = tokens[index]
            if token in ("input", "output", "inout", "wire"):
                index += 1
                span = None
                if tokens[index] == "[":
                    span = (int(tokens[index + 1]), int(tokens[index + 3]))
                    index += 5
                while tokens[index] != ";":
                    if tokens[index] != ",":
                        name = self.plain(tokens[index])
                        bits = [name]
                        if span:
                            self.buses[name] = span
                            bits = [f"{name}[{bit}]" for bit in range(min(span), max(span) + 1)]
                        if token != "wire":
                            self.ports.update((bit, token) for bit in bits)
                    index += 1
                index += 1
            elif token == "assign":
                left, index = self.reference(index + 1)
                if tokens[index] != "=":
                    sys.exit(f"meco-names: unparsed assign near {' '.join(tokens[index - 3:index + 3])}")
                right, index = self.reference(index + 1)
                self.alias.update(zip(left, right))
                index += 1
            else:
                cell, name = token, self.plain(tokens[index + 1])
                index += 2
                if tokens[index] != "(":
                    sys.exit(f"meco-names: unparsed instance {cell} {name}")
                index += 1
                pins = {}
                while tokens[index] != ")":
                    if tokens[index] == ",":
                        index += 1
                        continue
                    if tokens[index] != "." or tokens[index + 2] != "(":
                        sys.exit(f"meco-names: unparsed pin of {name} near {' '.join(tokens[index:index + 4])}")
                    pin = tokens[index + 1]
                    if tokens[index + 3] == ")":
                        index += 4
                        continue
                    nets, index = self.reference(index + 3)
                    index += 1
                    if len(nets) == 1:
                        pins[pin] = nets[0]
                    else:
                        pins.update((f"{pin}[{len(nets) - 1 - bit}]", net) for bit, net in enumerate(nets))
                self.instances[name] = (cell, pins)
                index += 2

    def direction(self, cell, pin):
        if cell not in self.cells:
            # Macro pins: the SRAM views' outputs are the read data buses
            return "output" if pin.split("[")[0].endswith("out") else "input"
        return self.cells[cell]["pins"].get(pin, ("input", None))[0]

    def inputs(self, cell, pins):
        return {pin: net for pin, net in pins.items() if self.direction(cell, pin) == "input"}

    def source(self, net):
        """The named input that a net is, as (name, inverted), a constant, or None for a logic output."""
        if self.ports.get(net) == "input":
            return ("port:" + net, False)
        if net not in self.driver:
            return ("undriven:" + net, False)
        instance, pin = self.driver[net]
        cell = self.instances[instance][0]
        library = self.cells.get(cell)
        if library is None or library["sequential"]:
            if library is not None and pin == "QN":
                return ("register:" + instance, True)
            return (f"register:{instance}/{pin}", False)
        function = library["pins"][pin][1]
        if function in ("0", "1"):
            return int(function)
        return None


class Simulation:
    def __init__(self, netlist, width, pattern):
        self.netlist = netlist
        self.mask = (1 << width) - 1
        self.pattern = pattern
        self.value = {}
        self.support = {}
        self.code = {}

    def evaluate(self, net):
        netlist = self.netlist
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.value:
                stack.pop()
                continue
            if current in netlist.alias:
                origin = netlist.alias[current]
                if origin not in self.value:
                    stack.append(origin)
                    continue
                self.value[current], self.support[current] = self.value[origin], self.support[origin]
                stack.pop()
                continue
            source = netlist.source(current)
            if source is not None:
                if isinstance(source, int):
                    self.value[current], self.support[current] = self.mask * source, frozenset()
                else:
                    name, inverted = source
                    value = self.pattern(name) & self.mask
                    self.value[current] = value ^ self.mask if inverted else value
                    self.support[current] = frozenset([name])
                stack.pop()
                continue
            instance, pin = netlist.driver[current]
            cell, pins = netlist.instances[instance]
            inputs = netlist.inputs(cell, pins)
            missing = [x for x in inputs.values() if not isinstance(x, tuple) and x not in self.value]
            if missing:
                stack.extend(missing)
                continue
            function = netlist.cells[cell]["pins"][pin][1]
            if function not in self.code:
                expression = function.replace("!", "~").replace("*", "&").replace("+", "|").strip()
                self.code[function] = compile(expression, function, "eval")
            values = {}
            support = set()
            for name, x in inputs.items():
                if isinstance(x, tuple):
                    values[name] = self.mask if x[1].endswith("1") else 0
                else:
                    values[name] = self.value[x]
                    support |= self.support[x]
            self.value[current] = eval(self.code[function], {}, values) & self.mask
            self.support[current] = frozenset(support)
            stack.pop()
        return self.value[net], self.support[net]


def random_pattern(name):
    return random.Random(hashlib.sha256(name.encode()).digest()).getrandbits(WIDTH)


def exhaustive(netlist, net, support):
    """The net's truth table over the support, one bit a vector."""
    order = sorted(support)
    width = 1 << len(order)
    patterns = {}
    for position, name in enumerate(order):
        block = 1 << position
        unit = ((1 << block) - 1) << block
        patterns[name] = sum(unit << start for start in range(0, width, 2 * block))
    return Simulation(netlist, width, lambda name: patterns.get(name, 0)).evaluate(net)[0], width


class Side:
    def __init__(self, path, cells):
        self.netlist = Netlist(path, cells)
        self.simulation = Simulation(self.netlist, WIDTH, random_pattern)

    def describe(self, net):
        netlist = self.netlist
        driver = netlist.driver.get(net)
        origin = f"{driver[0]}/{driver[1]} {netlist.instances[driver[0]][0]}" if driver else "port"
        loads = netlist.loads.get(net, [])
        shown = ", ".join(f"{instance}/{pin}" for instance, pin in loads[:4])
        return f"{net} <- {origin}, {len(loads)} loads: {shown}{' ...' if len(loads) > 4 else ''}"


def index(side):
    table = {}
    nets = set(side.netlist.driver) | set(side.netlist.loads)
    for net in sorted(n for n in nets if not isinstance(n, tuple)):
        table.setdefault(side.simulation.evaluate(net), []).append(net)
    return table


def matches(old, new, table, net):
    """New nets equal to the old net, each with True where it is the complement."""
    value, support = old.simulation.evaluate(net)
    mask = (1 << WIDTH) - 1
    found = [(n, False) for n in table.get((value, support), [])]
    found += [(n, True) for n in table.get((value ^ mask, support), [])]
    if len(support) <= EXHAUSTIVE_LIMIT:
        reference, width = exhaustive(old.netlist, net, support)
        full = (1 << width) - 1
        found = [(n, inverted) for n, inverted in found
                 if exhaustive(new.netlist, n, support)[0] == (reference ^ full if inverted else reference)]
    return support, found


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__.strip().splitlines()[-1])
    cells = read_library()
    old = Side(sys.argv[1], cells)
    new = Side(sys.argv[2], cells)
    table = index(new)
    for query in sys.argv[3:]:
        print(f"== {query}")
        if "/" in query:
            instance, pin = query.rsplit("/", 1)
            if instance not in old.netlist.instances:
                sys.exit(f"meco-names: no cell {instance} in {sys.argv[1]}")
            cell, pins = old.netlist.instances[instance]
            output = next(p for p in pins if old.netlist.direction(cell, p) == "output")
            support, found = matches(old, new, table, pins[output])
            _, pin_found = matches(old, new, table, pins[pin])
            pin_nets = dict(pin_found)
            print(f"old {instance} {cell}, output over {len(support)} inputs, {pin} on {pins[pin]}")
            for net, inverted in found:
                if net not in new.netlist.driver:
                    continue
                new_instance = new.netlist.driver[net][0]
                new_cell, new_pins = new.netlist.instances[new_instance]
                same = [f"{p}={x}{' (complement)' if pin_nets[x] else ''}" for p, x in new_pins.items()
                        if x in pin_nets and new.netlist.direction(new_cell, p) == "input"]
                print(f"  {'complement ' if inverted else ''}{new_instance} {new_cell}: {', '.join(same) or 'no such pin'}")
        else:
            if query not in old.netlist.driver and query not in old.netlist.ports:
                sys.exit(f"meco-names: no net {query} in {sys.argv[1]}")
            support, found = matches(old, new, table, query)
            print(f"old {old.describe(query)}; over {len(support)} inputs")
            for net, inverted in found:
                print(f"  {'complement ' if inverted else ''}{new.describe(net)}")
        if not found:
            print("  no match")


if __name__ == "__main__":
    main()
