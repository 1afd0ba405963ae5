#!/usr/bin/env python3
# ==============================================================================
# view_probe.py   Port constraints for comparing a model with its block
# ==============================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_views import DESIGN, ViewError, liberty_pins, read_liberty  # noqa: E402

OBJECTS_INSIDE = re.compile(r"\[get_(pins|cells|nets|lib_cells)\b")
REFERENCE_PIN = re.compile(r"\s+-reference_pin\s+\[get_pins\s+\{[^}]*\}\]")
GLOBAL_DERATE = re.compile(r"^set_timing_derate\s+-(early|late)\s+([\d.]+)\s*$")
PORT_DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", re.M)


def commands(text):
    joined = re.sub(r"\\\n\s*", " ", text)
    return [line for line in joined.split("\n") if line.strip() and not line.lstrip().startswith("#")]


# A timing model holds its arcs against the clock pins, so the port budgets are
# stated against the clock edge at the pin for both sides of the comparison.
# The model's setup and hold arcs carry the block's derates, but its clock to
# output and clock tree arcs carry none. The chip therefore derates the model's
# delay arcs as the block's own constraints derate cells, and so does the model
# side here.
def probe(text, side):
    lines = []
    for line in commands(text):
        line = REFERENCE_PIN.sub("", line)
        if side == "block":
            lines.append(line)
            continue
        derate = GLOBAL_DERATE.match(line)
        if derate:
            lines.append(f"set_timing_derate -cell_delay -{derate.group(1)} {derate.group(2)} [get_lib_cells */bbrx]")
        elif not line.startswith("current_design") and not OBJECTS_INSIDE.search(line):
            lines.append(line)
    return "\n".join(lines) + "\n"


def wrapper(netlist):
    with open(netlist) as stream:
        head = stream.read(200000)
    ports = PORT_DECLARATION.findall(head)
    if not ports:
        raise SystemExit(f"no port declarations in {netlist}")
    names = [name for _, _, name in ports]
    text = [f"module bbrx_model_top ({', '.join(names)});"]
    text += [f"  {direction} {width}{name};" for direction, width, name in ports]
    text.append(f"  bbrx u_block ({', '.join(f'.{name}({name})' for name in names)});")
    text.append("endmodule")
    return "\n".join(text) + "\n"


# The timing model writer characterizes the setup of each input with the other
# inputs at the largest slew of their tables in the late analysis, so that at
# gates shared by several inputs the merged late slew is the largest one and
# the model reads somewhat less setup slack than the block with ideal edges.
# Its hold arcs see every other input at zero slew. The block is timed in that
# state too, one input at a time at zero slew, so that the model can be held
# to it within the rounding of its tables (views record, section on
# tolerances). Clock pins keep their ideal edges.
def slews(liberty):
    library = read_liberty(liberty)
    cells = [cell for cell in library.find("cell") if cell.arguments[:1] == [DESIGN]]
    if len(cells) != 1:
        raise ViewError(f"no cell {DESIGN} in {liberty}")
    lines = []
    for name, pin in sorted(liberty_pins(cells[0]).items()):
        if pin.attributes.get("direction") != "input" or pin.attributes.get("clock") == "true":
            continue
        if "max_transition" not in pin.attributes:
            raise ViewError(f"{liberty}: input {name} has no max_transition")
        slew = float(pin.attributes["max_transition"])
        lines.append(f"set_input_transition -max {slew:.5f} [get_ports {{{name}}}]")
        lines.append(f"lappend merged_inputs [list {{{name}}} {slew:.5f}]")
    if not lines:
        raise ViewError(f"{liberty}: no data input")
    return "set merged_inputs {}\n" + "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Writes the port constraints and wrapper of a model comparison.")
    parser.add_argument("--sdc", help="SDC of the mode as written with the views")
    parser.add_argument("--block", help="constraints for the block")
    parser.add_argument("--model", help="constraints for the model")
    parser.add_argument("--netlist", help="netlist of the block, for the wrapper")
    parser.add_argument("--wrapper", help="netlist that holds the model as one instance")
    parser.add_argument("--liberty", help="timing model whose input slews the block is timed with")
    parser.add_argument("--slews", help="Tcl file of those slews")
    options = parser.parse_args()

    if options.liberty:
        try:
            text = slews(options.liberty)
        except ViewError as error:
            raise SystemExit(f"view_probe: {error}")
        with open(options.slews, "w") as stream:
            stream.write(text)

    if options.sdc:
        with open(options.sdc) as stream:
            text = stream.read()
        for side in ("block", "model"):
            path = getattr(options, side)
            if path:
                with open(path, "w") as stream:
                    stream.write(probe(text, side))
    if options.wrapper:
        with open(options.wrapper, "w") as stream:
            stream.write(wrapper(options.netlist))
    return 0


if __name__ == "__main__":
    sys.exit(main())
