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

import power_record
from layout_cells import master_sizes, placed_cells

SPARE = re.compile(r"spare_(\d+)_(.+)_(\d+)$")
PHYSICAL = re.compile(r"sg13g2_(fill|decap|antenna)")
RING = re.compile(r"(u_ring|u_reset_ring)\.")
UNGATED_UNITS = re.compile(r"(u_buffer0|u_buffer1|u_sequencer|u_control|u_back_end\.u_queue)\..*\$_")
STDCELL_LEF = "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"


def fail(message):
    sys.exit(f"spare_distance: error: {message}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", help=f"default $PDK_ROOT/{STDCELL_LEF}")
    parser.add_argument("--liberty", help=f"default $PDK_ROOT/{power_record.STDCELL_LIBERTY}")
    options = parser.parse_args()
    root = os.environ.get("PDK_ROOT", "/opt/pdk")
    try:
        sizes = master_sizes([options.lef or os.path.join(root, STDCELL_LEF)])
        placed, units = placed_cells(options.layout)
    except (OSError, ValueError) as error:
        fail(str(error))
    components = [(name.replace("\\", ""), master, x, y) for name, (master, x, y, _) in placed.items()]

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
    try:
        liberty = power_record.read_cells(options.liberty or os.path.join(root, power_record.STDCELL_LIBERTY),
                                          os.path.join(root, power_record.SRAM_LIBERTY_DIR))
    except power_record.RecordError as error:
        fail(str(error))
    missing = sorted(master for master in set(masters.values()) if "leakage_nw" not in liberty.get(master, {}))
    if missing:
        fail(f"no cell_leakage_power for {', '.join(missing)}")
    leakage = {master: liberty[master]["leakage_nw"] for master in masters.values()}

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
