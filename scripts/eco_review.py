#!/usr/bin/env python3
# ==============================================================================
# eco_review.py   Review of the ECO's logic on the layout, for the run record
# ==============================================================================
#
# Gathers the worst setup and hold path through the ECO's cells in each mode
# and corner (flow/eco_review.tcl writes one table a case, slack in ps, the
# libraries' time unit) and the static
# drop at those cells from the voltage maps of the sign-off run, next to the
# worst of the whole block. Anything missing or unreadable stops it.

import argparse
import csv
import os
import sys

CHECKS = ("setup", "hold")


class ReviewError(Exception):
    pass


def read_table(path):
    fields = {}
    try:
        with open(path) as stream:
            for line in stream:
                words = line.rstrip("\n").split("\t")
                if not words[0]:
                    continue
                fields[words[0]] = words[1:]
    except OSError as error:
        raise ReviewError(f"cannot read {path}: {error}")
    wanted = ["cells"] + [f"{side}_{check}" for check in CHECKS for side in ("eco", "block")]
    missing = [key for key in wanted if key not in fields]
    if missing:
        raise ReviewError(f"{path} lacks {', '.join(missing)}")
    rows = {"cells": int(fields["cells"][0])}
    for key in wanted[1:]:
        if len(fields[key]) != 3:
            raise ReviewError(f"{path}: cannot read {key}")
        slack, start, end = fields[key]
        rows[key] = (float(slack), start, end)
    return rows


def plain(name):
    return name.replace("\\", "")


def read_cells(paths):
    cells = set()
    for path in paths:
        try:
            with open(path) as stream:
                for line in stream:
                    words = line.split(None, 1)
                    if len(words) == 2 and words[0] == "cell":
                        cells.add(plain(words[1].strip()))
        except OSError as error:
            raise ReviewError(f"cannot read {path}: {error}")
    if not cells:
        raise ReviewError("no cell listed by the ECO stages")
    return cells


# Each rail's drop at every cell terminal: VDD below the supply, VSS above 0
def read_drop(path, supply, cells):
    worst_all, worst_eco, seen = None, None, set()
    rail = os.path.basename(path).split(".")[0]
    try:
        with open(path, newline="") as stream:
            for row in csv.DictReader(stream):
                voltage = float(row["Voltage"])
                drop = supply - voltage if rail == "VDD" else voltage
                name = plain(row["Instance"])
                place = (name, float(row["X location"]), float(row["Y location"]))
                if worst_all is None or drop > worst_all[0]:
                    worst_all = (drop, *place)
                if name in cells:
                    seen.add(name)
                    if worst_eco is None or drop > worst_eco[0]:
                        worst_eco = (drop, *place)
    except (OSError, KeyError, ValueError) as error:
        raise ReviewError(f"cannot read {path}: {error}")
    if worst_all is None or worst_eco is None:
        raise ReviewError(f"{path} holds no terminal of the ECO's cells")
    return rail, worst_all, worst_eco, len(seen)


def main():
    parser = argparse.ArgumentParser(description="Review of the ECO's logic on the layout.")
    parser.add_argument("--tables", nargs="+", required=True, help="MODE_CORNER.tsv of flow/eco_review.tcl")
    parser.add_argument("--lists", nargs="+", required=True, help="cell lists of the ECO stages")
    parser.add_argument("--voltages", nargs="+", required=True, help="RAIL.voltage.csv of the sign-off run")
    parser.add_argument("--supply", type=float, required=True, help="supply of the drop analysis (V)")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    lines = []
    try:
        cells = read_cells(options.lists)
        lines.append(f"{len(cells)} cells added or resized by the ECO")
        lines.append("")
        lines.append("Worst slack (ps) through the ECO's cells, and of the whole block")
        lines.append(f"{'mode':8} {'corner':8} {'check':6} {'ECO':>9} {'block':>9}  worst path through the ECO's cells")
        for path in options.tables:
            case = os.path.basename(path)[:-len(".tsv")]
            if case.count("_") != 1:
                raise ReviewError(f"{path} is not named MODE_CORNER.tsv")
            mode, corner = case.split("_")
            rows = read_table(path)
            for check in CHECKS:
                eco, block = rows[f"eco_{check}"], rows[f"block_{check}"]
                lines.append(f"{mode:8} {corner:8} {check:6} {eco[0]:+9.1f} {block[0]:+9.1f}  {eco[1]} -> {eco[2]}")
        lines.append("")
        lines.append(f"Static drop at the ECO's cells (supply {options.supply} V), and of the whole block")
        for path in options.voltages:
            rail, worst_all, worst_eco, count = read_drop(path, options.supply, cells)
            lines.append(f"{rail}: ECO {worst_eco[0] * 1000:.1f} mV ({worst_eco[0] / options.supply * 100:.2f}%) at "
                         f"{worst_eco[1]} ({worst_eco[2]:.1f}, {worst_eco[3]:.1f}) over {count} cells; block "
                         f"{worst_all[0] * 1000:.1f} mV ({worst_all[0] / options.supply * 100:.2f}%) at "
                         f"{worst_all[1]} ({worst_all[2]:.1f}, {worst_all[3]:.1f})")
    except ReviewError as error:
        print(f"eco-review: FAIL {error}")
        return 1
    text = "\n".join(lines) + "\n"
    with open(options.out, "w") as stream:
        stream.write(text)
    print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
