#!/usr/bin/env python3
"""Functional ECO patch: the changed registers' fan-in cones, from a new netlist onto a routed layout's netlist"""

import argparse
import collections
import random
import re
import sys

# Random patterns a net is simulated on, and the fewest ones or zeros for a net to be matched by them
PATTERNS = 4096
MASK = (1 << PATTERNS) - 1
LEAST_MINORITY = 8

SEQUENTIAL = re.compile(r"sg13g2_(s?dfrbpq?|dl[a-z]*|slgcp|lgcp)_\d+$|RM_")
TIES = {"sg13g2_tielo": 0, "sg13g2_tiehi": MASK}
SCAN_FLOP = "sg13g2_sdfrbpq_1"
FLOP = re.compile(r"sg13g2_s?dfrbpq?_\d+$")


def read_liberty(paths):
    """Direction of every pin and function of every output, by cell"""
    cells = {}
    for path in paths:
        cell = None
        pin = None
        for line in open(path):
            match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                cells[cell] = {}
                pin = None
                continue
            match = re.match(r"\s*(pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match and cell:
                if match.group(1) == "bus" or pin is None or pin not in cells[cell] or "bus" not in cells[cell][pin]:
                    pin = match.group(2)
                    cells[cell].setdefault(pin, {"kind": match.group(1)})
                continue
            match = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
            if match and cell and pin and "direction" not in cells[cell][pin]:
                cells[cell][pin]["direction"] = match.group(1)
                continue
            match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
            if match and cell and pin and "function" not in cells[cell][pin]:
                text = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                cells[cell][pin]["function"] = compile(text, f"{cell}/{pin}", "eval")
    return cells


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


class Netlist:
    """A flat gate-level netlist, simulated on random patterns"""

    def __init__(self, path, library):
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        self.library = library
        self.ports = {}
        self.cells = {}
        self.aliases = []
        for statement in self.statements(body):
            words = statement.split(None, 1)
            if not words or words[0] in ("wire", "inout"):
                continue
            if words[0] in ("input", "output"):
                self.declare(words[0], words[1])
            elif words[0] == "assign":
                left, right = words[1].split("=", 1)
                self.aliases.append((clean(left), clean(right)))
            else:
                self.instance(statement)
        self.drivers = {}
        for name, (direction, bits) in self.ports.items():
            for bit in bits:
                if direction == "input":
                    self.drivers[bit] = ("port", bit)
        for cell, (master, pins) in self.cells.items():
            if master not in library:
                sys.exit(f"eco_patch: no Liberty for {master} ({cell})")
            for pin, nets in pins.items():
                if pin not in library[master]:
                    sys.exit(f"eco_patch: {master} has no pin {pin} ({cell})")
                if library[master][pin]["direction"] == "output":
                    for index, net in enumerate(nets):
                        if net is not None:
                            self.drivers[net] = (cell, pin, index)

    @staticmethod
    def statements(body):
        statement = []
        for token in re.findall(r"\\\S+\s|[^\s;]+|;", body):
            if token == ";":
                yield " ".join(statement)
                statement = []
            else:
                statement.append(token if token.startswith("\\") else token.strip())
        if statement:
            yield " ".join(statement)

    def declare(self, direction, text):
        match = re.match(r"\[(\d+):(\d+)\]\s*(.*)", text.strip())
        for name in (match.group(3) if match else text).split(","):
            name = clean(name)
            if match:
                high, low = int(match.group(1)), int(match.group(2))
                bits = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
            else:
                bits = [name]
            self.ports[name] = (direction, bits)

    def instance(self, statement):
        match = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            sys.exit(f"eco_patch: can't read '{statement[:80]}'")
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\\\S+\s)*)\)", match.group(3)):
            expression = expression.strip()
            if not expression:
                pins[pin] = [None]
            elif expression.startswith("{"):
                parts = re.findall(r"\\\S+\s|[^\s,{}]+", expression[1:-1])
                pins[pin] = [clean(part) for part in reversed(parts)]
            else:
                pins[pin] = [clean(expression)]
        self.cells[clean(match.group(2))] = (match.group(1), pins)

    def direction(self, cell, pin):
        return self.library[self.cells[cell][0]][pin]["direction"]

    def inputs(self, cell):
        return {pin: nets for pin, nets in self.cells[cell][1].items() if self.direction(cell, pin) != "output"}

    def outputs(self, cell):
        return {pin: nets for pin, nets in self.cells[cell][1].items() if self.direction(cell, pin) == "output"}

    def is_sequential(self, cell):
        return bool(SEQUENTIAL.match(self.cells[cell][0]))

    def simulate(self):
        """Each net's value on the patterns: ports and sequential outputs drawn by name, gates evaluated"""
        self.value = {}
        for net, driver in self.drivers.items():
            if driver[0] == "port":
                self.value[net] = random.Random(f"port {net}").getrandbits(PATTERNS)
        gates = []
        for cell, (master, pins) in self.cells.items():
            if master in TIES:
                for nets in self.outputs(cell).values():
                    self.value[nets[0]] = TIES[master]
            elif self.is_sequential(cell):
                for pin, nets in self.outputs(cell).items():
                    for index, net in enumerate(nets):
                        if net is not None:
                            self.value[net] = random.Random(f"cell {cell} {pin} {index}").getrandbits(PATTERNS)
            elif self.outputs(cell):
                gates.append(cell)
        waiting = collections.defaultdict(list)
        pending = collections.deque(sorted(gates))
        while pending:
            cell = pending.popleft()
            master = self.cells[cell][0]
            inputs = self.inputs(cell)
            missing = [nets[0] for nets in inputs.values() if nets[0] not in self.value]
            if missing:
                if missing[0] not in self.drivers:
                    sys.exit(f"eco_patch: {missing[0]} has no driver ({cell})")
                waiting[missing[0]].append(cell)
                continue
            arguments = {pin: self.value[nets[0]] for pin, nets in inputs.items()}
            for pin, nets in self.outputs(cell).items():
                self.value[nets[0]] = eval(self.library[master][pin]["function"], {}, arguments) & MASK
                pending.extend(waiting.pop(nets[0], []))
        if waiting:
            net, cells = next(iter(waiting.items()))
            sys.exit(f"eco_patch: {cells[0]} lies on a combinational loop ({net})")


