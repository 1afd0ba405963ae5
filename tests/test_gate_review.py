#!/usr/bin/env python3
# ==============================================================================
# test_gate_review.py   Self-test of the clock gate review summary
# ==============================================================================

import os
import subprocess
import sys
import tempfile

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts", "gate_review.py")


def summary(rows):
    with tempfile.TemporaryDirectory() as folder:
        path = os.path.join(folder, "full_slow.tsv")
        with open(path, "w") as handle:
            handle.write("gate\tsetup_ps\thold_ps\n")
            for row in rows:
                handle.write("\t".join(row) + "\n")
        return subprocess.run([sys.executable, SCRIPT, path], capture_output=True, text=True).returncode


def main():
    cases = [
        ("enables met", [("u_a.u_gate.u_cell", "120.5", "30.1"), ("u_b.u_gate.u_cell", "untimed", "untimed")], 0),
        ("setup missed", [("u_a.u_gate.u_cell", "-0.5", "30.1")], 1),
        ("hold missed", [("u_a.u_gate.u_cell", "120.5", "-2.0")], 1),
        ("no gate", [], 1),
    ]
    failed = 0
    for name, rows, expected in cases:
        status = summary(rows)
        ok = (status == 0) == (expected == 0)
        failed += not ok
        print("%-5s %s: exit %d" % ("ok" if ok else "FAIL", name, status))
    print("gate-review-selftest: %d passed, %d failed" % (len(cases) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
