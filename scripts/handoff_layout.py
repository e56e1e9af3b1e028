#!/usr/bin/env python3
"""Hand-off abstract against the integration notes and the GDS."""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db

BLOCK = "bearing_prach"
BLOCKED_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1")
PIN_LAYERS = ("Metal2", "Metal3", "Metal4", "Metal5")
SUPPLY_LAYER = "TopMetal1"
FREE_LAYER = "TopMetal2"

# Signal pins by edge, as the integration notes place them
EDGES = {
    "west": ["s_axis_tdata[%d]" % bit for bit in range(16)] + ["s_axis_tvalid"] + ["s_axis_tuser[%d]" % bit for bit in range(5)],
    "east": ["report_data[%d]" % bit for bit in range(48)] + ["report_valid", "report_ready"],
    "north": ["clk_core", "clk_ring", "rst_core_n", "rst_ring_n", "ring_si", "ring_update", "ring_so", "scan_en", "test_mode"]
    + ["scan_in[%d]" % bit for bit in range(8)] + ["scan_out[%d]" % bit for bit in range(8)],
}

# Points where the chip's TopMetal2 straps cross the block's supply straps, in um
CROSSINGS = {
    "VDD": [(60.08 + 300 * k, y) for y in (100, 500, 900, 1300) for k in range(6)],
    "VSS": [(30.08 + 300 * k, y) for y in (300, 700, 1100) for k in range(6)],
}


NOTES = Path(__file__).resolve().parent.parent / "doc" / "integration.rst"
PIN_TABLE = Path(__file__).resolve().parent.parent / "flow" / "pins_release_1_2.tsv"


def expand(token):
    """Port names of a bus written name[high:low], or the name itself."""
    match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", token)
    if not match:
        return [token]
    name, high, low = match.group(1), int(match.group(2)), int(match.group(3))
    return ["%s[%d]" % (name, bit) for bit in range(high, low - 1, -1)]


def read_notes_positions(path):
    """Rows of the integration notes' pin table: edge, pin names, axis and position terms, in nm."""
    text = path.read_text()
    start = text.index("Outline and pins\n")
    table = text[text.index(".. list-table::", start):text.index("\nThe positions were read", start)]
    rows = []
    for row in re.split(r"\n   \* - ", table)[2:]:
        cells = [" ".join(cell.split()) for cell in re.split(r"\n     - ", row)]
        if len(cells) != 5:
            raise SystemExit(f"layout: FAIL, a row of the pin table in {path} has {len(cells)} cells: {row[:60]}")
        edge, pins_cell, _, position, _ = cells
        groups = [expand(token) for token in re.findall(r"``([^`]+)``", pins_cell)]
        match = re.fullmatch(r"([xy]) = (.*)", position)
        if not match or not groups:
            raise SystemExit(f"layout: FAIL, can't read the pin table row {edge} {pins_cell}: {position}")
        axis, terms = match.group(1), re.sub(r", between .*", "", match.group(2))
        number = r"(\d{1,3}(?:,\d{3})*\.\d+)"

        def nm(text):
            return round(float(text.replace(",", "")) * 1000)

        names = [name for group in groups for name in group]
        ordered = re.fullmatch(number + " to " + number + r", in that order, ([\d.]+) um apart", terms)
        if ordered:
            first, step = nm(ordered.group(1)), nm(ordered.group(3))
            if first + step * (len(names) - 1) != nm(ordered.group(2)):
                raise SystemExit(f"layout: FAIL, the pin table row {pins_cell} does not add up")
            rows.append((edge, axis, [("at", [name], first + step * k) for k, name in enumerate(names)]))
            continue
        # Terms are single positions or spans "a to b", separated by ", " (a comma inside a number groups thousands)
        term = number + "(?: to " + number + ")?"
        if not re.fullmatch(term + "(?:, " + term + ")*", terms):
            raise SystemExit(f"layout: FAIL, can't read the pin table row {edge} {pins_cell}: {position}")
        found = re.findall(term, terms)
        if len(found) == len(groups) and all(end or len(group) == 1 for group, (_, end) in zip(groups, found)):
            items = [("span", group, (nm(low), nm(end))) if end else ("at", group, nm(low))
                     for group, (low, end) in zip(groups, found)]
        elif len(found) == len(names) and not any(end for _, end in found):
            items = [("at", [name], nm(low)) for name, (low, _) in zip(names, found)]
        else:
            raise SystemExit(f"layout: FAIL, can't pair the pins and positions of {edge} {pins_cell}: {position}")
        rows.append((edge, axis, items))
    if not rows:
        raise SystemExit(f"layout: FAIL, no pin table in {path}")
    return rows