def distinct(value):
    ones = bin(value).count("1")
    return min(ones, PATTERNS - ones) >= LEAST_MINORITY


def main():
    sys.setrecursionlimit(100000)
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--new", required=True, help="netlist synthesized from the patched RTL")
    parser.add_argument("--layout", required=True, help="netlist of the start layout")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--patch", required=True, help="patch to write, one edit a line")
    parser.add_argument("--report", required=True, help="summary to write")
    args = parser.parse_args()

    library = read_liberty(args.liberty)
    new = Netlist(args.new, library)
    start = Netlist(args.layout, library)
    new.simulate()
    start.simulate()
    print(f"eco_patch: {len(new.cells)} cells in the new netlist, {len(start.cells)} in the layout, "
          f"{PATTERNS} patterns")

    # Layout nets by the value they carry
    carriers = collections.defaultdict(list)
    for net in sorted(start.value):
        if distinct(start.value[net]):
            carriers[start.value[net]].append(net)

    # Registers that are new or whose inputs take other values
    changed = []
    for cell in sorted(new.cells):
        if not new.is_sequential(cell):
            continue
        if cell not in start.cells:
            changed.append((cell, "new", sorted(new.inputs(cell))))
            continue
        pins = []
        for pin, nets in sorted(new.inputs(cell).items()):
            old = start.cells[cell][1].get(pin, [])
            if [new.value.get(net) for net in nets] != [start.value.get(net) for net in old]:
                pins.append(pin)
        if pins:
            changed.append((cell, "changed", pins))
    for cell in start.cells:
        if start.is_sequential(cell) and cell not in new.cells:
            sys.exit(f"eco_patch: {cell} is not in the new netlist, and the ECO removes no register")

    # Copy each changed pin's fan-in cone, up to nets that the layout carries
    copied = []
    seen = set()

    def available(net):
        driver = new.drivers.get(net)
        if driver is None:
            sys.exit(f"eco_patch: {net} has no driver in the new netlist")
        if driver[0] != "port" and (new.is_sequential(driver[0]) or new.cells[driver[0]][0] in TIES):
            return True
        return new.value[net] in carriers

    def cone(net):
        if net is None or available(net):
            return
        driver = new.drivers[net]
        if driver[0] == "port":
            sys.exit(f"eco_patch: port {net} is carried by no layout net")
        if driver[0] in seen:
            return
        seen.add(driver[0])
        for nets in new.inputs(driver[0]).values():
            cone(nets[0])
        copied.append(driver[0])

    def cost(net, counted):
        if net is None or available(net):
            return 0
        driver = new.drivers[net]
        if driver[0] == "port" or driver[0] in counted or driver[0] in seen:
            return 0
        counted.add(driver[0])
        return 1 + sum(cost(nets[0], counted) for nets in new.inputs(driver[0]).values())

    # A changed pin keeps its old cone where one gate can join it with new terms
    # The new value must equal the old one and one or two nets of the new pin's cone, each taken as it is or
    # inverted. The cheapest terms are taken, and their cones are copied.
    def cone_nets(net, found):
        if net is None or net in found:
            return
        found.add(net)
        if available(net):
            return
        for nets in new.inputs(new.drivers[net][0]).values():
            cone_nets(nets[0], found)

    joins = {}
    for cell, kind, pins in changed:
        if kind != "changed" or len(pins) != 1 or len(new.cells[cell][1][pins[0]]) != 1:
            continue
        pin = pins[0]
        old_net = start.cells[cell][1][pin][0]
        old = start.value[old_net]
        target = new.value[new.cells[cell][1][pin][0]]
        if target & ~old & MASK:
            continue
        nets = set()
        cone_nets(new.cells[cell][1][pin][0], nets)
        literals = [(net, inverted) for net in sorted(nets) for inverted in (False, True)]
        value = {(net, inverted): (~new.value[net] & MASK) if inverted else new.value[net] for net, inverted in literals}
        best = None
        for first in range(len(literals)):
            for second in [None] + list(range(first + 1, len(literals))):
                terms = [literals[first]] + ([literals[second]] if second is not None else [])
                joined = old
                for term in terms:
                    joined &= value[term]
                if joined != target:
                    continue
                counted = set()
                price = sum(cost(net, counted) + inverted for net, inverted in terms)
                if best is None or price < best[0]:
                    best = (price, terms)
        if best is not None:
            joins[(cell, pin)] = (old_net, best[1])
    for cell, kind, pins in changed:
        for pin in pins:
            if (cell, pin) in joins:
                for term, inverted in joins[(cell, pin)][1]:
                    cone(term)
                continue
            for net in new.cells[cell][1][pin]:
                cone(net)

    # Name new nets after the new netlist: register outputs as they are, others with a prefix
    new_registers = {cell for cell, kind, _ in changed if kind == "new"}

    def source(net):
        driver = new.drivers[net]
        if driver[0] in new_registers:
            return f"new {net}"
        if driver[0] != "port" and new.cells[driver[0]][0] in TIES:
            return "const1" if TIES[new.cells[driver[0]][0]] else "const0"
        if new.value[net] in carriers:
            return f"attach {','.join(carriers[new.value[net]])}"
        return f"new eco_{net}"

    lines = []
    for cell in copied:
        master, pins = new.cells[cell]
        lines.append(f"cell eco_{cell} {master}")
        for pin, nets in sorted(pins.items()):
            kind = "new eco_" + nets[0] if new.direction(cell, pin) == "output" else source(nets[0])
            lines.append(f"connect eco_{cell} {pin} {kind}")
    for cell, kind, pins in changed:
        master, connections = new.cells[cell]
        if kind == "new":
            lines.append(f"cell {cell} {SCAN_FLOP if FLOP.match(master) else master}")
            for pin, nets in sorted(connections.items()):
                if nets[0] is None:
                    continue
                if new.direction(cell, pin) == "output":
                    lines.append(f"connect {cell} {pin} new {nets[0]}")
                elif pin == "CLK":
                    lines.append(f"connect {cell} {pin} clock {','.join(carriers[new.value[nets[0]]])}")
                else:
                    lines.append(f"connect {cell} {pin} {source(nets[0])}")
            if FLOP.match(master):
                lines.append(f"scan {cell}")
        else:
            for pin in pins:
                if (cell, pin) not in joins:
                    lines.append(f"rewire {cell} {pin} {source(connections[pin][0])}")
                    continue
                old_net, terms = joins[(cell, pin)]
                gate = f"eco_join_{len(lines)}"
                inputs = [f"attach {old_net}"]
                for index, (term, inverted) in enumerate(terms):
                    if inverted:
                        inverter = f"{gate}_inv{index}"
                        lines.append(f"cell {inverter} sg13g2_inv_1")
                        lines.append(f"connect {inverter} A {source(term)}")
                        lines.append(f"connect {inverter} Y new {inverter}_out")
                        copied.append(inverter)
                        inputs.append(f"new {inverter}_out")
                    else:
                        inputs.append(source(term))
                master = "sg13g2_and2_1" if len(inputs) == 2 else "sg13g2_and3_1"
                lines.append(f"cell {gate} {master}")
                for pin_name, connection in zip("ABC", inputs):
                    lines.append(f"connect {gate} {pin_name} {connection}")
                lines.append(f"connect {gate} X new {gate}_out")
                lines.append(f"rewire {cell} {pin} new {gate}_out")
                copied.append(gate)
    with open(args.patch, "w") as out:
        out.write("\n".join(lines) + "\n")

    # Summary
    with open(args.report, "w") as out:
        out.write(f"patterns {PATTERNS}\n")
        out.write(f"registers_new {len(new_registers)}\n")
        out.write(f"registers_changed {sum(1 for _, kind, _ in changed if kind == 'changed')}\n")
        out.write(f"gates_copied {len(copied)}\n")
        for cell, kind, pins in changed:
            out.write(f"register {kind} {cell} {','.join(pins)}\n")
        for (cell, pin), (old_net, terms) in sorted(joins.items()):
            text = " and ".join(("not " if inverted else "") + term for term, inverted in terms)
            out.write(f"joined {cell}/{pin} old cone {old_net} and {text}\n")
        for master, count in sorted(collections.Counter(new.cells[cell][0] if cell in new.cells else "join" for cell in copied).items()):
            out.write(f"copied {master} {count}\n")
    print(f"eco_patch: {len(new_registers)} new registers, "
          f"{sum(1 for _, kind, _ in changed if kind == 'changed')} changed, {len(copied)} gates copied")


if __name__ == "__main__":
    main()
