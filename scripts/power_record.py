#!/usr/bin/env python3
# Cell, area and power record of a signed-off layout

import argparse
import collections
import csv
import json
import os
import re
import sys

STDCELL_LIBERTY = "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM_LIBERTY_DIR = "ihp-sg13g2/libs.ref/sg13g2_sram/lib"
CORE_CLOCK = "clk_core"
CORE_HZ = 138.24e6

REPAIR_PREFIXES = ["rebuffer", "fanout", "load_slew", "max_cap", "wire", "split", "hold", "remap",
                   "input", "output", "clkbuf", "sram_clock_buffer", "scan_port_buffer", "reset_tree", "ANTENNA"]
CLOCK_PREFIXES = ("clkbuf", "sram_clock_buffer")
RESET_PORTS = {"test_mode", "rst_core_n", "rst_ring_n"}
BACK_END_SUBUNITS = {"u_detector", "u_queue", "u_store", "u_energy", "u_hadamard"}
SEVERAL = "several units"


class RecordError(Exception):
    pass


def fail(message):
    raise RecordError(message)


def progress(message):
    print(message, flush=True)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# Liberty reading

def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z_0-9]*|[!*&+|^()01]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def expression():
        node = term()
        while peek() in ("+", "|", "^"):
            operator = take()
            right = term()
            node = ("or" if operator in "+|" else "xor", node, right)
        return node

    def term():
        node = factor()
        while peek() in ("*", "&"):
            take()
            node = ("and", node, factor())
        return node

    def factor():
        token = take()
        if token == "!":
            return ("not", factor())
        if token == "(":
            node = expression()
            if take() != ")":
                raise ValueError(text)
            return node
        if token in ("0", "1"):
            return ("const", int(token))
        return ("pin", token)

    tree = expression()
    if position != len(tokens):
        raise ValueError(text)
    return tree


def evaluate(tree, values):
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def read_liberty(path, cells):
    if not os.path.isfile(path):
        fail(f"missing liberty {path}")
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
    pattern = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*:\s*(?:"([^"]*)"|([^;\n]*))')
    stack = []
    read = []
    leakage_unit = None
    for match in pattern.finditer(text):
        if match.group(1):
            name = match.group(2).strip().strip('"')
            stack.append((match.group(1), name))
            if match.group(1) == "cell":
                cells[name] = {"area": None, "pins": {}, "kind": "comb"}
                read.append(name)
            continue
        if match.group(0) == "}":
            if not stack:
                fail(f"{path}: unbalanced braces")
            stack.pop()
            continue
        attribute = match.group(3)
        value = (match.group(4) if match.group(4) is not None else match.group(5) or "").strip()
        cell_level = [index for index, (group, _) in enumerate(stack) if group == "cell"]
        if not cell_level:
            if len(stack) == 1 and attribute == "leakage_power_unit":
                leakage_unit = value
            continue
        cell = cells[stack[cell_level[0]][1]]
        inner = stack[cell_level[0] + 1:]
        if not inner:
            if attribute == "area":
                cell["area"] = float(value)
            elif attribute == "clock_gating_integrated_cell":
                cell["kind"] = "clock_gate"
            elif attribute == "cell_leakage_power":
                cell["leakage"] = float(value)
            continue
        if inner[0][0] in ("ff", "latch", "statetable") and cell["kind"] == "comb":
            cell["kind"] = "sequential"
        if inner[-1][0] in ("pin", "bus") and attribute in ("direction", "function"):
            pin = cell["pins"].setdefault(inner[-1][1], {})
            pin[attribute] = value
    # Leakage in nW, where the library gives a unit
    scale = {"1mW": 1e6, "1uW": 1e3, "1nW": 1.0, "1pW": 1e-3}.get(leakage_unit)
    for name in read:
        if "leakage" in cells[name]:
            if scale is None:
                fail(f"{path}: cell_leakage_power of {name} with leakage_power_unit {leakage_unit!r}")
            cells[name]["leakage_nw"] = cells[name].pop("leakage") * scale
    for cell in cells.values():
        for pin in cell["pins"].values():
            if "function" in pin and re.fullmatch(r"[A-Za-z_0-9!*&+|^() ]+", pin["function"]) \
                    and "IQ" not in pin["function"]:
                pin["tree"] = parse_function(pin["function"])


def pin_direction(cell, pin):
    pins = cell["pins"]
    if pin in pins and "direction" in pins[pin]:
        return pins[pin]["direction"]
    bus = re.sub(r"\[\d+\]$", "", pin)
    if bus in pins and "direction" in pins[bus]:
        return pins[bus]["direction"]
    return None


def function_kind(cell):
    if cell["kind"] != "comb":
        return cell["kind"]
    outputs = [pin for pin, data in cell["pins"].items() if data.get("direction") == "output"]
    inputs = [pin for pin, data in cell["pins"].items() if data.get("direction") == "input"]
    if not outputs:
        return "diode" if inputs else "fill"
    function = cell["pins"][outputs[0]].get("function", "").replace(" ", "")
    if function in ("0", "1"):
        return "tie"
    if len(inputs) == 1 and function in (inputs[0], f"({inputs[0]})"):
        return "buffer"
    if len(inputs) == 1 and function in (f"!{inputs[0]}", f"!({inputs[0]})"):
        return "inverter"
    return "logic"


