#!/usr/bin/env python3
# ==============================================================================
# slvt_share.py   Share of SLVT cells in a netlist or DEF
# ==============================================================================

import argparse
import collections
import gzip
import re
import sys

CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}

# ------------------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------------------

VERILOG_INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(", re.M)
DEF_COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)", re.M)


def masters_of_verilog(text):
    # A hierarchical netlist would count each module once, not once an
    # instance, so only a flat one is taken.
    modules = re.findall(r"^\s*module\s+(\w+)", text, re.M)
    if len(modules) != 1:
        sys.exit(f"slvt_share: a flat netlist of one module is needed, found {len(modules)}")
    return [kind for kind, _ in VERILOG_INSTANCE.findall(text)
            if kind not in ("module", "input", "output", "inout", "wire", "assign")]


def masters_of_def(text):
    start = re.search(r"^COMPONENTS\s+(\d+)\s*;", text, re.M)
    end = re.search(r"^END COMPONENTS", text, re.M)
    if not start or not end:
        sys.exit("slvt_share: the DEF has no COMPONENTS section")
    masters = [master for _, master in DEF_COMPONENT.findall(text[start.end():end.start()])]
    if len(masters) != int(start.group(1)):
        sys.exit(f"slvt_share: the DEF declares {start.group(1)} components and lists {len(masters)}")
    return masters


# ------------------------------------------------------------------------------
# Count
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Fails when SLVT cells exceed a share of the standard cells.")
    parser.add_argument("design", help="flat Verilog netlist or DEF, optionally gzipped")
    parser.add_argument("--limit", type=float, default=28.0, help="largest SLVT share in percent")
    options = parser.parse_args()

    opener = gzip.open if options.design.endswith(".gz") else open
    try:
        with opener(options.design, "rt") as stream:
            text = stream.read()
    except OSError as error:
        sys.exit(f"slvt_share: {error}")

    is_def = re.search(r"^DESIGN\s+\S+\s*;", text, re.M) is not None
    masters = masters_of_def(text) if is_def else masters_of_verilog(text)

    # Taps, fill and decap cells carry no logic, so they are left out of the
    # count, as they are of the placed cell count.
    counts = collections.Counter()
    physical = 0
    others = collections.Counter()
    for master in masters:
        match = CELL.match(master)
        if not match:
            others[master] += 1
        elif PHYSICAL.match(master):
            physical += 1
        else:
            counts[FLAVOURS[match.group(2)]] += 1

    total = sum(counts.values())
    if total == 0:
        sys.exit(f"slvt_share: no standard cells found in {options.design}")
    share = 100.0 * counts["SLVT"] / total

    print(f"design            {options.design}")
    for flavour in ("RVT", "LVT", "SLVT", "SRAM"):
        if counts[flavour]:
            print(f"{flavour:<18}{counts[flavour]:>8}  {100.0 * counts[flavour] / total:6.2f} %")
    print(f"standard cells    {total:>8}")
    print(f"tap, fill, decap  {physical:>8}  (not counted)")
    print(f"other instances   {sum(others.values()):>8}  (not counted: {', '.join(sorted(others)[:4]) or 'none'})")
    verdict = "PASS" if share <= options.limit else "FAIL"
    print(f"slvt-share: {verdict} {share:.2f} % SLVT against at most {options.limit:g} %")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
