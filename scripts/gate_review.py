#!/usr/bin/env python3
# ==============================================================================
# gate_review.py   Summary of the clock gate enable slacks
# ==============================================================================

import os
import sys


def main():
    paths = sys.argv[1:]
    if not paths:
        sys.exit("gate-review: no table given")
    failed = False
    print("%-16s %6s %-44s %9s %-44s %9s" % ("case", "gates", "worst setup at", "ps", "worst hold at", "ps"))
    for path in paths:
        rows = []
        with open(path) as handle:
            header = handle.readline().split()
            if header != ["gate", "setup_ps", "hold_ps"]:
                sys.exit(f"gate-review: {path} has the header {header}")
            for line in handle:
                gate, setup, hold = line.split("\t")
                rows.append((gate, setup.strip(), hold.strip()))
        if not rows:
            sys.exit(f"gate-review: {path} lists no gate")
        case = os.path.basename(path)[:-4]
        timed = {}
        for column in (1, 2):
            values = [(float(row[column]), row[0]) for row in rows if row[column] != "untimed"]
            timed[column] = min(values) if values else (None, "every enable untimed")
            if values and timed[column][0] < 0:
                failed = True
        untimed = sum(1 for row in rows if row[1] == "untimed")
        print("%-16s %6d %-44s %9s %-44s %9s%s" % (
            case, len(rows),
            timed[1][1][:44], "-" if timed[1][0] is None else "%.2f" % timed[1][0],
            timed[2][1][:44], "-" if timed[2][0] is None else "%.2f" % timed[2][0],
            "  (%d untimed)" % untimed if untimed else ""))
    if failed:
        print("gate-review: FAIL, an enable misses setup or hold")
        return 1
    print("gate-review: every timed enable meets setup and hold")
    return 0


if __name__ == "__main__":
    sys.exit(main())
