#!/usr/bin/env python3
# ==============================================================================
# refit_floorplan_fixture.py   Carries the floorplan fixture to a new outline
# ==============================================================================
#
# Usage: refit_floorplan_fixture.py tests/cases/floorplan_placed.def PLACED.def
#
# Takes every position that follows the outline (die, rows, macros, edge taps,
# pins and placement blockages) from a placed DEF of that outline, and keeps the
# fixture's scan chains, nets and pin net names.
import re, sys
fixture, placed = sys.argv[1], sys.argv[2]
new = open(placed).read()
text = open(fixture).read()
die = re.search(r"^DIEAREA .*;$", new, re.M).group(0)
text = re.sub(r"^DIEAREA .*;$", die, text, count=1, flags=re.M)
rows = dict(re.findall(r"^ROW (\S+) (.*;)$", new, re.M))
def row(m):
    name = m.group(1)
    if name in rows: return f"ROW {name} {rows[name]}"
    # the top row: the highest index of the same segment
    seg = name.rsplit("_", 1)[1]
    top = max((k for k in rows if k.endswith("_" + seg)), key=lambda k: int(k.split("_")[1]))
    print("row", name, "->", top); return f"ROW {top} {rows[top]}"
text = re.sub(r"^ROW (\S+) .*;$", row, text, flags=re.M)
comps = {}
for m in re.finditer(r"^    - (\S+) (\S+) (.*?);$", new[new.index("\nCOMPONENTS"):new.index("END COMPONENTS")], re.M | re.S):
    comps[m.group(1)] = (m.group(2), m.group(3))
def comp(m):
    name, master = m.group(1), m.group(2)
    if name in comps: return f"    - {name} {master} {comps[name][1]};"
    if master.startswith("TAPCELL"):
        prefix = name.rsplit("_", 1)[0] + "_"
        hits = [k for k in comps if k.startswith(prefix)]
        if len(hits) == 1: print("tap", name, "->", hits[0]); return f"    - {hits[0]} {master} {comps[hits[0]][1]};"
        print("tap not found", name, hits[:3]); return m.group(0)
    return m.group(0)
head, body = text.split("\nCOMPONENTS", 1)
comp_part, rest = body.split("END COMPONENTS", 1)
comp_part = re.sub(r"^    - (\S+) (\S+) (.*?);$", comp, comp_part, flags=re.M)
text = head + "\nCOMPONENTS" + comp_part + "END COMPONENTS" + rest
pins = {}
psec = new[new.index("\nPINS"):new.index("END PINS")]
for m in re.finditer(r"^    - (\S+) (.*?) ;$", psec, re.M | re.S):
    pins[m.group(1)] = m.group(2)
def pin(m):
    n = m.group(1)
    if n not in pins: print("pin missing", n); return m.group(0)
    old = m.group(2); newp = pins[n]
    keep = re.match(r"\+ NET \S+", old).group(0)
    return f"    - {n} " + re.sub(r"^\+ NET \S+", keep, newp) + " ;"
h, b = text.split("\nPINS", 1); ps, r2 = b.split("END PINS", 1)
ps = re.sub(r"^    - (\S+) (.*?) ;$", pin, ps, flags=re.M | re.S)
text = h + "\nPINS" + ps + "END PINS" + r2
blk = re.search(r"^BLOCKAGES.*?^END BLOCKAGES\n", new, re.M | re.S)
if blk: text = re.sub(r"^BLOCKAGES.*?^END BLOCKAGES\n", lambda _: blk.group(0), text, count=1, flags=re.M | re.S)
open(fixture, "w").write(text)
