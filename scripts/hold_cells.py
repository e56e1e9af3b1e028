#!/usr/bin/env python3
"""Hold cells of a routed DEF by the kind of endpoint that their chain ends at, and by master.

It reads the layout and the Liberty views with the readers of power_record.py, so drivers and loads follow the
Liberty's pin directions. A cell whose chain ends at several kinds counts in equal parts.
"""

import argparse
import collections
import re
import sys

import power_record as record


def is_hold(inst):
    return re.fullmatch(r"hold\d+", inst) is not None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--liberty", help=f"default $PDK_ROOT/{record.STDCELL_LIBERTY}")
    parser.add_argument("--sram-liberty-dir", help=f"default $PDK_ROOT/{record.SRAM_LIBERTY_DIR}")
    options = parser.parse_args()
    try:
        cells = record.read_cells(options.liberty or record.kit_path(record.STDCELL_LIBERTY, "--liberty"),
                                  options.sram_liberty_dir
                                  or record.kit_path(record.SRAM_LIBERTY_DIR, "--sram-liberty-dir"))
        components, ports, nets = record.read_def(options.layout)
        design = record.Design(components, ports, nets, cells)
    except record.RecordError as error:
        sys.exit(f"hold_cells: error: {error}")
    output_net = {source[0]: net for net, source in design.driver.items() if source[0] != "PIN"}

    def ends(inst):
        found = []
        for load, pin in design.loads.get(output_net.get(inst), []):
            found += ends(load) if is_hold(load) else [(load, pin)]
        return found

    def kind(load, pin):
        if load == "PIN":
            return "output port"
        if design.kind[load] == "macro":
            return "SRAM input"
        if design.kind[load] == "sequential":
            return "scan data or enable of a flop" if pin in ("SCD", "SCE") else f"flop {pin}"
        return "other"

    holds = sorted(inst for inst in components if is_hold(inst))
    if not holds:
        sys.exit(f"hold_cells: no hold cell in {options.layout}")
    by_kind = collections.Counter()
    for hold in holds:
        kinds = {kind(load, pin) for load, pin in ends(hold)}
        if not kinds:
            sys.exit(f"hold_cells: {hold} reaches no endpoint")
        for each in kinds:
            by_kind[each] += 1 / len(kinds)
    print(f"hold cells: {len(holds)} in {options.layout}")
    for each, count in by_kind.most_common():
        print(f"hold cells: {count:7.1f}  {each}")
    for cell, count in collections.Counter(components[hold] for hold in holds).most_common():
        print(f"hold cells: {count:7d}  {cell}")


if __name__ == "__main__":
    main()
