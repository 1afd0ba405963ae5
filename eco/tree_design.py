#!/usr/bin/env python3
# ==============================================================================
# tree_design.py   design.json of the patched tree, rooted at the project
# ==============================================================================

import json
import sys


def rooted(tree, paths):
    return [f"{tree}/{path}" for path in paths]


def main():
    tree = sys.argv[1].rstrip("/")
    with open(f"{tree}/design.json") as handle:
        design = json.load(handle)

    design["files"] = rooted(tree, design["files"])
    design["inc"] = rooted(tree, design["inc"])
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = rooted(tree, bench[key])
    bench["defines"] = {"BBRX_CASES": f'"{tree}/tests/cases"'}
    design["model"] = f"{tree}/{design['model']}"
    design["flow"]["sdc"] = rooted(tree, design["flow"]["sdc"])

    json.dump(design, sys.stdout, indent=2)
    print()


if __name__ == "__main__":
    main()
