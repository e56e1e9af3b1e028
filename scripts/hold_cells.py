#!/usr/bin/env python3
"""Hold cells of a routed DEF by the kind of endpoint that their chain ends at, and by master."""

import argparse
import collections
import re
import sys

OUTPUT_PINS = ("X", "Y", "Q", "GCLK", "A_DOUT")


def read_def(path):
    text = open(path).read()
    try:
        components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
        nets = text[text.index("\nNETS"):text.index("END NETS")]
    except ValueError:
        sys.exit(f"hold_cells: {path} has no COMPONENTS or NETS section")
    master = dict(re.findall(r"^\s*- (\S+) (\S+)", components, re.M))
    output_net = {}
    loads = collections.defaultdict(list)
    for block in re.split(r"\n\s*- ", nets)[1:]:
        head = block.split("+")[0]
        name = head.split()[0]
        for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head):
            if inst == "PIN":
                loads[name].append((None, pin))
            elif re.sub(r"\[.*", "", pin) in OUTPUT_PINS:
                output_net[inst] = name
            else:
                loads[name].append((inst, pin))
    return master, output_net, loads


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True)
    args = parser.parse_args()
    master, output_net, loads = read_def(args.layout)
    holds = sorted(inst for inst in master if re.fullmatch(r"hold\d+", inst))
    if not holds:
        sys.exit(f"hold_cells: no hold cell in {args.layout}")

    def ends(inst):
        found = []
        for load, pin in loads.get(output_net.get(inst), []):
            found += ends(load) if load and load in master and re.fullmatch(r"hold\d+", load) else [(load, pin)]
        return found

    def kind(load, pin):
        name = re.sub(r"\[.*", "", pin)
        if load is None:
            return "output port"
        cell = master[load]
        if cell.startswith("RM_IHP"):
            return "SRAM input"
        if "sdfrb" in cell:
            return "scan data or enable of a flop" if name in ("SCD", "SCE") else f"flop {name}"
        return "other"

    by_kind = collections.Counter()
    for hold in holds:
        kinds = {kind(load, pin) for load, pin in ends(hold)}
        if not kinds:
            sys.exit(f"hold_cells: {hold} reaches no endpoint")
        for each in kinds:
            by_kind[each] += 1 / len(kinds)
    print(f"hold cells: {len(holds)} in {args.layout}")
    for each, count in by_kind.most_common():
        print(f"hold cells: {count:7.1f}  {each}")
    for cell, count in collections.Counter(master[hold] for hold in holds).most_common():
        print(f"hold cells: {count:7d}  {cell}")


if __name__ == "__main__":
    main()
