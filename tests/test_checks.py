#!/usr/bin/env python3
# ==============================================================================
# test_checks.py   Own checks against good and broken inputs
# ==============================================================================

import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES_DIR = "tests/cases/checks"
WORK_DIR = "build/checks/selftest"

# Target, design variable, case file, whether the check must pass, and a line
# that its output must hold.
CASES = [
    ("mode-change-netlist", "MODE_CHANGE_NETLIST", "clock_mux_good.v", True, "clock mux: 205 passed, 0 failed"),
    ("mode-change-netlist", "MODE_CHANGE_NETLIST", "clock_mux_buffered.v", True, "clock mux: 205 passed, 0 failed"),
    ("mode-change-netlist", "MODE_CHANGE_NETLIST", "clock_mux_glitch.v", False, "FAIL high pulse of 0.000 ps"),
    ("mode-change-netlist", "MODE_CHANGE_NETLIST", "slvt_good.v", False, "no cell of u_clock_mux"),
    ("slvt-share", "SLVT_DESIGN", "slvt_good.v", True, "slvt-share: PASS 20.00 %"),
    ("slvt-share", "SLVT_DESIGN", "slvt_heavy.v", False, "slvt-share: FAIL 30.00 %"),
    ("slvt-share", "SLVT_DESIGN", "slvt_heavy.def", False, "slvt-share: FAIL 30.00 %"),
    ("slvt-share", "SLVT_DESIGN", "missing.def", False, "No such file"),
    ("xprop-sim", "XPROP_NETLIST", "reset_good.v", True, "xprop-sim: PASS"),
    ("xprop-sim", "XPROP_NETLIST", "reset_unknown.v", False, "FAIL unknown after the apb reset: dec_valid at"),
    ("scan-sim", "SCAN_NETLIST", "scan_good.v", True, "scan-sim: PASS, 52 chains"),
    ("scan-sim", "SCAN_NETLIST", "scan_cut.v", False, "FAIL chain 5 never passes the pattern"),
    ("scan-sim", "SCAN_NETLIST", "scan_moved.v", False, "FAIL chain 7 is 5 registers long"),
    ("scan-sim", "SCAN_NETLIST", "missing.v", False, "No rule to make target"),
]


def run(target, variable, case):
    name = os.path.splitext(case)[0]
    command = ["make", "--no-print-directory", "-C", ROOT, target,
               f"{variable}={CASES_DIR}/{case}", f"CHECKS_DIR={WORK_DIR}/{target}/{name}"]
    if target == "scan-sim":
        command.append(f"SCAN_REPORT={CASES_DIR}/scan_chains.txt")
    result = subprocess.run(command, capture_output=True, text=True, timeout=600)
    return result.returncode, result.stdout + result.stderr


def main():
    failures = 0
    print(f"{'target':<22}{'case':<22}{'expected':<10}{'got':<10}")
    for target, variable, case, should_pass, line in CASES:
        status, output = run(target, variable, case)
        passed = status == 0
        verdict = "ok" if passed == should_pass and line in output else "WRONG"
        print(f"{target:<22}{case:<22}{'pass' if should_pass else 'fail':<10}{'pass' if passed else 'fail':<10}{verdict}")
        if verdict != "ok":
            failures += 1
            missing = "" if line in output else f" without the line '{line}'"
            print(f"  the check {'passed' if passed else 'failed'}{missing}; its last lines:")
            for text in output.strip().splitlines()[-8:]:
                print(f"    {text}")
    print(f"checks-selftest: {'FAIL' if failures else 'PASS'}, {len(CASES) - failures} of {len(CASES)} cases as expected")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
