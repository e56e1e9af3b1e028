#!/usr/bin/env python3
"""Map of the spare cells of a placed or routed DEF, written as a PNG.

The core is drawn grey, the SRAMs green, every other standard cell as a light dot, the spare gates and tie cells
blue, the clk_core spare flops red and the clk_ring spare flops orange, each spare enlarged so that it shows at the
picture's scale. Spares are found by the names that flow/spare_cells.tcl gives them.
"""

import argparse
import os
import re
import struct
import sys
import zlib

import spare_distance as layout

COLOURS = {
    "background": (255, 255, 255),
    "core": (235, 235, 235),
    "cell": (200, 200, 200),
    "sram": (120, 190, 120),
    "gate": (40, 90, 220),
    "flop_core": (220, 30, 30),
    "flop_ring": (240, 150, 0),
}


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def read_die(path):
    die = None
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if match:
        die = tuple(int(value) for value in match.groups())
    return die


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", help=f"default $PDK_ROOT/{layout.STDCELL_LEF}")
    parser.add_argument("--sram-lef", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=640)
    options = parser.parse_args()
    root = os.environ.get("PDK_ROOT", "/opt/pdk")
    sizes = layout.read_sizes(options.lef or os.path.join(root, layout.STDCELL_LEF))
    sizes.update(layout.read_sizes(options.sram_lef))
    units, components = layout.read_components(options.layout)
    die = read_die(options.layout)
    if die is None:
        sys.exit("spare_map: no DIEAREA in the DEF")
    x0, y0, x1, y1 = (value / units for value in die)
    scale = options.width / (x1 - x0)
    width = options.width
    height = int(round((y1 - y0) * scale))
    pixels = bytearray(COLOURS["background"] * (width * height))

    def fill(ax, ay, bx, by, colour):
        left = max(0, int((ax - x0) * scale))
        right = min(width - 1, int((bx - x0) * scale))
        top = max(0, int((y1 - by) * scale))
        bottom = min(height - 1, int((y1 - ay) * scale))
        row = bytes(colour) * (right - left + 1)
        for y in range(top, bottom + 1):
            start = (y * width + left) * 3
            pixels[start:start + len(row)] = row

    fill(x0, y0, x1, y1, COLOURS["core"])
    spares = []
    found = 0
    for name, master, x, y in components:
        if master not in sizes:
            continue
        w, h = sizes[master]
        ax, ay = x / units, y / units
        if w > 100:
            fill(ax, ay, ax + w, ay + h, COLOURS["sram"])
        elif name.startswith("spare_"):
            found += 1
            kind = "flop_ring" if "_clk_ring_" in name else "flop_core" if "sdfrbpq" in name else "gate"
            spares.append((ax + w / 2, ay + h / 2, kind))
        elif not layout.PHYSICAL.match(master):
            cx, cy = ax + w / 2, ay + h / 2
            fill(cx, cy, cx, cy, COLOURS["cell"])
    if not found:
        sys.exit(f"spare_map: no spare cell in {options.layout}")
    for kind, half in (("gate", 4.0), ("flop_core", 9.0), ("flop_ring", 9.0)):
        for cx, cy, each in spares:
            if each == kind:
                fill(cx - half, cy - half, cx + half, cy + half, COLOURS[kind])
    write_png(options.out, width, height, pixels)
    print(f"spare map: {found} spare cells drawn in {options.out}")


if __name__ == "__main__":
    main()
