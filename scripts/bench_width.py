#!/usr/bin/env python3
# Testbench sources at another correlator width

import argparse
import json
import re
import subprocess
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TOP = "rtl/bearing_prach.sv"
DEFAULT_CASES = "tests/cases"
WIDTH_LINE = re.compile(r"^(\s*parameter int CHIPS_PER_CYCLE = )\d+$", re.MULTILINE)


def quoted(text):
    return json.dumps(text)


def main():
    parser = argparse.ArgumentParser(
        description="Write a copy of the top, its cases, a design description and a sign-off "
                    "configuration for a testbench run at another width, leaving the committed files alone.")
    parser.add_argument("--chips-per-cycle", type=int, choices=(4, 8), required=True)
    parser.add_argument("--directory", type=Path, required=True, help="folder for the top, design.json and configuration")
    parser.add_argument("--cases", type=Path, required=True, help="folder for the generated cases")
    args = parser.parse_args()
    width = args.chips_per_cycle
    folder = args.directory
    cases = args.cases
    for path in (folder, cases):
        if path.is_absolute() or ".." in path.parts:
            sys.exit(f"bench-width: {path} must lie below the project root")
    (ROOT / folder).mkdir(parents=True, exist_ok=True)

    # Copy the top with its default width changed
    text = (ROOT / TOP).read_text()
    text, count = WIDTH_LINE.subn(lambda match: f"{match.group(1)}{width}", text)
    if count != 1:
        sys.exit(f"bench-width: {TOP} has {count} CHIPS_PER_CYCLE defaults, expected 1")
    top = folder / Path(TOP).name
    (ROOT / top).write_text(text)
    print(f"bench-width: {top} at CHIPS_PER_CYCLE = {width}")

    # Write the cases at that width
    status = subprocess.call([sys.executable, str(ROOT / "model/generate_cases.py"),
                              "--chips-per-cycle", str(width), "--directory", str(ROOT / cases)])
    if status != 0:
        sys.exit(f"bench-width: the case generator exited with {status}")

    # Point the design description at the copy and the cases
    design = json.loads((ROOT / "design.json").read_text())
    if TOP not in design["files"]:
        sys.exit(f"bench-width: design.json does not list {TOP}")
    design["files"] = [str(top) if name == TOP else name for name in design["files"]]
    if design["bench"]["data"] != [DEFAULT_CASES]:
        sys.exit(f"bench-width: design.json's bench data is {design['bench']['data']}, expected [{DEFAULT_CASES!r}]")
    design["bench"]["data"] = [str(cases)]
    runs = []
    for plusargs in design["bench"]["plusargs"]:
        if "+cases=" in plusargs:
            if f"+cases={DEFAULT_CASES}/" not in plusargs:
                sys.exit(f"bench-width: run '{plusargs}' takes cases from outside {DEFAULT_CASES}")
            runs.append(plusargs.replace(f"+cases={DEFAULT_CASES}/", f"+cases={cases}/"))
        else:
            runs.append(f"{plusargs} +cases={cases}")
    design["bench"]["plusargs"] = runs
    design_path = folder / "design.json"
    (ROOT / design_path).write_text(json.dumps(design, indent=2) + "\n")
    print(f"bench-width: {design_path} with {len(runs)} runs on {cases}")

    # Write a sign-off configuration with the committed limits, macros and kept modules
    committed = tomllib.loads((ROOT / "signoff/bearing_prach.toml").read_text())
    lines = [f"# Testbench at CHIPS_PER_CYCLE = {width}, written by scripts/bench_width.py",
             f"include = {quoted(committed['include'])}",
             f"design = {quoted(str(design_path))}",
             f"name = {quoted(f'bearing_prach-cpc{width}')}",
             ""]
    for macro in committed.get("macro", []):
        lines += ["[[macro]]", f"name = {quoted(macro['name'])}", ""]
    for keep in committed.get("mutants", {}).get("keep", []):
        lines += ["[[mutants.keep]]", f"module = {quoted(keep['module'])}", f"reason = {quoted(keep['reason'])}", ""]
    configuration = folder / "bearing_prach.toml"
    (ROOT / configuration).write_text("\n".join(lines))
    print(f"bench-width: {configuration} includes {committed['include']}")


if __name__ == "__main__":
    main()
