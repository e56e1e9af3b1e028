#!/usr/bin/env python3
"""Spare cells of a placed or routed DEF: their count, area and leakage by kind, and for each kind the largest distance
from a standard cell to its nearest spare of that kind.

Spares are the instances named spare_<cluster>_<kind>_<index> by flow/spare_cells.tcl; a spare flop's kind names its
clock domain. Distances are Manhattan, between cell centres, in um. They are measured from every standard cell that has
a logic function (fill, decap and antenna cells and the spares themselves left out); for the clk_ring flops, from the
registers of the ring domain alone (instances under u_ring and u_reset_ring), since only those can use them. The
clk_core flops, which stand only where clk_core's ungated branch runs, are measured from all cells and also from the
registers of the units that hold that branch's registers (u_buffer0, u_buffer1, u_sequencer, u_control and the report
queue). Leakage
is the Liberty's cell_leakage_power of the typical corner, the corner of sign-off's power figure.
"""

import argparse
import collections
import os
import re
import sys

import numpy

SPARE = re.compile(r"spare_(\d+)_(.+)_(\d+)$")
PHYSICAL = re.compile(r"sg13g2_(fill|decap|antenna)")
RING = re.compile(r"(u_ring|u_reset_ring)\.")
UNGATED_UNITS = re.compile(r"(u_buffer0|u_buffer1|u_sequencer|u_control|u_back_end\.u_queue)\..*\$_")
STDCELL_LEF = "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"
TYPICAL_LIBERTY = "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"


def fail(message):
    sys.exit(f"spare_distance: error: {message}")


def read_sizes(path):
    sizes = {}
    macro = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[macro] = (float(words[1]), float(words[3].rstrip(";")))
    if not sizes:
        fail(f"no cell size in {path}")
    return sizes


def read_leakage(path, masters):
    leakage = {}
    cell = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r"\s*cell_leakage_power\s*:\s*([-0-9.eE+]+)", line)
            if match and cell in masters and cell not in leakage:
                leakage[cell] = float(match.group(1))
    missing = sorted(set(masters) - set(leakage))
    if missing:
        fail(f"no cell_leakage_power for {', '.join(missing)} in {path}")
    units = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*leakage_power_unit\s*:\s*\"?1?([munp]W)\"?", line)
            if match:
                units = match.group(1)
                break
    if units is None:
        fail(f"no leakage_power_unit in {path}")
    scale = {"mW": 1e6, "uW": 1e3, "nW": 1.0, "pW": 1e-3}[units]
    return {cell: value * scale for cell, value in leakage.items()}


def read_components(path):
    units = None
    cells = []
    in_components = False
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            if re.match(r"\s*COMPONENTS \d+", line):
                in_components = True
                continue
            if in_components and line.strip().startswith("END COMPONENTS"):
                break
            if in_components:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    cells.append((match.group(1).replace("\\", ""), match.group(2), int(match.group(4)), int(match.group(5))))
                elif line.strip().startswith("-"):
                    fail(f"{path}: cannot read component line {line.strip()[:80]!r}")
    if units is None or not cells:
        fail(f"{path}: no units or no placed components")
    return units, cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", help=f"default $PDK_ROOT/{STDCELL_LEF}")
    parser.add_argument("--liberty", help=f"default $PDK_ROOT/{TYPICAL_LIBERTY}")
    options = parser.parse_args()
    root = os.environ.get("PDK_ROOT", "/opt/pdk")
    sizes = read_sizes(options.lef or os.path.join(root, STDCELL_LEF))
    units, components = read_components(options.layout)

    spares = collections.defaultdict(list)
    masters = {}
    logic = []
    ring = []
    ungated = []
    for name, master, x, y in components:
        if master not in sizes:
            continue
        width, height = sizes[master]
        centre = (x / units + width / 2, y / units + height / 2)
        match = SPARE.match(name)
        if match:
            kind = match.group(2)
            spares[kind].append(centre)
            masters[kind] = master
            continue
        if PHYSICAL.match(master):
            continue
        logic.append(centre)
        if RING.match(name):
            ring.append(centre)
        if UNGATED_UNITS.match(name):
            ungated.append(centre)
    if not spares:
        fail(f"no spare cell in {options.layout}")
    if not ring:
        fail(f"no ring register in {options.layout}")
    if not ungated:
        fail(f"no register of the ungated units in {options.layout}")
    leakage = read_leakage(options.liberty or os.path.join(root, TYPICAL_LIBERTY), set(masters.values()))

    clusters = {int(SPARE.match(name).group(1)) for name, _, _, _ in components if SPARE.match(name)}
    cells = numpy.array(logic)
    ring_cells = numpy.array(ring)
    print(f"spares: {options.layout}")
    print(f"spares: {len(clusters)} clusters, {sum(len(v) for v in spares.values())} cells, distances from {len(logic)} standard cells")
    print("spares: kind                      count   area um2  leakage nW  largest distance um (from)")
    total_area = 0.0
    total_leakage = 0.0
    def reach(origin, places):
        largest = 0.0
        for start in range(0, len(origin), 4096):
            block = origin[start:start + 4096]
            distance = numpy.abs(block[:, None, :] - places[None, :, :]).sum(axis=2).min(axis=1)
            largest = max(largest, float(distance.max()))
        return largest

    for kind in sorted(spares):
        places = numpy.array(spares[kind])
        origin = ring_cells if kind.endswith("clk_ring") else cells
        largest = reach(origin, places)
        width, height = sizes[masters[kind]]
        area = len(places) * width * height
        power = len(places) * leakage[masters[kind]]
        total_area += area
        total_leakage += power
        origin_name = "ring registers" if kind.endswith("clk_ring") else "all cells"
        print(f"spares: {kind:24s} {len(places):6d} {area:10.1f} {power:11.1f}  {largest:8.1f} ({origin_name})")
        if kind.endswith("clk_core"):
            print(f"spares: {'':24s} {'':6s} {'':10s} {'':11s}  {reach(numpy.array(ungated), places):8.1f} "
                  f"(registers of the ungated units)")
    print(f"spares: total {total_area:.1f} um2, leakage {total_leakage:.1f} nW at the typical corner")


if __name__ == "__main__":
    main()
