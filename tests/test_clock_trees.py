#!/usr/bin/env python3
# ==============================================================================
# test_clock_trees.py   Clock tree check against the routed design and broken ones
# ==============================================================================

import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LAYOUT_DIR = os.environ.get("LAYOUT_DIR", os.path.join(ROOT, "build", "layout"))
RESULTS = os.path.join(LAYOUT_DIR, "results", "asap7", "bbrx", "base")
BROKEN_ODB = "test_clock_buffer_removed.odb"

# The first leaf buffer of the trees goes, so the registers below it have no
# clock.
REMOVE_BUFFER = f"""
read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]
foreach inst [$block getInsts] {{
    if {{[string match clkbuf_leaf_* [$inst getName]] && [string match *BUF* [[$inst getMaster] getName]]}} {{
        puts "removed [$inst getName]"
        odb::dbInst_destroy $inst
        break
    }}
}}
write_db $::env(RESULTS_DIR)/{BROKEN_ODB}
"""

# Name, extra make variables, whether the check must pass, and a line that its
# output must hold.
CASES = [
    ("routed design", [], True, "clock-trees: PASS shift fast"),
    ("skew limit below the measured skew", ["CLOCK_MODES=full", "CLOCK_SKEW_LIMIT=5"], False, "skew"),
    ("insertion limit below the measured delay", ["CLOCK_MODES=full", "CLOCK_INSERTION_LIMIT=100"], False,
     "insertion delay"),
    ("leaf buffer removed", ["CLOCK_MODES=full", f"CLOCK_ODB={BROKEN_ODB}"], False, "FAIL full slow undriven:"),
]


def make(*arguments):
    command = ["make", "--no-print-directory", "-C", ROOT, f"LAYOUT_DIR={LAYOUT_DIR}", *arguments]
    result = subprocess.run(command, capture_output=True, text=True, timeout=1800)
    return result.returncode, result.stdout + result.stderr


def main():
    if not os.path.exists(os.path.join(RESULTS, "6_final.odb")):
        print(f"FAIL no routed design in {RESULTS}")
        return 1
    script = os.path.join(LAYOUT_DIR, "test_remove_clock_buffer.tcl")
    with open(script, "w") as stream:
        stream.write(REMOVE_BUFFER)
    status, output = make("flow-run", f"FLOW_RUN_SCRIPT={script}")
    if status != 0 or "removed clkbuf_leaf_" not in output:
        print("FAIL the broken design could not be written")
        print(output[-2000:])
        return 1

    failures = 0
    try:
        for name, variables, should_pass, line in CASES:
            status, output = make("clock-trees", *variables)
            passed = status == 0
            verdict = "ok" if passed == should_pass and line in output else "WRONG"
            print(f"{name:<44}{'pass' if should_pass else 'fail':<6}{'pass' if passed else 'fail':<6}{verdict}")
            if verdict != "ok":
                failures += 1
                for text in output.strip().splitlines()[-10:]:
                    print(f"    {text}")
    finally:
        os.remove(os.path.join(RESULTS, BROKEN_ODB))
    print(f"clock-trees-selftest: {'FAIL' if failures else 'PASS'}, {len(CASES) - failures} of {len(CASES)} cases as expected")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
