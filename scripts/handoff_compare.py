#!/usr/bin/env python3
"""Interface slack of the hand-off models against flat timing of the routed block."""

import argparse
import re
import sys
from pathlib import Path

CORNERS = ("slow", "fast")
INTERFACES = {
    "west_inputs": ("clk_core", "input"),
    "report_ready": ("clk_core", "input"),
    "east_outputs": ("clk_core", "output"),
    "ring_inputs": ("clk_ring", "input"),
    "ring_outputs": ("clk_ring", "output"),
}
CHECKS = ("setup", "hold")
LIMIT = 0.050


def read_report(path):
    insertion = {}
    slack = {}
    credit = {}
    if not path.is_file():
        raise SystemExit(f"compare: FAIL, no report {path}")
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        try:
            if len(fields) == 4 and fields[0] == "insertion":
                insertion[fields[1], fields[2]] = float(fields[3])
            elif len(fields) == 4 and fields[0] == "slack":
                slack[fields[1], fields[2]] = float(fields[3])
            elif len(fields) == 4 and fields[0] == "credit":
                credit[fields[1], fields[2]] = float(fields[3])
            elif line.strip():
                raise ValueError
        except ValueError:
            raise SystemExit(f"compare: FAIL, {path}:{number} can't be read: {line}")
    return insertion, slack, credit


def insertion_shift(direction, check, model, flat):
    """Slack that the wrapper gains because it counts the budgets from the model's insertion delay."""
    # Setup launches outside on the late reference arrival and captures outside on the early one, hold the other way round.
    if direction == "input":
        return flat["late"] - model if check == "setup" else model - flat["early"]
    return model - flat["early"] if check == "setup" else flat["late"] - model


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path, help="folder with flat_CORNER.txt and model_CORNER.txt")
    arguments = parser.parse_args()

    passed = failed = 0
    rows = []
    for corner in CORNERS:
        flat_insertion, flat, flat_credit = read_report(arguments.folder / f"flat_{corner}.txt")
        model_insertion, model, model_credit = read_report(arguments.folder / f"model_{corner}.txt")
        for clock in ("clk_core", "clk_ring"):
            needed = [(flat_insertion, (clock, "early")), (flat_insertion, (clock, "late")), (model_insertion, (clock, "model"))]
            if any(key not in table for table, key in needed):
                print(f"compare: FAIL, no insertion delay of {clock} at the {corner} corner")
                failed += 1
                continue
            print(f"compare: {corner} {clock} reference arrival {flat_insertion[clock, 'early']:.4f} early and "
                  f"{flat_insertion[clock, 'late']:.4f} late, model insertion {model_insertion[clock, 'model']:.4f} ns")
        for interface, (clock, direction) in INTERFACES.items():
            for check in CHECKS:
                key = (interface, check)
                if key not in flat or key not in model or key not in flat_credit or key not in model_credit \
                        or (clock, "model") not in model_insertion \
                        or (clock, "early") not in flat_insertion or (clock, "late") not in flat_insertion:
                    print(f"compare: FAIL, {corner} {interface} {check} is missing from a report")
                    failed += 1
                    continue
                reference = {side: flat_insertion[clock, side] for side in ("early", "late")}
                # The flat path's reconvergence credit is slack that no timing model can carry across its pins.
                shift = insertion_shift(direction, check, model_insertion[clock, "model"], reference) \
                    - (flat_credit[key] - model_credit[key])
                difference = model[key] - flat[key]
                residual = difference - shift
                faults = []
                if (model[key] < 0) != (flat[key] < 0):
                    faults.append("sign")
                if abs(residual) > LIMIT:
                    faults.append("residual")
                verdict = "FAIL " + "+".join(faults) if faults else "pass"
                if faults:
                    failed += 1
                else:
                    passed += 1
                rows.append((corner, interface, check, flat[key], model[key], difference, shift, residual, verdict))

    print(f"{'corner':6} {'interface':13} {'check':5} {'flat':>9} {'model':>9} {'diff':>8} {'insert':>8} {'resid':>8}  verdict")
    for corner, interface, check, flat_slack, model_slack, difference, shift, residual, verdict in rows:
        print(f"{corner:6} {interface:13} {check:5} {flat_slack:9.4f} {model_slack:9.4f} {difference:8.4f} "
              f"{shift:8.4f} {residual:8.4f}  {verdict}")
    print("compare: diff is the model's slack less the flat one, insert the part of it that the model's insertion delay"
          " and the flat path's clock reconvergence credit explain")
    print(f"compare: each check needs the same sign, and {LIMIT * 1000:.0f} ps at most left once the insertion is taken out")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
