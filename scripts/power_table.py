#!/usr/bin/env python3
# ==============================================================================
# power_table.py   Power by group, unit and macro from sign-off runs
# ==============================================================================

import argparse
import json
import os
import re
import sys
from collections import defaultdict

GROUPS = ("clock", "sequential", "combinational", "macro", "leakage", "internal", "switching")
MACRO_CELL = re.compile(r"^fake(ram|regfile)")
ENABLE_PINS = ("ce_in", "wen_in", "ren_in")
CLOCK_PINS = ("clk", "wclk", "rclk")
ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}')


def fail(message):
    print(f"power-table: {message}", file=sys.stderr)
    sys.exit(1)


def read_figures(folder):
    path = os.path.join(folder, "report.json")
    if not os.path.exists(path):
        fail(f"{path} is missing")
    with open(path) as handle:
        report = json.load(handle)
    figures = report.get("figures", {})
    if "power_mw" not in figures:
        fail(f"{path} has no power_mw figure")
    return figures


def read_instances(folder):
    path = os.path.join(folder, "power", "instances.tsv")
    if not os.path.exists(path):
        fail(f"{path} is missing")
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        expected = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
        if header != expected:
            fail(f"{path} has the columns {header}, not {expected}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(expected):
                fail(f"{path} line {number} has {len(fields)} fields")
            rows.append((fields[0], fields[1], *map(float, fields[2:])))
    if not rows:
        fail(f"{path} lists no instance")
    return rows


def read_activity(folder):
    path = os.path.join(folder, "activity", "activity.tcl")
    if not os.path.exists(path):
        fail(f"{path} is missing")
    activity = {}
    with open(path) as handle:
        for line in handle:
            match = ACTIVITY.match(line)
            if match:
                activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    return activity


CLOCK_CELL = re.compile(r"^(clkbuf|clock_|clk_|eco_clock)")


def read_assignments(path):
    assignments = {}
    with open(path) as handle:
        for line in handle:
            instance, unit = line.rstrip("\n").split("\t")
            assignments[instance] = unit
    if not assignments:
        fail(f"{path} assigns no instance")
    return assignments


def unit_of(instance, assignments):
    if CLOCK_CELL.match(instance):
        return "clock tree"
    first = instance.split(".", 1)[0] if "." in instance else ""
    if not first and instance in assignments:
        first = assignments[instance]
    if re.match(r"^u_raw_(ram|port)\d$", first):
        return "u_raw_port*, u_raw_ram*"
    if first.startswith("u_reset_") or first.startswith("u_test_mux") or first == "u_clock_mux":
        return "u_clock_mux, u_reset_*, u_test_mux_*"
    if first.startswith("u_"):
        return first
    return "top level"


def main():
    parser = argparse.ArgumentParser(description="Tables of power by group, unit and macro.")
    parser.add_argument("--run", action="append", required=True,
                        help="NAME=FOLDER=ASSIGNMENTS: a sign-off run with the power check, and the instance and unit "
                             "of each cell of its netlist from unit_cells.py --assignments")
    args = parser.parse_args()

    runs = []
    assignments = []
    for entry in args.run:
        fields = entry.split("=")
        if len(fields) != 3:
            fail(f"--run {entry} is not NAME=FOLDER=ASSIGNMENTS")
        name, folder, table = fields
        runs.append((name, read_figures(folder), read_instances(folder), read_activity(folder)))
        assignments.append(read_assignments(table))
    names = [run[0] for run in runs]

    print("Groups (mW)")
    print("%-26s" % "group" + "".join("%12s" % name for name in names))
    print("%-26s" % "total" + "".join("%12.2f" % run[1]["power_mw"] for run in runs))
    for group in GROUPS:
        key = f"{group}_power_mw"
        print("%-26s" % group + "".join("%12s" % ("%.2f" % run[1][key] if key in run[1] else "-") for run in runs))
    print("%-26s" % "workload_ns" + "".join("%12s" % run[1].get("workload_ns", "-") for run in runs))

    print()
    print("Units, cells without the macros (mW)")
    units = defaultdict(lambda: [0.0] * len(runs))
    macros = defaultdict(lambda: [None] * len(runs))
    for index, (_, _, rows, _) in enumerate(runs):
        for instance, cell, internal, switching, leakage, total in rows:
            if MACRO_CELL.match(cell):
                macros[instance][index] = (cell, internal, switching, leakage, total)
            else:
                units[unit_of(instance, assignments[index])][index] += total * 1e3
    for unit in sorted(units, key=lambda name: -units[name][0]):
        print("%-40s" % unit + "".join("%10.2f" % value for value in units[unit]))
    print("%-40s" % "all cells" + "".join("%10.2f" % sum(units[u][i] for u in units) for i in range(len(runs))))

    print()
    print("Macros: enable duty, clock pin toggles (MHz), internal power at the clock pins and total (mW)")
    for instance in sorted(macros):
        line = "%-40s" % instance
        for index, (_, _, _, activity) in enumerate(runs):
            data = macros[instance][index]
            if data is None:
                fail(f"{instance} is missing from run {names[index]}")
            duties = []
            for pin in ENABLE_PINS:
                key = f"{instance}.{pin}"
                if key in activity:
                    duties.append(f"{pin[:-3]} {activity[key][1]:.3f}")
            clocks = []
            for pin in CLOCK_PINS:
                key = f"{instance}.{pin}"
                if key in activity:
                    clocks.append("%.0f" % (activity[key][0] / 2e6))
            if not duties or not clocks:
                fail(f"no enable or clock activity for {instance} in run {names[index]}")
            line += "  %s: %s, clk %s, %.3f / %.3f" % (names[index], " ".join(duties), "/".join(clocks),
                                                      data[1] * 1e3, data[4] * 1e3)
        print(line)
    return 0


if __name__ == "__main__":
    sys.exit(main())