def read_pin_table(path):
    """The flow's fixed pins: name to layer, centre and size in nm."""
    pins = {}
    for line in path.read_text().splitlines():
        if not line or line.startswith("#"):
            continue
        name, layer, *numbers = line.split("\t")
        if len(numbers) != 4:
            raise SystemExit(f"layout: FAIL, can't read {path}: {line}")
        pins[name] = (layer, *[round(float(value) * 1000) for value in numbers])
    if not pins:
        raise SystemExit(f"layout: FAIL, no pins in {path}")
    return pins


class Checks:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, faults, figure=""):
        if faults:
            self.failed += 1
            print(f"layout: FAIL {name}: {len(faults)} fault(s)")
            for fault in faults[:10]:
                print(f"layout:   {fault}")
        else:
            self.passed += 1
            print(f"layout: pass {name}{': ' + figure if figure else ''}")


def read_lef(path):
    """MACRO size, pins with their use and port shapes, and obstructions, in database units of 1 nm."""
    macro = {"size": None, "origin": (0, 0), "pins": {}, "obstructions": []}
    words = path.read_text().replace(";", " ; ").split()
    position = 0
    inside = False
    pin = None
    layer = None
    section = None

    def number(text):
        return round(float(text) * 1000)

    while position < len(words):
        word = words[position]
        if word == "MACRO":
            inside = words[position + 1] == BLOCK
            position += 2
            continue
        if not inside:
            position += 1
            continue
        if word == "SIZE":
            macro["size"] = (number(words[position + 1]), number(words[position + 3]))
            position += 4
        elif word == "ORIGIN":
            macro["origin"] = (number(words[position + 1]), number(words[position + 2]))
            position += 3
        elif word == "PIN":
            pin = words[position + 1]
            macro["pins"][pin] = {"use": "SIGNAL", "direction": None, "shapes": []}
            section = "pin"
            position += 2
        elif word == "USE" and section == "pin":
            macro["pins"][pin]["use"] = words[position + 1]
            position += 2
        elif word == "DIRECTION" and section == "pin":
            macro["pins"][pin]["direction"] = words[position + 1]
            position += 2
        elif word == "OBS":
            section = "obs"
            position += 1
        elif word == "LAYER":
            layer = words[position + 1]
            position += 2
        elif word == "RECT":
            box = tuple(number(value) for value in words[position + 1:position + 5])
            if section == "pin":
                macro["pins"][pin]["shapes"].append((layer, box))
            elif section == "obs":
                macro["obstructions"].append((layer, box))
            position += 5
        elif word == "POLYGON":
            raise SystemExit(f"layout: FAIL, {path} has a POLYGON, which this check can't read")
        elif word == "END" and position + 1 < len(words) and words[position + 1] == BLOCK:
            break
        else:
            position += 1
    if macro["size"] is None:
        raise SystemExit(f"layout: FAIL, no MACRO {BLOCK} with a SIZE in {path}")
    return macro


def read_layer_map(path):
    """Pin and label layer numbers by metal name, from the platform's stream map."""
    pins = {}
    labels = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) != 4 or line.startswith("#"):
            continue
        name, purpose, layer, datatype = fields
        if purpose == "PIN,LEFPIN":
            pins[name] = (int(layer), int(datatype))
        elif name == "NAME" and purpose.endswith("/PIN"):
            labels[purpose.split("/")[0]] = (int(layer), int(datatype))
    return pins, labels


