#!/usr/bin/env python3
"""Picture of a layout's GDS with some cells marked: the cells that a start layout lacks (an ECO's), or the cells whose
names match given patterns, each pattern in a colour of its own (the first pattern that matches a name counts)"""

import argparse
import re
import sys

import klayout.db as kdb
import klayout.lay as klay

from layout_cells import master_sizes, placed_cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="layout_def", required=True, help="DEF of the layout")
    parser.add_argument("--start", help="DEF of the start layout: mark the cells that it lacks")
    parser.add_argument("--mark", action="append", default=[], metavar="REGEX=0xRRGGBB",
                        help="mark the cells whose names match, in this colour (repeatable)")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--layers", required=True, help="layer properties file")
    parser.add_argument("--output", required=True)
    parser.add_argument("--width", type=int, default=640)
    args = parser.parse_args()

    if bool(args.start) == bool(args.mark):
        sys.exit("image: give either --start or --mark")
    try:
        layout, units = placed_cells(args.layout_def)
        sizes = master_sizes(args.lef)
        if args.start:
            start, _ = placed_cells(args.start)
            marks = [(None, 0xff2020)]
        else:
            marks = []
            for item in args.mark:
                pattern, _, colour = item.rpartition("=")
                marks.append((re.compile(pattern), int(colour, 16)))
    except ValueError as error:
        sys.exit(f"image: {error}")

    def colour_of(name):
        if args.start:
            return None if name in start or name.startswith("ECO_FILL_") else (marks[0][1], 0)
        for index, (pattern, colour) in enumerate(marks):
            if pattern.fullmatch(name.replace("\\", "")):
                return colour, index
        return None

    new = {name: (cell, colour_of(name)) for name, cell in layout.items() if colour_of(name) is not None}
    if args.mark and not new:
        sys.exit(f"image: no cell of {args.layout_def} matches --mark")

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

    # Mark each cell with a box a little larger than the cell, so that it shows at this scale
    # A marker lasts as long as its Python object, so the list keeps them.
    markers = []
    # The first pattern's cells are drawn last, so that they show over the others
    for name, ((master, x, y, orient), (colour, _)) in sorted(new.items(), key=lambda item: (-item[1][1][1], item[0])):
        width, height = sizes.get(master, (1.0, 1.0))
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        left, bottom = x / units, y / units
        marker = klay.Marker(view)
        marker.set(kdb.DBox(left - 4, bottom - 4, left + width + 4, bottom + height + 4))
        marker.color = colour
        marker.frame_color = colour
        marker.line_width = 2
        marker.dither_pattern = 0
        markers.append(marker)
    height = int(args.width * 1534.68 / 1907.52)
    view.save_image(args.output, args.width, height)
    print(f"image: {len(new)} cells marked in {args.output}")


if __name__ == "__main__":
    main()
