#!/usr/bin/env python3
"""Picture of the ECO layout with the cells that the start layout lacks marked"""

import argparse
import re

import klayout.db as kdb
import klayout.lay as klay


def placed_cells(path):
    """Name, master and lower left corner in DBU of every placed cell of a DEF"""
    cells = {}
    units = 1000
    in_components = False
    for line in open(path):
        match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
        if match:
            units = int(match.group(1))
        if line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            match = re.match(r"\s+- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", line)
            if match:
                cells[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)), match.group(5))
    return cells, units


def master_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            match = re.match(r"MACRO (\S+)", line)
            if match:
                name = match.group(1)
            match = re.match(r"\s+SIZE ([\d.]+) BY ([\d.]+)", line)
            if match and name:
                sizes[name] = (float(match.group(1)), float(match.group(2)))
    return sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="layout_def", required=True, help="DEF of the ECO layout")
    parser.add_argument("--start", required=True, help="DEF of the start layout")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--layers", required=True, help="layer properties file")
    parser.add_argument("--output", required=True)
    parser.add_argument("--width", type=int, default=640)
    args = parser.parse_args()

    start, _ = placed_cells(args.start)
    layout, units = placed_cells(args.layout_def)
    sizes = master_sizes(args.lef)
    new = {name: cell for name, cell in layout.items() if name not in start and not name.startswith("ECO_FILL_")}

    # Show the GDS with the rails and straps hidden
    view = klay.LayoutView()
    view.load_layout(args.gds, True)
    view.load_layer_props(args.layers)
    view.max_hier()
    hidden = ("TopMetal", "TopVia", "Metal", "Via", "Cont", "NWell", "pSD", "nSD", "Text")
    for layer in view.each_layer():
        if any(layer.source.startswith(name) or layer.name.startswith(name) for name in hidden):
            layer.visible = False
    view.zoom_fit()

    # Mark each new cell with a box a little larger than the cell, so that it shows at this scale
    # A marker lasts as long as its Python object, so the list keeps them.
    markers = []
    for name, (master, x, y, orient) in sorted(new.items()):
        width, height = sizes.get(master, (1.0, 1.0))
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        left, bottom = x / units, y / units
        marker = klay.Marker(view)
        marker.set(kdb.DBox(left - 4, bottom - 4, left + width + 4, bottom + height + 4))
        marker.color = 0xff2020
        marker.frame_color = 0xff2020
        marker.line_width = 2
        marker.dither_pattern = 0
        markers.append(marker)
    height = int(args.width * 1534.68 / 1907.52)
    view.save_image(args.output, args.width, height)
    print(f"image: {len(new)} new cells marked in {args.output}")


if __name__ == "__main__":
    main()