def read_gds(path, pins, labels):
    """Outline and the top cell's pin shapes, each named by the label that stands on it."""
    layout = db.Layout()
    layout.read(str(path))
    top = layout.cell(BLOCK)
    if top is None:
        raise SystemExit(f"layout: FAIL, no cell {BLOCK} in {path}")
    scale = layout.dbu * 1000
    outline = None
    boundary = layout.find_layer(189, 4)
    if boundary is not None:
        for shape in top.shapes(boundary).each():
            box = shape.bbox()
            outline = tuple(round(value * scale) for value in (box.left, box.bottom, box.right, box.top))
    found = []
    for metal, (layer, datatype) in pins.items():
        shape_layer = layout.find_layer(layer, datatype)
        label_layer = layout.find_layer(*labels[metal]) if metal in labels else None
        if shape_layer is None:
            continue
        boxes = [shape.bbox() for shape in top.shapes(shape_layer).each() if not shape.is_text()]
        texts = [] if label_layer is None else [shape.text for shape in top.shapes(label_layer).each() if shape.is_text()]
        named = {}
        for text in texts:
            point = text.trans.disp
            for index, box in enumerate(boxes):
                if box.contains(db.Point(point.x, point.y)):
                    named[index] = text.string
        for index, box in enumerate(boxes):
            rect = tuple(round(value * scale) for value in (box.left, box.bottom, box.right, box.top))
            found.append((named.get(index), metal, rect))
    return outline, found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", type=Path, required=True)
    parser.add_argument("--gds", type=Path, required=True)
    parser.add_argument("--map", type=Path, required=True, help="the platform's stream layer map")
    arguments = parser.parse_args()

    checks = Checks()
    print(f"layout: {arguments.lef} against the integration notes and {arguments.gds}")
    macro = read_lef(arguments.lef)
    width, height = macro["size"]
    pins = macro["pins"]
    print(f"layout: LEF outline {width / 1000:.2f} x {height / 1000:.2f} um, {len(pins)} pins, "
          f"{len(macro['obstructions'])} obstruction shapes")

    # Pins on their edges and layers
    expected = {name: edge for edge, names in EDGES.items() for name in names}
    signals = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    faults = [f"{name} missing" for name in expected if name not in signals]
    faults += [f"{name} is not a port of the block" for name in signals if name not in expected]
    checks.check("signal pin names", faults, f"{len(signals)} of {len(expected)}")

    faults = []
    for name, pin in signals.items():
        if name not in expected:
            continue
        if not pin["shapes"]:
            faults.append(f"{name} has no shape")
        for layer, (left, bottom, right, top) in pin["shapes"]:
            if layer not in PIN_LAYERS:
                faults.append(f"{name} on {layer}")
            edge = expected[name]
            on_edge = {"west": left == 0, "east": right == width, "north": top == height}[edge]
            if not on_edge:
                faults.append(f"{name} at ({left / 1000}, {bottom / 1000}) is off the {edge} edge")
    layers = sorted({layer for pin in signals.values() for layer, _ in pin["shapes"]})
    checks.check("signal pins on their edges and layers", faults, f"layers {', '.join(layers)}")

    # Pin centres against the integration notes' table and the flow's fixed pins
    centres = {}
    for name, pin in signals.items():
        if len(pin["shapes"]) == 1:
            layer, (left, bottom, right, top) = pin["shapes"][0]
            centres[name] = (layer, (left + right) // 2, (bottom + top) // 2, right - left, top - bottom)
    faults = [f"{name} has {len(pin['shapes'])} shapes" for name, pin in signals.items() if name not in centres]
    rows = read_notes_positions(NOTES)
    listed = set()
    for edge, axis, items in rows:
        index = 1 if axis == "x" else 2
        for kind, names, where in items:
            listed.update(names)
            values = [centres[name][index] for name in names if name in centres]
            faults += [f"{name} in the notes' table, not in the LEF" for name in names if name not in centres]
            if kind == "at" and values and values[0] != where:
                faults.append(f"{names[0]} at {axis} = {values[0] / 1000:.3f}, the notes give {where / 1000:.3f}")
            if kind == "span" and values and (min(values) != where[0] or max(values) != where[1]):
                faults.append(f"{names[0]}.. span {axis} = {min(values) / 1000:.3f} to {max(values) / 1000:.3f}, "
                              f"the notes give {where[0] / 1000:.3f} to {where[1] / 1000:.3f}")
    faults += [f"{name} is not in the notes' table" for name in signals if name not in listed]
    checks.check("signal pin positions against the integration notes' pin table", faults,
                 f"{len(listed)} pins in {len(rows)} rows")

    fixed = read_pin_table(PIN_TABLE)
    faults = [f"{name}: LEF {centres.get(name)}, table {fixed.get(name)}" for name in sorted(set(fixed) | set(centres))
              if centres.get(name) != fixed.get(name)]
    checks.check(f"signal pin layers, centres and sizes against {PIN_TABLE.name}", faults,
                 f"{len(fixed)} pins equal to the nanometre")

    # Supply straps
    faults = []
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = pins.get(name)
        if pin is None:
            faults.append(f"{name} missing")
            continue
        if pin["use"] != use:
            faults.append(f"{name} has USE {pin['use']}")
        faults += [f"{name} shape on {layer}" for layer, _ in pin["shapes"] if layer != SUPPLY_LAYER]
        for x, y in CROSSINGS[name]:
            point = (round(x * 1000), round(y * 1000))
            if not any(left <= point[0] <= right and bottom <= point[1] <= top
                       for layer, (left, bottom, right, top) in pin["shapes"] if layer == SUPPLY_LAYER):
                faults.append(f"{name} has no strap at the crossing ({x:.2f}, {y})")
    straps = sum(len(pins[name]["shapes"]) for name in ("VDD", "VSS") if name in pins)
    checks.check("VDD and VSS as TopMetal1 pins under every crossing", faults,
                 f"{straps} strap shapes, {sum(len(points) for points in CROSSINGS.values())} crossings")

    # Obstructions over the whole block, nothing on TopMetal2
    faults = []
    for layer in BLOCKED_LAYERS:
        if not any(shape_layer == layer and box == (0, 0, width, height) for shape_layer, box in macro["obstructions"]):
            faults.append(f"no {layer} obstruction over the whole block")
    faults += [f"TopMetal2 obstruction {box}" for layer, box in macro["obstructions"] if layer == FREE_LAYER]
    faults += [f"TopMetal2 shape of {name}" for name, pin in pins.items() for layer, _ in pin["shapes"] if layer == FREE_LAYER]
    checks.check("obstructions Metal1 to TopMetal1 over the block, TopMetal2 free", faults)

    # GDS against LEF
    pin_layers, label_layers = read_layer_map(arguments.map)
    outline, found = read_gds(arguments.gds, pin_layers, label_layers)
    lef_outline = (macro["origin"][0], macro["origin"][1], macro["origin"][0] + width, macro["origin"][1] + height)
    checks.check("GDS outline equals the LEF size", [] if outline == lef_outline else [f"GDS {outline}, LEF {lef_outline}"],
                 f"{width / 1000:.2f} x {height / 1000:.2f} um")

    lef_signal_shapes = {(name, layer, box) for name, pin in signals.items() for layer, box in pin["shapes"]}
    gds_signal_shapes = {(name, layer, box) for name, layer, box in found if layer != SUPPLY_LAYER}
    faults = [f"in LEF, not in GDS: {shape}" for shape in sorted(lef_signal_shapes - gds_signal_shapes, key=str)]
    faults += [f"in GDS, not in LEF: {shape}" for shape in sorted(gds_signal_shapes - lef_signal_shapes, key=str)]
    checks.check("signal pin names, layers and shapes, GDS against LEF", faults,
                 f"{len(lef_signal_shapes & gds_signal_shapes)} shapes equal")

    lef_supply = {(layer, box) for name in ("VDD", "VSS") if name in pins for layer, box in pins[name]["shapes"]}
    gds_supply = {(layer, box) for _, layer, box in found if layer == SUPPLY_LAYER}
    faults = [f"in LEF, not in GDS: {shape}" for shape in sorted(lef_supply - gds_supply)]
    faults += [f"in GDS, not in LEF: {shape}" for shape in sorted(gds_supply - lef_supply)]
    for name, layer, box in found:
        if layer == SUPPLY_LAYER and name is not None and (layer, box) not in {(shape_layer, shape) for shape_layer, shape in
                                                                               pins.get(name, {"shapes": []})["shapes"]}:
            faults.append(f"GDS label {name} stands on a strap that the LEF gives to another net")
    labelled = sorted({name for name, layer, _ in found if layer == SUPPLY_LAYER and name})
    checks.check("supply strap shapes, GDS against LEF", faults,
                 f"{len(lef_supply & gds_supply)} shapes equal, labels {', '.join(labelled) or 'none'}")

    print(f"{checks.passed} passed, {checks.failed} failed")
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