# Sign-off tables

def read_instances(path):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    instances = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6 or not line.endswith("\n"):
                    raise ValueError
                power = [float(value) for value in fields[2:]]
            except ValueError:
                fail(f"{path} line {number}: cannot parse {line.rstrip()!r}")
            instances[fields[0]] = {"cell": fields[1], "internal": power[0], "switching": power[1],
                                    "leakage": power[2], "total": power[3]}
    return instances


def read_activity(path):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    activity = {}
    pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip():
                continue
            # Stop at the loop that applies the table in the power run
            if line.startswith("foreach {objects setter}"):
                break
            match = pattern.fullmatch(line.rstrip("\n"))
            if not match:
                fail(f"{path} line {number}: cannot parse {line.rstrip()!r}")
            activity[unescape(match.group(1))] = (float(match.group(2)), float(match.group(3)))
    return activity


# Layout reading

def read_def(path):
    if not os.path.isfile(path):
        fail(f"missing layout {path}")
    components = {}
    ports = {}
    nets = {}
    section = None
    statement = None
    declared = {}

    def close_net(text):
        head = text.split(" + ")[0].split(";")[0]
        match = re.match(r"-\s+(\S+)(.*)", head.strip())
        if not match:
            fail(f"{path}: cannot parse net {text[:80]!r}")
        pairs = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2))
        nets[unescape(match.group(1))] = [(unescape(inst), unescape(pin)) for inst, pin in pairs]

    def close_port(text):
        match = re.match(r"-\s+(\S+)\s+\+\s+NET\s+(\S+).*?\+\s+DIRECTION\s+(\w+)", text)
        if not match:
            fail(f"{path}: cannot parse pin {text[:80]!r}")
        ports[unescape(match.group(1))] = match.group(3)

    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            stripped = line.strip()
            header = re.match(r"(COMPONENTS|PINS|NETS|SPECIALNETS)\s+(\d+)\s*;", stripped)
            if header:
                section = header.group(1)
                declared[section] = int(header.group(2))
                statement = None
                continue
            if stripped.startswith("END "):
                if section == "NETS" and statement is not None:
                    close_net(statement)
                if section == "PINS" and statement is not None:
                    close_port(statement)
                section = None
                statement = None
                continue
            if section == "COMPONENTS":
                if stripped.startswith("-"):
                    match = re.match(r"-\s+(\S+)\s+(\S+)", stripped)
                    if not match:
                        fail(f"{path} line {number}: cannot parse component {stripped!r}")
                    components[unescape(match.group(1))] = match.group(2)
                elif stripped and not stripped.startswith("+"):
                    fail(f"{path} line {number}: cannot parse component {stripped!r}")
            elif section == "PINS":
                if stripped.startswith("- "):
                    if statement is not None:
                        close_port(statement)
                    statement = stripped
                elif statement is not None and "DIRECTION" not in statement:
                    statement += " " + stripped
            elif section == "NETS":
                if stripped.startswith("- "):
                    if statement is not None:
                        close_net(statement)
                    statement = stripped
                    complete = "+" in stripped.split(")")[-1] or stripped.endswith(";")
                    statement_open = not complete
                elif statement is not None and statement_open:
                    statement += " " + stripped
                    if stripped.startswith("+") or "+" in stripped or stripped.endswith(";"):
                        statement_open = False
    for section, count in (("COMPONENTS", len(components)), ("PINS", len(ports)), ("NETS", len(nets))):
        if declared.get(section) != count:
            fail(f"{path}: {section} declares {declared.get(section)} and holds {count}")
    return components, ports, nets


# Names and units

def prefix_of(name):
    for prefix in REPAIR_PREFIXES:
        if name.startswith(prefix):
            return prefix
    if re.fullmatch(r"_\d+_", name):
        return "synthesis"
    return None


def unit_of(name):
    if name.startswith("u_reset_"):
        return "resets"
    parts = name.split(".")
    if len(parts) < 2:
        return None
    if parts[0] == "u_back_end" and len(parts) > 2 and parts[1] in BACK_END_SUBUNITS:
        return f"u_back_end.{parts[1]}"
    return parts[0]


def register_group(name):
    return re.sub(r"\[\d+\]", "", name.split("$")[0])


