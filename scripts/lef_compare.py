#!/usr/bin/env python3
# ==============================================================================
# lef_compare.py   Size and pins of two block LEFs
# ==============================================================================

import argparse
import os
import re
import sys


def read_macro(path, name):
    """SIZE, ORIGIN and the pins of one macro, in file order."""
    if not os.path.exists(path):
        raise SystemExit(f"lef-compare: {path} is missing")
    with open(path) as handle:
        lines = [line.split("#", 1)[0].strip() for line in handle]

    inside = False
    size = origin = None
    pins = []
    pin = None
    for line in lines:
        if not line:
            continue
        words = line.rstrip(";").split()
        if words[:2] == ["MACRO", name]:
            inside = True
            continue
        if not inside:
            continue
        if words[:2] == ["END", name]:
            break
        if words[0] == "SIZE":
            size = " ".join(words[1:])
        elif words[0] == "ORIGIN":
            origin = " ".join(words[1:])
        elif words[0] == "PIN":
            pin = (words[1], [])
            pins.append(pin)
        elif pin is not None and words[:2] == ["END", pin[0]]:
            pin = None
        elif pin is not None:
            pin[1].append(re.sub(r"\s+", " ", " ".join(words)))
    if not inside:
        raise SystemExit(f"lef-compare: {path} has no macro {name}")
    if size is None or not pins:
        raise SystemExit(f"lef-compare: {path} gives macro {name} no size or no pins")
    return size, origin, pins


def main():
    parser = argparse.ArgumentParser(description="Compare the size and the pins of a block in two LEF files.")
    parser.add_argument("reference")
    parser.add_argument("candidate")
    parser.add_argument("--macro", default="bbrx")
    args = parser.parse_args()

    reference = read_macro(args.reference, args.macro)
    candidate = read_macro(args.candidate, args.macro)
    differences = []
    if reference[0] != candidate[0]:
        differences.append(f"size {reference[0]} against {candidate[0]}")
    if reference[1] != candidate[1]:
        differences.append(f"origin {reference[1]} against {candidate[1]}")

    names = [pin[0] for pin in reference[2]]
    other = [pin[0] for pin in candidate[2]]
    if names != other:
        missing = sorted(set(names) - set(other))
        extra = sorted(set(other) - set(names))
        if missing or extra:
            differences.append(f"pins missing {missing[:5]}, extra {extra[:5]}")
        else:
            first = next(index for index, (a, b) in enumerate(zip(names, other)) if a != b)
            differences.append(f"pin order differs from pin {first} ({names[first]} against {other[first]})")
    shapes = dict(candidate[2])
    for name, body in reference[2]:
        if name in shapes and shapes[name] != body:
            changed = next((a, b) for a, b in zip(body + [""], shapes[name] + [""]) if a != b)
            differences.append(f"pin {name}: '{changed[0]}' against '{changed[1]}'")

    print(f"lef-compare: {len(names)} pins, size {reference[0]}")
    for line in differences[:20]:
        print(f"  differs: {line}")
    if differences:
        print(f"lef-compare: FAIL, {len(differences)} differences")
        return 1
    print("lef-compare: PASS, size, origin, pin order and every pin shape equal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
