#!/usr/bin/env python3
"""Compare two endpoint hold tables of scripts/hold_endpoints.tcl (the flow's wires against sign-off's) by kind.

For each kind it prints the count, the worst slack of each table, and how far the second table reads below the first:
the largest drop and the mean. With --near it counts only endpoints whose slack in the first table lies below that
value, the ones that hold repair works on. With --margin-goal it also prints, for each kind, the repair margin that
would keep the second table at the goal: the goal plus the largest drop.
"""

import argparse
import collections
import sys


def read(path):
    table = {}
    try:
        with open(path) as handle:
            header = handle.readline().rstrip("\n").split("\t")
            if header != ["pin", "kind", "hold_slack"]:
                sys.exit(f"hold_endpoints: {path} does not start with pin, kind, hold_slack")
            for number, line in enumerate(handle, 2):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 3:
                    sys.exit(f"hold_endpoints: {path}:{number}: cannot read {line.strip()!r}")
                table[fields[0]] = (fields[1], float(fields[2]))
    except OSError as error:
        sys.exit(f"hold_endpoints: {error}")
    if not table:
        sys.exit(f"hold_endpoints: no endpoint in {path}")
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first", help="the flow's table")
    parser.add_argument("second", help="sign-off's table")
    parser.add_argument("--near", type=float, default=None, help="only endpoints below this slack in the first table")
    parser.add_argument("--margin-goal", type=float, default=None, help="hold goal, ns")
    options = parser.parse_args()
    first = read(options.first)
    second = read(options.second)
    common = sorted(set(first) & set(second))
    missing = len(set(first) ^ set(second))
    if not common:
        sys.exit("hold_endpoints: the tables share no endpoint")
    kinds = collections.defaultdict(list)
    for pin in common:
        kind, slack = first[pin]
        if options.near is not None and slack >= options.near:
            continue
        kinds[kind].append((pin, slack, second[pin][1]))
    print(f"hold endpoints: {len(common)} in both tables, {missing} in one only"
          + (f", counted below {options.near} ns in the first" if options.near is not None else ""))
    print(f"{'kind':14s} {'count':>6s} {'worst 1st':>10s} {'worst 2nd':>10s} {'most below':>11s} {'mean below':>11s}"
          + ("   margin" if options.margin_goal is not None else "") + "  (pin most below)")
    for kind in sorted(kinds):
        rows = kinds[kind]
        drops = [a - b for _, a, b in rows]
        worst = max(range(len(rows)), key=lambda index: drops[index])
        line = (f"{kind:14s} {len(rows):6d} {min(a for _, a, _ in rows):10.4f} {min(b for _, _, b in rows):10.4f} "
                f"{drops[worst]:11.4f} {sum(drops) / len(drops):11.4f}")
        if options.margin_goal is not None:
            line += f" {options.margin_goal + drops[worst]:8.4f}"
        print(f"{line}  ({rows[worst][0]})")


if __name__ == "__main__":
    main()