class Design:
    def __init__(self, components, ports, nets, cells):
        self.components = components
        self.ports = ports
        self.cells = cells
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.pins = collections.defaultdict(dict)
        self.kind = {}
        problems = []
        for inst, master in components.items():
            if master not in cells:
                problems.append(f"{inst} ({master})")
                continue
            self.kind[inst] = function_kind(cells[master])
        if problems:
            fail(f"{len(problems)} instances have a master missing from the liberty, e.g. {problems[:3]}")
        for net, pairs in nets.items():
            for inst, pin in pairs:
                if inst == "PIN":
                    direction = ports.get(pin)
                    if direction == "INPUT":
                        self.set_driver(net, ("PIN", pin))
                    else:
                        self.loads[net].append(("PIN", pin))
                    continue
                if inst not in components:
                    fail(f"net {net} names unknown instance {inst}")
                self.pins[inst][pin] = net
                direction = pin_direction(cells[components[inst]], pin)
                if direction == "output":
                    self.set_driver(net, (inst, pin))
                elif direction in ("input", "inout"):
                    self.loads[net].append((inst, pin))
                else:
                    fail(f"pin {pin} of {components[inst]} has no direction in the liberty")

    def set_driver(self, net, source):
        if net in self.driver and self.driver[net] != source:
            fail(f"net {net} has two drivers {self.driver[net]} and {source}")
        self.driver[net] = source

    def master(self, inst):
        return self.cells[self.components[inst]]

    def input_pins(self, inst):
        cell = self.master(inst)
        return [pin for pin in self.pins[inst] if pin_direction(cell, pin) == "input"]

    def output_nets(self, inst):
        cell = self.master(inst)
        return [net for pin, net in self.pins[inst].items() if pin_direction(cell, pin) == "output"]

    def output_pin(self, inst):
        cell = self.master(inst)
        outputs = [pin for pin in self.pins[inst] if pin_direction(cell, pin) == "output"]
        return outputs[0] if outputs else None

    def is_repeater(self, inst):
        return self.kind.get(inst) in ("buffer", "inverter")

    def trace_up(self, net, limit=200):
        # Follow a net upstream through buffers and inverters to the first other driver
        chain = [net]
        parity = 0
        steps = 0
        while True:
            source = self.driver.get(net)
            if source is None or source[0] == "PIN":
                return source, chain, parity
            inst = source[0]
            if not self.is_repeater(inst) or inst.startswith(CLOCK_PREFIXES):
                return source, chain, parity
            if self.kind[inst] == "inverter":
                parity ^= 1
            inputs = self.input_pins(inst)
            if len(inputs) != 1:
                return source, chain, parity
            net = self.pins[inst][inputs[0]]
            chain.append(net)
            steps += 1
            if steps > limit:
                fail(f"repeater loop upstream of {chain[0]}")


# Power sums

def new_total():
    return {"cells": 0, "area": 0.0, "internal": 0.0, "switching": 0.0, "leakage": 0.0, "total": 0.0}


def add(total, inst, instances, area):
    row = instances[inst]
    total["cells"] += 1
    total["area"] += area
    for key in ("internal", "switching", "leakage", "total"):
        total[key] += row[key]


def write_csv(path, header, rows):
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(header)
        writer.writerows(rows)


def money(total):
    return [total["cells"], f"{total['area']:.1f}", f"{total['internal'] * 1e3:.4f}",
            f"{total['switching'] * 1e3:.4f}", f"{total['leakage'] * 1e3:.5f}", f"{total['total'] * 1e3:.4f}"]


POWER_HEADER = ["cells", "area_um2", "internal_mw", "switching_mw", "leakage_mw", "total_mw"]


def main():
    parser = argparse.ArgumentParser(description="Cells, area and power of a signed-off layout by kind, unit and cause")
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--liberty", help=f"default $PDK_ROOT/{STDCELL_LIBERTY}")
    parser.add_argument("--sram-liberty-dir", help=f"default $PDK_ROOT/{SRAM_LIBERTY_DIR}")
    options = parser.parse_args()
    try:
        options.liberty = options.liberty or kit_path(STDCELL_LIBERTY, "--liberty")
        options.sram_liberty_dir = options.sram_liberty_dir or kit_path(SRAM_LIBERTY_DIR, "--sram-liberty-dir")
        record(options)
    except RecordError as error:
        print(f"power_record: error: {error}", file=sys.stderr)
        return 1
    return 0


def read_cells(liberty, sram_liberty_dir):
    """The standard cells and the SRAMs' typical views, the SRAMs marked as macros."""
    cells = {}
    read_liberty(liberty, cells)
    if not os.path.isdir(sram_liberty_dir):
        fail(f"missing SRAM liberty folder {sram_liberty_dir}")
    for entry in sorted(os.listdir(sram_liberty_dir)):
        if entry.endswith("_typ_1p20V_25C.lib"):
            read_liberty(os.path.join(sram_liberty_dir, entry), cells)
    for name, cell in cells.items():
        if name.startswith("RM_IHPSG13"):
            cell["kind"] = "macro"
    return cells


def kit_path(relative, option):
    root = os.environ.get("PDK_ROOT")
    if not root:
        fail(f"PDK_ROOT is not set, so give {option} or set PDK_ROOT to the folder that holds ihp-sg13g2")
    return os.path.join(root, relative)


