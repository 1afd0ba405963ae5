#!/usr/bin/env python3
# ==============================================================================
# unit_cells.py   Cell, flop and area count of a netlist by unit
# ==============================================================================

"""Counts the cells of a flat netlist by top-level instance.

Registers, macros and kit cells placed by the RTL carry the instance path of
their unit. Other logic is given to the unit of the first such cell that its
output reaches, so it counts with the stage that it feeds.
"""

import argparse
import collections
import gzip
import re
import sys

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(rf"^\s*({IDENTIFIER})\s+({IDENTIFIER})\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(rf"\.({IDENTIFIER})\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)


def read_liberty(paths):
    """{cell: (area, set of output pins)} from Liberty files."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt", errors="replace") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name in cells:
                continue
            end = text.find("\n  cell", match.end())
            body = text[match.end():end if end > 0 else len(text)]
            area = re.search(r"\barea\s*:\s*([\d.eE+-]+)", body)
            outputs = set()
            for pin in re.finditer(r"\b(?:pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                window = body[pin.end():pin.end() + 400]
                if re.match(r"[^}]*?\bdirection\s*:\s*\"?output", window, re.S):
                    outputs.add(pin.group(1))
            cells[name] = (float(area.group(1)) if area else 0.0, outputs)
    return cells


def bits(expression):
    """The net names of a connection, one per bit where it names a range."""
    expression = expression.strip()
    if expression.startswith("{"):
        return [bit for part in expression[1:-1].split(",") for bit in bits(part)]
    return [expression] if expression else []


def unit_of(name):
    name = name.lstrip("\\")
    head = re.split(r"[./]", name, maxsplit=1)
    return head[0] if len(head) > 1 and head[0].startswith("u_") else None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--top-name", default="top level")
    parser.add_argument("--assignments", help="also write each instance and its unit to this file")
    options = parser.parse_args()

    library = read_liberty(options.lib)
    text = open(options.netlist).read()
    body = text[text.find(");") + 2:]

    drivers, readers, instances = {}, collections.defaultdict(list), []
    for kind, name, pins in INSTANCE.findall(body):
        if kind in ("module", "input", "output", "wire", "assign") or kind not in library:
            continue
        outputs = library[kind][1]
        instances.append((name, kind))
        for pin, net in CONNECTION.findall(pins):
            for bit in bits(net):
                if pin in outputs:
                    drivers[bit] = name
                else:
                    readers[bit].append(name)
    missing = {kind for kind, _, _ in INSTANCE.findall(body)} - set(library) - {"module", "input", "output", "wire", "assign"}
    if missing:
        sys.exit(f"unit_cells: no Liberty cell for {sorted(missing)[:5]}")

    outputs_of = collections.defaultdict(list)
    for net, name in drivers.items():
        outputs_of[name].append(net)

    assigned = {name: unit_of(name) for name, _ in instances}
    for name, kind in instances:
        if assigned[name] or re.match(r"(DFF|SDF)", kind):
            continue
        seen, waiting = {name}, collections.deque([name])
        while waiting and not assigned[name]:
            for net in outputs_of[waiting.popleft()]:
                for reader in readers[net]:
                    if reader in seen:
                        continue
                    seen.add(reader)
                    if unit_of(reader):
                        assigned[name] = unit_of(reader)
                        break
                    waiting.append(reader)
                if assigned[name]:
                    break

    if options.assignments:
        with open(options.assignments, "w") as handle:
            for name, _ in instances:
                handle.write(f"{name.lstrip(chr(92))}\t{assigned[name] or options.top_name}\n")

    table = collections.defaultdict(lambda: [0, 0, 0.0])
    for name, kind in instances:
        row = table[assigned[name] or options.top_name]
        row[0] += 1
        row[1] += bool(re.match(r"(DFF|SDF)", kind))
        row[2] += library[kind][0]

    print(f"{'Unit':<24}{'Cells':>10}{'Flops':>10}{'Area um2':>12}")
    for unit in sorted(table, key=lambda key: -table[key][0]):
        cells, flops, area = table[unit]
        print(f"{unit:<24}{cells:>10}{flops:>10}{area:>12.1f}")
    total = [sum(row[index] for row in table.values()) for index in range(3)]
    print(f"{'Total':<24}{total[0]:>10}{total[1]:>10}{total[2]:>12.1f}")


if __name__ == "__main__":
    main()
