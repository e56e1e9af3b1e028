"""Masks that differ between two GDS files of one block, layer by layer"""

import argparse
import sys
from xml.etree import ElementTree

import klayout.db as db


def layers_of(layout):
    return {(info.layer, info.datatype): index for index, info in
            ((index, layout.get_info(index)) for index in layout.layer_indexes())}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="GDS of the start")
    parser.add_argument("--after", required=True, help="GDS of the changed layout")
    parser.add_argument("--top", required=True, help="top cell")
    parser.add_argument("--names", help="layer properties file (.lyp) for the layers' names")
    args = parser.parse_args()

    names = {}
    if args.names:
        for props in ElementTree.parse(args.names).getroot().iter("properties"):
            source = (props.findtext("source") or "").split("@")[0]
            if source.count("/") == 1:
                layer, datatype = source.split("/")
                if layer.isdigit() and datatype.isdigit():
                    names[(int(layer), int(datatype))] = props.findtext("name") or ""

    before, after = db.Layout(), db.Layout()
    before.read(args.before)
    after.read(args.after)
    top_before, top_after = before.cell(args.top), after.cell(args.top)
    if top_before is None or top_after is None:
        sys.exit(f"masks: no cell {args.top} in both files")
    layers_before, layers_after = layers_of(before), layers_of(after)
    changed = 0
    print(f"masks: {args.before} against {args.after}")
    for key in sorted(set(layers_before) | set(layers_after)):
        region_before = db.Region(top_before.begin_shapes_rec(layers_before[key])) if key in layers_before else db.Region()
        region_after = db.Region(top_after.begin_shapes_rec(layers_after[key])) if key in layers_after else db.Region()
        difference = region_before ^ region_after
        area = difference.area() * before.dbu * before.dbu
        label = names.get(key, "?")
        state = "changed" if not difference.is_empty() else "same"
        if state == "changed":
            changed += 1
        print(f"masks: {key[0]:>3}/{key[1]:<3} {label:<20} {state:<8} {area:12.3f} um2 differ")
    print(f"masks: {changed} layers changed")


if __name__ == "__main__":
    main()
