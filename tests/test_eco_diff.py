#!/usr/bin/env python3
# ==============================================================================
# test_eco_diff.py   The netlist difference's proof verdicts on known formulas
# ==============================================================================

"""Runs the proof step of scripts/eco_diff.py on formulas whose answer is
known, in place of two cones, and on a solver that crashes. An easy
contradiction must read "equal", a satisfiable formula "different", a
pigeonhole formula past a small conflict budget "undecided", the same formula
with a large budget and a short time limit must stop with an error, and so
must a solver that gives no verdict. Exits 1 if any case goes otherwise.
"""

import os
import stat
import sys
import tempfile

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
import eco_diff  # noqa: E402


def pigeonhole(holes):
    """holes + 1 pigeons in holes: unsatisfiable, and hard for a clause learner."""
    pigeons = holes + 1

    def var(p, h):
        return p * holes + h + 1

    clauses = [[var(p, h) for h in range(holes)] for p in range(pigeons)]
    for h in range(holes):
        for p in range(pigeons):
            for q in range(p + 1, pigeons):
                clauses.append([-var(p, h), -var(q, h)])
    return pigeons * holes, clauses


def with_formula(count, formula):
    """Makes the cone step yield the given clauses over variables 1 and 2 as the cones."""
    def cone_clauses(design, bit, prefix, variables, clauses):
        if not variables:
            for index in range(count):
                variables[("x", index)] = index + 1
            clauses.extend(formula)
            return 1
        return 2
    eco_diff.cone_clauses = cone_clauses


def run(name, expected, conflicts, seconds):
    try:
        verdict = eco_diff.differs(None, None, "a", "b", conflicts, seconds)
    except eco_diff.SolverError as error:
        verdict = "error"
        detail = str(error)
    else:
        detail = ""
    ok = verdict == expected
    print(f"{'ok  ' if ok else 'FAIL'} {name}: {verdict}{' (' + detail + ')' if detail else ''}, "
          f"expected {expected}")
    return ok


def main():
    results = []
    original = eco_diff.cone_clauses

    # The two cones' outputs are variables 1 and 2; differs() adds the clauses
    # that they differ. Tying both to the same value makes it unsatisfiable.
    with_formula(2, [[1], [2]])
    results.append(run("equal cones", "equal", 1000, 60))
    with_formula(2, [])
    results.append(run("different cones", "different", 1000, 60))
    count, clauses = pigeonhole(9)
    with_formula(count, clauses)
    results.append(run("pigeonhole past a budget of 1,000 conflicts", "undecided", 1000, 60))
    count, clauses = pigeonhole(12)
    with_formula(count, clauses)
    results.append(run("pigeonhole past a time limit of 1 s", "error", 10 ** 9, 1))

    with tempfile.TemporaryDirectory() as folder:
        fake = os.path.join(folder, "z3")
        with open(fake, "w") as stream:
            stream.write("#!/bin/sh\necho 'segmentation fault' >&2\nexit 139\n")
        os.chmod(fake, os.stat(fake).st_mode | stat.S_IEXEC)
        path = os.environ["PATH"]
        os.environ["PATH"] = folder + os.pathsep + path
        with_formula(2, [[1], [2]])
        results.append(run("solver that crashes", "error", 1000, 60))
        os.environ["PATH"] = path

    eco_diff.cone_clauses = original
    passed = sum(results)
    print(f"eco-diff-selftest: {passed} passed, {len(results) - passed} failed")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
