"""Readers of a DEF's placed cells and of the cell sizes in LEF files, shared by the layout pictures and reports"""

import re


def placed_cells(path):
    """Name, master and lower left corner in DBU of every placed cell of a DEF, and the DEF's units

    A component line that is not read as placed, or a count that differs from the COMPONENTS header, is an error.
    """
    cells = {}
    units = None
    declared = None
    in_components = False
    for line in open(path):
        match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
        if match:
            units = int(match.group(1))
        match = re.match(r"COMPONENTS (\d+)", line)
        if match:
            in_components = True
            declared = int(match.group(1))
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components and line.strip().startswith("-"):
            match = re.match(r"\s+- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", line)
            if not match:
                raise ValueError(f"{path}: cannot read the component line {line.strip()[:80]!r}")
            cells[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)), match.group(5))
    if units is None or declared is None or declared != len(cells):
        raise ValueError(f"{path}: {len(cells)} placed components read, the header declares {declared}")
    return cells, units


def master_sizes(paths):
    """Width and height in um of every MACRO of some LEF files"""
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
    if not sizes:
        raise ValueError(f"no cell size in {' '.join(paths)}")
    return sizes