def record(options):
    os.makedirs(options.out, exist_ok=True)

    # Read the inputs
    progress("reading liberty")
    cells = read_cells(options.liberty, options.sram_liberty_dir)
    progress("reading power table")
    instances = read_instances(os.path.join(options.signoff, "power", "instances.tsv"))
    progress("reading activity")
    activity = read_activity(os.path.join(options.signoff, "activity", "activity.tcl"))
    report_path = os.path.join(options.signoff, "report.json")
    if not os.path.isfile(report_path):
        fail(f"missing {report_path}")
    with open(report_path) as handle:
        figures = json.load(handle)["figures"]
    progress("reading layout")
    components, ports, nets = read_def(options.layout)
    design = Design(components, ports, nets, cells)

    # Match the layout to the power table
    missing = sorted(set(components) - set(instances))
    extra = sorted(set(instances) - set(components))
    if missing or extra:
        fail(f"{len(missing)} layout instances lack a power row (e.g. {missing[:3]}), "
             f"{len(extra)} power rows are not in the layout (e.g. {extra[:3]})")
    for inst, master in components.items():
        if instances[inst]["cell"] != master:
            fail(f"{inst} is {master} in the layout and {instances[inst]['cell']} in the power table")
    if CORE_CLOCK not in activity:
        fail(f"activity lacks {CORE_CLOCK}")
    core_toggles = activity[CORE_CLOCK][0]
    core_cycles = core_toggles / 2

    def area(inst):
        value = design.master(inst)["area"]
        if value is None:
            fail(f"no area for {components[inst]}")
        return value

    def toggles(inst, pin):
        key = f"{inst}.{pin}"
        if key not in activity:
            fail(f"activity lacks {key}")
        return activity[key]

    def net_probability(net):
        source = design.driver.get(net)
        if source is None:
            return None
        key = source[1] if source[0] == "PIN" else f"{source[0]}.{source[1]}"
        return activity.get(key, (None, None))[1]

    # Kind of every instance
    progress("classifying instances")
    kind_of = {}
    unclassified = []
    for inst, master in components.items():
        function = design.kind[inst]
        prefix = prefix_of(inst)
        if function == "fill":
            kind_of[inst] = "fill (excluded)"
        elif function == "macro":
            kind_of[inst] = "SRAM macro"
        elif function == "sequential":
            kind_of[inst] = f"scan flop {master}"
        elif function == "clock_gate":
            kind_of[inst] = "clock gate"
        elif function == "tie":
            kind_of[inst] = "tie cell"
        elif inst.startswith("spare_"):
            kind_of[inst] = f"spare ({function})"
        elif prefix == "synthesis":
            kind_of[inst] = {"logic": "logic (multi-input)", "inverter": "inverter (synthesis)",
                             "buffer": "buffer (synthesis)"}.get(function)
        elif prefix is not None:
            kind_of[inst] = f"{prefix} ({function})"
        if kind_of.get(inst) is None:
            kind_of[inst] = "unclassified"
            unclassified.append(inst)

    # Table a: kind
    by_kind = collections.defaultdict(new_total)
    by_kind_master = collections.defaultdict(new_total)
    for inst in components:
        add(by_kind[kind_of[inst]], inst, instances, area(inst))
        add(by_kind_master[(kind_of[inst], components[inst])], inst, instances, area(inst))
    counted = [kind for kind in by_kind if kind != "fill (excluded)"]
    grand = new_total()
    for kind in counted:
        for key in grand:
            grand[key] += by_kind[kind][key]
    std_area = sum(by_kind[kind]["area"] for kind in counted if kind != "SRAM macro")
    rows = [[kind] + money(by_kind[kind]) + [f"{100 * by_kind[kind]['total'] / grand['total']:.2f}"]
            for kind in sorted(counted, key=lambda kind: -by_kind[kind]["total"])]
    rows.append(["all but fill"] + money(grand) + ["100.00"])
    rows.append(["fill (excluded)"] + money(by_kind["fill (excluded)"]) + [""])
    write_csv(os.path.join(options.out, "kind.csv"), ["kind"] + POWER_HEADER + ["power_pct"], rows)
    write_csv(os.path.join(options.out, "kind_master.csv"), ["kind", "master"] + POWER_HEADER,
              [[kind, master] + money(total) for (kind, master), total in sorted(by_kind_master.items())])

    # Reset bypass multiplexers
    progress("finding the reset bypass")
    bypass = set()
    for inst in components:
        if design.kind[inst] != "logic":
            continue
        roots = [design.trace_up(design.pins[inst][pin])[0] for pin in design.input_pins(inst)]
        from_test = any(root == ("PIN", "test_mode") for root in roots)
        from_sync = any(root and root[0].startswith("u_reset_") and ".stage2" in root[0] for root in roots)
        if from_test and from_sync:
            bypass.add(inst)

    # Table b: unit by connectivity
    progress("attributing logic to units")
    endpoint_kinds = ("sequential", "clock_gate", "macro")
    reach = {}
    visiting = set()

    def reach_of(start):
        stack = [(start, False)]
        while stack:
            inst, expanded = stack.pop()
            if inst in reach or (inst in visiting and not expanded):
                continue
            visiting.add(inst)
            followers = []
            for net in design.output_nets(inst):
                for load, pin in design.loads[net]:
                    if load != "PIN" and design.kind[load] not in endpoint_kinds:
                        followers.append(load)
            if not expanded:
                stack.append((inst, True))
                for follower in followers:
                    if follower not in reach and follower not in visiting:
                        stack.append((follower, False))
                continue
            units = set()
            for net in design.output_nets(inst):
                for load, pin in design.loads[net]:
                    if load == "PIN":
                        units.add("output ports")
                    elif design.kind[load] in endpoint_kinds:
                        units.add(unit_of(load) or "top")
                    else:
                        units |= reach.get(load, set())
            reach[inst] = frozenset(units)
        return reach[start]

    unit_of_inst = {}
    for inst in components:
        if kind_of[inst] == "fill (excluded)":
            continue
        named = unit_of(inst) if "." in inst else None
        if named:
            unit_of_inst[inst] = named
            continue
        units = reach_of(inst)
        if len(units) == 1:
            unit_of_inst[inst] = next(iter(units))
        elif not units:
            unit_of_inst[inst] = "no load"
        else:
            unit_of_inst[inst] = SEVERAL

    unit_columns = ["flops", "clock gates", "SRAM macros", "tie cells", "logic", "clock tree", "buffers and inverters"]

    def unit_column(inst):
        function = design.kind[inst]
        if inst.startswith(CLOCK_PREFIXES):
            return "clock tree"
        if function == "sequential":
            return "flops"
        if function == "clock_gate":
            return "clock gates"
        if function == "macro":
            return "SRAM macros"
        if function == "tie":
            return "tie cells"
        if function in ("buffer", "inverter"):
            return "buffers and inverters"
        return "logic"

    by_unit = collections.defaultdict(lambda: collections.defaultdict(new_total))
    for inst, unit in unit_of_inst.items():
        add(by_unit[unit][unit_column(inst)], inst, instances, area(inst))
    rows = []
    for unit in sorted(by_unit, key=lambda unit: -sum(t["total"] for t in by_unit[unit].values())):
        columns = by_unit[unit]
        row = [unit]
        for column in unit_columns:
            row += [columns[column]["cells"], f"{columns[column]['area']:.1f}", f"{columns[column]['total'] * 1e3:.4f}"]
        row.append(f"{sum(t['total'] for t in columns.values()) * 1e3:.4f}")
        rows.append(row)
    header = ["unit"]
    for column in unit_columns:
        name = column.replace(" ", "_")
        header += [f"{name}_cells", f"{name}_area_um2", f"{name}_mw"]
    write_csv(os.path.join(options.out, "unit.csv"), header + ["total_mw"], rows)
    several = collections.defaultdict(new_total)
    for inst, unit in unit_of_inst.items():
        if unit == SEVERAL:
            key = "+".join(sorted(reach[inst])) if len(reach[inst]) <= 4 else f"{len(reach[inst])} units"
            add(several[key], inst, instances, area(inst))
    write_csv(os.path.join(options.out, "unit_several.csv"), ["units reached"] + POWER_HEADER,
              [[key] + money(total) for key, total in sorted(several.items(), key=lambda item: -item[1]["total"])])

    # Table c: register groups and their hold multiplexers
    progress("finding hold multiplexers")
    flops = [inst for inst in components if design.kind[inst] == "sequential"]
    groups = collections.defaultdict(list)
    for inst in flops:
        groups[register_group(inst)].append(inst)

    def hold_mux(flop):
        # Collect the logic in front of D that sees the flop's own Q, up to two cells deep
        own = {design.pins[flop].get(pin) for pin in ("Q", "Q_N")} - {None}
        if "D" not in design.pins[flop]:
            return None
        source, chain, parity = design.trace_up(design.pins[flop]["D"])
        if source is None or source[0] == "PIN" or design.kind[source[0]] != "logic":
            return None
        top = source[0]
        cone = {}
        pending = [(top, 0)]
        feedback = False
        while pending:
            inst, depth = pending.pop()
            if inst in cone:
                continue
            wiring = {}
            for pin in design.input_pins(inst):
                root, path, pin_parity = design.trace_up(design.pins[inst][pin])
                hit = own & set(path)
                if hit:
                    feedback = True
                    wiring[pin] = ("leaf", next(iter(hit)), pin_parity)
                    continue
                wiring[pin] = ("leaf", path[-1], pin_parity)
                if depth < 1 and root and root[0] != "PIN" and design.kind[root[0]] == "logic":
                    sees_q = any(own & set(design.trace_up(design.pins[root[0]][inner])[1])
                                 for inner in design.input_pins(root[0]))
                    if sees_q:
                        wiring[pin] = ("cell", root[0], pin_parity)
                        pending.append((root[0], depth + 1))
            cone[inst] = wiring
        if not feedback:
            return None
        leaves = sorted({item[1] for wiring in cone.values() for item in wiring.values() if item[0] == "leaf"})
        inverted = design.pins[flop].get("Q_N")
        q_nets = {net: int(net == inverted) for net in leaves if net in own}
        return {"top": top, "cone": cone, "leaves": leaves, "q": q_nets}

    def cone_value(hit, values, inst=None):
        inst = inst or hit["top"]
        pins = {}
        for pin, (kind, target, parity) in hit["cone"][inst].items():
            value = values[target] if kind == "leaf" else cone_value(hit, values, target)
            pins[pin] = value ^ parity
        tree = design.master(inst)["pins"][design.output_pin(inst)].get("tree")
        if tree is None:
            fail(f"no function for {components[inst]}")
        return evaluate(tree, pins)

    def load_select(hit):
        # Find a leaf net that makes the cone ignore Q at one value and follow Q at the other
        others = [net for net in hit["leaves"] if net not in hit["q"]]
        if len(others) > 10:
            return None
        for candidate in others:
            rest = [net for net in others if net != candidate]
            behaviour = {}
            for enable in (0, 1):
                loads = holds = True
                for code in range(1 << len(rest)):
                    values = {net: (code >> index) & 1 for index, net in enumerate(rest)}
                    values[candidate] = enable
                    outputs = set()
                    for q in (0, 1):
                        for net, inversion in hit["q"].items():
                            values[net] = q ^ inversion
                        outputs.add(cone_value(hit, values))
                    if len(outputs) == 1:
                        holds = False
                    else:
                        loads = False
                behaviour[enable] = "load" if loads else "hold" if holds else "mixed"
            for enable in (0, 1):
                if behaviour[enable] == "load" and behaviour[1 - enable] == "hold":
                    return candidate, enable
        return None

    feedback_muxes = {}
    group_rows = []
    group_status = collections.Counter()
    for group, bits in sorted(groups.items()):
        enabled = [inst for inst in bits if "$_DFFE_" in inst]
        power = sum(instances[inst]["total"] for inst in bits)
        clock_duty = sum(toggles(inst, "CLK")[0] for inst in bits) / len(bits) / core_toggles
        q_rate = sum(toggles(inst, "Q")[0] for inst in bits) / len(bits) / CORE_HZ
        load_rate = ""
        enable_net = ""
        method = "no enable so loads on every clock edge"
        if enabled:
            rates = []
            selects = set()
            muxes = 0
            for inst in enabled:
                hit = hold_mux(inst)
                if not hit:
                    continue
                muxes += 1
                for cell in hit["cone"]:
                    feedback_muxes[cell] = unit_of(inst)
                select = load_select(hit)
                if not select:
                    continue
                probability = net_probability(select[0])
                if probability is None:
                    fail(f"no activity for the select net {select[0]} of {inst}")
                rates.append(probability if select[1] else 1 - probability)
                selects.add(select[0] if select[1] else f"!{select[0]}")
            if rates:
                load_rate = f"{sum(rates) / len(rates):.6f}"
                enable_net = " ".join(sorted(selects)) if len(selects) <= 2 else f"{len(selects)} nets"
            if len(rates) == len(enabled):
                method = "select of the hold multiplexer on every bit"
                group_status["select found on every bit"] += 1
            elif rates:
                method = f"select found on {len(rates)} of {len(enabled)} bits (mean of those)"
                group_status["select found on some bits"] += 1
            elif muxes:
                method = f"hold multiplexer on {muxes} of {len(enabled)} bits with no clean select"
                group_status["no clean select"] += 1
            else:
                method = "no hold multiplexer found"
                group_status["no hold multiplexer"] += 1
        else:
            group_status["no enable"] += 1
        group_rows.append([unit_of(bits[0]), group, len(bits), len(enabled), f"{power * 1e3:.4f}",
                           f"{sum(area(inst) for inst in bits):.1f}", f"{clock_duty:.4f}", f"{q_rate:.5f}",
                           load_rate, enable_net, method])
    group_rows.sort(key=lambda row: -float(row[4]))
    write_csv(os.path.join(options.out, "register_group.csv"),
              ["unit", "group", "bits", "enable_bits", "power_mw", "area_um2", "clock_duty",
               "q_transitions_per_cycle", "load_rate", "select_net", "method"], group_rows)

    # Table d: hold multiplexers by unit
    by_mux_unit = collections.defaultdict(new_total)
    for mux, unit in feedback_muxes.items():
        add(by_mux_unit[unit], mux, instances, area(mux))
    write_csv(os.path.join(options.out, "hold_mux.csv"), ["unit"] + POWER_HEADER,
              [[unit] + money(total) for unit, total in sorted(by_mux_unit.items(), key=lambda item: -item[1]["area"])])

    # Table e: repeaters by cause
    progress("tracing buffers and inverters to their roots")

    def cause_of(inst):
        if inst.startswith("hold"):
            return "hold repair"
        inputs = design.input_pins(inst)
        source, chain, parity = design.trace_up(design.pins[inst][inputs[0]])
        if source is None:
            return "undriven"
        root, pin = source
        if root == "PIN":
            if pin in RESET_PORTS:
                return "reset tree"
            if pin == "scan_en":
                return "scan enable"
            if pin.startswith("clk_"):
                return "clock tree"
            return "input ports"
        function = design.kind[root]
        if function == "tie":
            return "tie cell"
        if root in bypass or (root.startswith("u_reset_") and ".stage2" in root):
            return "reset tree"
        if root.startswith(CLOCK_PREFIXES) or function == "clock_gate":
            return "clock tree"
        if root.startswith("hold"):
            return "hold repair"
        if function == "macro":
            return "SRAM outputs"
        if function == "sequential":
            if root.startswith("u_code."):
                return "code chips"
            if re.match(r"u_correlator\d\.(window|chip_)", root) or re.match(r"u_buffer\d\.read_word", root):
                return "sample window"
            return "other registers"
        return "other logic"

    cause_table = collections.defaultdict(new_total)
    cause_totals = collections.defaultdict(new_total)
    repeaters = [inst for inst in components if design.is_repeater(inst) and not inst.startswith(CLOCK_PREFIXES)]
    root_table = collections.defaultdict(new_total)
    for inst in repeaters:
        reason = cause_of(inst)
        prefix = prefix_of(inst) or "other"
        add(cause_table[(prefix, reason)], inst, instances, area(inst))
        add(cause_totals[reason], inst, instances, area(inst))
        source = design.trace_up(design.pins[inst][design.input_pins(inst)[0]])[0]
        if source is None or source[0] == "PIN":
            root = f"port {source[1]}" if source else "undriven"
        elif design.kind[source[0]] == "sequential":
            root = register_group(source[0])
        else:
            root = f"{design.kind[source[0]]} in {unit_of_inst.get(source[0], 'top')}"
        add(root_table[(reason, root)], inst, instances, area(inst))
    write_csv(os.path.join(options.out, "repeater_cause.csv"), ["prefix", "cause"] + POWER_HEADER,
              [[prefix, reason] + money(total) for (prefix, reason), total in
               sorted(cause_table.items(), key=lambda item: -item[1]["total"])])
    write_csv(os.path.join(options.out, "repeater_root.csv"), ["cause", "root"] + POWER_HEADER,
              [[reason, root] + money(total) for (reason, root), total in
               sorted(root_table.items(), key=lambda item: -item[1]["total"])])
    write_csv(os.path.join(options.out, "repeater_cause_total.csv"), ["cause"] + POWER_HEADER,
              [[reason] + money(total) for reason, total in sorted(cause_totals.items(), key=lambda item: -item[1]["total"])])

    # Tie cells and what they tie
    ties = [inst for inst in components if design.kind[inst] == "tie"]
    fanout = collections.Counter()
    tied = collections.Counter()
    for inst in ties:
        loads = [load for net in design.output_nets(inst) for load in design.loads[net]]
        fanout[len(loads)] += 1
        for load, pin in loads:
            if load == "PIN":
                tied[("output port", pin)] += 1
                continue
            function = design.kind[load]
            if function == "sequential":
                tied[("flop", pin)] += 1
            elif function == "macro":
                tied[("SRAM", re.sub(r"\[\d+\]$", "", pin))] += 1
            elif function in ("buffer", "inverter"):
                tied[("buffer or inverter", "A")] += 1
            else:
                tied[(function, "input")] += 1
    write_csv(os.path.join(options.out, "tie_fanout.csv"), ["loads", "tie_cells"], sorted(fanout.items()))
    write_csv(os.path.join(options.out, "tie_pins.csv"), ["load", "pin", "count"],
              [[load, pin, count] for (load, pin), count in tied.most_common()])

    # Table f: SRAM access
    sram_rows = []
    for inst in sorted(inst for inst in components if design.kind[inst] == "macro"):
        clock = toggles(inst, "A_CLK")[0] / 2
        enable = toggles(inst, "A_MEN")[1]
        write = toggles(inst, "A_WEN")[1]
        read = toggles(inst, "A_REN")[1]
        accesses = clock * enable * min(1.0, write + read)
        power = instances[inst]
        energy = power["total"] / accesses * 1e12 if accesses else None
        sram_rows.append([inst, f"{power['internal'] * 1e3:.4f}", f"{power['switching'] * 1e3:.5f}",
                          f"{power['leakage'] * 1e3:.5f}", f"{power['total'] * 1e3:.4f}",
                          f"{clock / core_cycles:.5f}", f"{enable:.5f}", f"{write:.5f}", f"{read:.5f}",
                          f"{accesses / 1e6:.4f}", f"{power['total'] / clock * 1e12:.3f}" if clock else "",
                          f"{energy:.3f}" if energy else ""])
    write_csv(os.path.join(options.out, "sram.csv"),
              ["instance", "internal_mw", "switching_mw", "leakage_mw", "total_mw", "clock_edges_per_core_cycle",
               "men_high", "wen_high", "ren_high", "accesses_per_us", "energy_per_clock_pj", "energy_per_access_pj"],
              sram_rows)

    # Table g: repeaters between test_mode, the bypass and RESET_B
    progress("walking the test_mode cone")

    def repeater_cone(starts, is_target):
        cone = set()
        targets = set()
        seen = set()
        pending = list(starts)
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for load, pin in design.loads[net]:
                if load != "PIN" and design.is_repeater(load):
                    cone.add(load)
                    pending.extend(design.output_nets(load))
        memo = {}

        def reaches(inst):
            if inst not in memo:
                memo[inst] = False
                found = False
                for net in design.output_nets(inst):
                    for load, pin in design.loads[net]:
                        if load != "PIN" and is_target(load, pin):
                            found = True
                            targets.add((load, pin))
                        elif load in cone and reaches(load):
                            found = True
                memo[inst] = found
            return memo[inst]

        return {inst for inst in cone if reaches(inst)}, targets

    test_nets = [net for net, source in design.driver.items() if source == ("PIN", "test_mode")]
    bypass_nets = [net for mux in bypass for net in design.output_nets(mux)]
    to_bypass, bypass_pins = repeater_cone(test_nets, lambda load, pin: load in bypass)
    to_reset, reset_pins = repeater_cone(
        bypass_nets, lambda load, pin: design.kind[load] == "sequential" and pin == "RESET_B")
    test_table = collections.defaultdict(new_total)
    for side, members in (("test_mode to bypass", to_bypass), ("bypass to RESET_B", to_reset)):
        for inst in members:
            add(test_table[(side, prefix_of(inst) or "other")], inst, instances, area(inst))
    direct = sum(1 for net in bypass_nets for load, pin in design.loads[net] if load != "PIN" and pin == "RESET_B")
    all_resets = sum(1 for inst in flops if "RESET_B" in design.pins[inst])
    write_csv(os.path.join(options.out, "test_mode_path.csv"), ["segment", "prefix"] + POWER_HEADER,
              [[side, prefix] + money(total) for (side, prefix), total in
               sorted(test_table.items(), key=lambda item: (item[0][0], -item[1]["total"]))])

    # Unclassified instances
    write_csv(os.path.join(options.out, "unclassified.csv"), ["instance", "cell"],
              [[inst, components[inst]] for inst in sorted(unclassified)])

    # Summary
    print()
    print(f"power rows {len(instances)}, layout instances {len(components)}, nets {len(nets)}")
    print(f"power without fill {grand['total'] * 1e3:.3f} mW (report {figures.get('power_mw', float('nan')):.3f} mW)")
    print(f"standard-cell area without fill {std_area:.1f} um2 (report {figures.get('cell_area_um2', float('nan')):.1f} um2)")
    print("by kind (cells, area um2, mW):")
    for kind in sorted(counted, key=lambda kind: -by_kind[kind]["total"])[:12]:
        total = by_kind[kind]
        print(f"  {kind:40s} {total['cells']:6d} {total['area']:11.1f} {total['total'] * 1e3:8.3f}")
    print("by unit (mW):")
    for row in rows_by_unit(by_unit)[:14]:
        print(f"  {row[0]:40s} {row[1]:8.3f}")
    print(f"register groups: {dict(group_status)}")
    print(f"hold multiplexers: {len(feedback_muxes)} cells, "
          f"{sum(area(mux) for mux in feedback_muxes):.1f} um2")
    print(f"reset bypass cells: {sorted(bypass)}")
    print("buffers and inverters by cause (cells, area um2, mW):")
    for reason, total in sorted(cause_totals.items(), key=lambda item: -item[1]["total"]):
        print(f"  {reason:40s} {total['cells']:6d} {total['area']:11.1f} {total['total'] * 1e3:8.3f}")
    print(f"tie cells {len(ties)}, loads per tie {dict(sorted(fanout.items()))}")
    test_cells = sum(total["cells"] for total in test_table.values())
    test_area = sum(total["area"] for total in test_table.values())
    test_power = sum(total["total"] for total in test_table.values())
    print(f"test_mode cone: {test_cells} repeaters, {test_area:.1f} um2, {test_power * 1e3:.3f} mW, "
          f"{len(reset_pins)} of {all_resets} RESET_B pins through repeaters, {direct} driven by the bypass directly")
    print(f"unclassified instances: {len(unclassified)}")
    print(f"tables written to {options.out}")
    if unclassified:
        fail(f"{len(unclassified)} instances could not be classified, listed in unclassified.csv")


def rows_by_unit(by_unit):
    rows = [(unit, sum(t["total"] for t in columns.values()) * 1e3) for unit, columns in by_unit.items()]
    return sorted(rows, key=lambda row: -row[1])


if __name__ == "__main__":
    sys.exit(main())
