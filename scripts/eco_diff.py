#!/usr/bin/env python3
# ==============================================================================
# eco_diff.py   Register-by-register difference of two synthesized netlists
# ==============================================================================

"""Compares the fan-in cone of every register input, macro input and output
port of two netlists, and writes the cells that the routed design must take
on, as a Tcl file for the ECO stage.

Registers, macros, cells that the RTL instantiates, input ports and tie cells
are the leaves of a cone. A cone is compared by its function of the leaves,
simulated on the same random words in both netlists, because synthesis
rebuilds logic far from the change in another form.
"""

import argparse
import collections
import gzip
import hashlib
import os
import random
import re
import subprocess
import sys
import tempfile
from concurrent.futures import ThreadPoolExecutor

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist as gates  # noqa: E402

REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL)")
MACRO = re.compile(r"^fake")
TIE = re.compile(r"^TIE(HI|LO)")
BUFFER = re.compile(r"^(BUF|HB\d)")
ANONYMOUS = re.compile(r"^_\d+_$")
FLAVOUR = re.compile(r"_ASAP7_75t_[A-Z]+$")
DRIVE = re.compile(r"x(p\d+|\d+(p\d+)?)f?$")

# Registers that the layout keeps out of the scan chains, as the scan swap
# step finds them
UNSCANNED = (re.compile(r"^u_reset_[a-z]+\."), re.compile(r"^u_clock_mux\."),
             re.compile(r"\.stage[12]_q(\$.*)?$"))


def base_name(name):
    """A register's name without the suffix that synthesis gives its kind."""
    return name.split("$", 1)[0]


def function_of(cell):
    return DRIVE.sub("", FLAVOUR.sub("", cell))


def unit_of(name):
    return name.split(".", 1)[0]


# Random words of this many bits stand for the leaves. Two functions that
# differ on a share p of the leaf values agree on all of them with the chance
# (1 - p) ** WORD.
WORD = 4096
MASK = (1 << WORD) - 1


def leaf_word(key):
    return random.Random(key).getrandbits(WORD)


# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------

def read_liberty(paths):
    """Pin directions {cell: {pin: direction}} and output functions {cell: {pin: function}}."""
    pins, functions = {}, {}
    group = re.compile(r'(?:pin|bus)\s*\(\s*"?(\w+)"?\s*\)\s*\{')
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt", errors="replace") as handle:
            text = handle.read()
        starts = [match for match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text)]
        for index, match in enumerate(starts):
            cell = match.group(1)
            if cell in pins:
                continue
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            groups = list(group.finditer(body))
            cell_pins, cell_functions = {}, {}
            for number, pin in enumerate(groups):
                stop = groups[number + 1].start() if number + 1 < len(groups) else len(body)
                part = body[pin.end():stop]
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", part)
                if direction:
                    cell_pins[pin.group(1)] = direction.group(1)
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', part)
                if function and direction and direction.group(1) == "output":
                    cell_functions[pin.group(1)] = function.group(1)
            pins[cell] = cell_pins
            functions[cell] = cell_functions
    if not pins:
        raise SystemExit("eco_diff: no Liberty cells read")
    pins[gates.ASSIGN] = {"A": "input", "Y": "output"}
    functions[gates.ASSIGN] = {"Y": "A"}
    return pins, functions


def compile_function(text, inputs):
    """A Python function of the input words for a Liberty function."""
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    if re.search(r"[^\w\s~&|^()]", expression):
        raise SystemExit(f"eco_diff: Liberty function {text} is not understood")
    return eval(f"lambda {', '.join(inputs) or '_=0'}: ({expression}) & MASK")


# ------------------------------------------------------------------------------
# One netlist
# ------------------------------------------------------------------------------

class Design:
    def __init__(self, path, cell_pins, cell_functions):
        self.path = path
        self.netlist = gates.Netlist(path)
        self.pins = cell_pins
        self.functions = cell_functions
        self.compiled = {}
        self.drivers, self.readers = gates.connectivity(self.netlist, cell_pins)
        self.cells = {name: (cell, pins) for name, cell, pins in self.netlist.instances}
        self.signatures = {}

        # Leaves by the name that both netlists share
        self.registers = {}
        self.leaves = {}
        for name, (cell, _) in self.cells.items():
            if REGISTER.match(cell):
                self.registers[base_name(name)] = name
                self.leaves[base_name(name)] = name
            elif MACRO.match(cell) or not ANONYMOUS.match(name):
                self.leaves[name] = name

    def kind(self, name):
        cell = self.cells[name][0]
        if REGISTER.match(cell):
            return "reg"
        if MACRO.match(cell):
            return "macro"
        if TIE.match(cell):
            return "tie"
        if cell == gates.ASSIGN:
            return "buffer"
        if not ANONYMOUS.match(name):
            return "inst"
        if BUFFER.match(cell):
            return "buffer"
        return "logic"

    def inputs(self, name):
        cell, pins = self.cells[name]
        return [(pin, bits[0]) for pin, bits in sorted(pins.items())
                if self.pins[cell].get(pin) != "output" and bits]

    def leaf(self, bit):
        """The leaf that drives a bit, as (kind, name, pin), or None for logic."""
        if bit.startswith("1'b"):
            return ("tie", bit[-1], "")
        if bit not in self.drivers:
            return ("undriven", bit, "")
        name, pin = self.drivers[bit]
        if name == "":
            return ("port", bit, "")
        kind = self.kind(name)
        if kind == "reg":
            return ("reg", base_name(name), pin)
        if kind in ("macro", "inst"):
            return (kind, name, pin)
        if kind == "tie":
            return ("tie", "1" if self.cells[name][0].startswith("TIEHI") else "0", "")
        return None

    def leaf_key(self, leaf):
        kind, name, pin = leaf
        if kind == "tie":
            return MASK if name == "1" else 0
        return leaf_word(f"{kind}:{name}:{pin}")

    def compile(self, cell, pin):
        key = (cell, pin)
        if key not in self.compiled:
            text = self.functions.get(cell, {}).get(pin)
            if text is None:
                raise SystemExit(f"eco_diff: no function for {cell} pin {pin}")
            inputs = sorted(set(re.findall(r"[A-Za-z_]\w*", text)))
            self.compiled[key] = (compile_function(text, inputs), inputs)
        return self.compiled[key]

    def evaluate(self, name, pin):
        function, inputs = self.compile(self.cells[name][0], pin)
        connected = dict(self.inputs(name))
        return function(*[self.signatures[connected[input_pin]] for input_pin in inputs])

    def signature(self, bit):
        """The word that the cone driving a bit computes from the leaves' words."""
        stack = [bit]
        while stack:
            top = stack[-1]
            if top in self.signatures:
                stack.pop()
                continue
            leaf = self.leaf(top)
            if leaf is not None:
                self.signatures[top] = self.leaf_key(leaf)
                stack.pop()
                continue
            name, pin = self.drivers[top]
            waiting = [net for _, net in self.inputs(name) if net not in self.signatures]
            if waiting:
                if len(stack) > 200000:
                    raise SystemExit(f"eco_diff: the cone of {bit} does not end in leaves (a loop?)")
                stack.extend(waiting)
                continue
            self.signatures[top] = self.evaluate(name, pin)
            stack.pop()
        return self.signatures[bit]

    def endpoints(self):
        """{(leaf name, pin): bit} of every leaf input and {port bit: bit} of every output."""
        ends = {}
        for key, name in self.leaves.items():
            cell = self.cells[name][0]
            if TIE.match(cell):
                continue
            for pin, bit in self.inputs(name):
                ends[(key, pin)] = bit
        outputs = {}
        for port, direction in self.netlist.ports.items():
            if direction == "output":
                for bit in self.netlist.port_bits(port):
                    outputs[bit] = bit
        return ends, outputs

    def cone(self, bit, cells):
        """Adds the logic cells of a bit's cone to cells, in order from the leaves."""
        stack = [(bit, False)]
        while stack:
            top, expanded = stack.pop()
            if self.leaf(top) is not None:
                continue
            name, _ = self.drivers[top]
            if name in cells:
                continue
            if expanded:
                cells[name] = True
                continue
            stack.append((top, True))
            for _, net in self.inputs(name):
                stack.append((net, False))

    def reached(self, names):
        """Endpoint keys that the outputs of these instances reach through logic."""
        ends = set()
        seen = set(names)
        waiting = list(names)
        while waiting:
            name = waiting.pop()
            cell, pins = self.cells[name]
            for pin, bits in pins.items():
                if self.pins[cell].get(pin) != "output":
                    continue
                for bit in bits:
                    for reader, reader_pin in self.readers.get(bit, []):
                        if reader == "":
                            ends.add((bit, ""))
                        elif self.kind(reader) in ("logic", "buffer"):
                            if reader not in seen:
                                seen.add(reader)
                                waiting.append(reader)
                        else:
                            key = base_name(reader) if self.kind(reader) == "reg" else reader
                            ends.add((key, reader_pin))
        return ends

    def structure(self, bit):
        """Digest of the cone's cells and wiring, the same for a copy of the cone."""
        if not hasattr(self, "structures"):
            self.structures = {}
        stack = [bit]
        while stack:
            top = stack[-1]
            if top in self.structures:
                stack.pop()
                continue
            leaf = self.leaf(top)
            if leaf is not None:
                self.structures[top] = ":".join(leaf)
                stack.pop()
                continue
            name, pin = self.drivers[top]
            inputs = self.inputs(name)
            waiting = [net for _, net in inputs if net not in self.structures]
            if waiting:
                stack.extend(waiting)
                continue
            if self.kind(name) == "buffer":
                self.structures[top] = self.structures[inputs[0][1]]
            else:
                text = function_of(self.cells[name][0]) + "." + pin + "(" + ",".join(
                    f"{input_pin}={self.structures[net]}" for input_pin, net in inputs) + ")"
                self.structures[top] = hashlib.blake2b(text.encode(), digest_size=8).hexdigest()
            stack.pop()
        return self.structures[bit]

    def clock_root(self, name):
        """The leaf or port at the root of a register's clock, through buffers and inverters."""
        bit = dict(self.inputs(name)).get("CLK")
        while bit is not None:
            if bit not in self.drivers:
                return f"undriven {bit}"
            driver, _ = self.drivers[bit]
            if driver == "":
                return f"port {bit}"
            cell = self.cells[driver][0]
            if re.match(r"^(BUF|INV|CKINV|HB\d)", cell) and ANONYMOUS.match(driver):
                bit = dict(self.inputs(driver)).get("A")
                continue
            return f"cell {driver}"
        return "unclocked"


# ------------------------------------------------------------------------------
# Change list
# ------------------------------------------------------------------------------

def reference(design, bit, registers):
    """Tcl word for the net that a copied cell or sink reads."""
    leaf = design.leaf(bit)
    if leaf is None:
        return f"{{net {tcl_word(bit)}}}"
    kind, name, pin = leaf
    if kind == "reg":
        return f"{{reg {tcl_word(registers[name])} {pin}}}"
    if kind == "undriven":
        raise SystemExit(f"eco_diff: {bit} has no driver in {design.path}")
    if kind == "tie":
        return f"{{tie {name}}}"
    if kind == "port":
        return f"{{port {tcl_word(name)}}}"
    return f"{{pin {tcl_word(name)} {pin}}}"


def tcl_word(text):
    return "{" + text + "}"


def removed_cells(old, dead_ends):
    """Logic cells of the old netlist whose every output reaches only dead ends."""
    fanout = collections.defaultdict(set)
    for name in old.cells:
        if old.kind(name) in ("logic", "buffer", "tie"):
            for _, bit in old.inputs(name):
                if bit in old.drivers:
                    fanout[old.drivers[bit][0]].add(name)
    live = {}

    def is_live(name):
        stack = [name]
        while stack:
            top = stack[-1]
            if top in live:
                stack.pop()
                continue
            cell, pins = old.cells[top]
            outputs = [bit for pin, bits in pins.items() if old.pins[cell].get(pin) == "output" for bit in bits]
            readers = [reader for bit in outputs for reader in old.readers.get(bit, [])]
            pending = [reader for reader, _ in readers if reader and reader not in live
                       and old.kind(reader) in ("logic", "buffer")]
            if pending:
                stack.extend(pending)
                continue
            alive = False
            for reader, pin in readers:
                if reader == "":
                    alive = alive or ("", pin) not in dead_ends
                elif old.kind(reader) in ("logic", "buffer"):
                    alive = alive or live[reader]
                else:
                    key = base_name(reader) if old.kind(reader) == "reg" else reader
                    alive = alive or (key, pin) not in dead_ends
            live[top] = alive
            stack.pop()
        return live[name]

    return [name for name in old.cells if old.kind(name) in ("logic", "buffer", "tie") and not is_live(name)]


# ------------------------------------------------------------------------------
# Proof of equal cones
# ------------------------------------------------------------------------------

def cone_clauses(design, bit, prefix, variables, clauses):
    """CNF of a cone, each cell by its truth table; returns the variable of the bit."""
    def variable(key):
        if key not in variables:
            variables[key] = len(variables) + 1
        return variables[key]

    def net(net_bit):
        leaf = design.leaf(net_bit)
        if leaf is None:
            return variable((prefix, net_bit))
        if leaf[0] == "tie":
            constant = variable(("tie", leaf[1]))
            clauses.append([constant] if leaf[1] == "1" else [-constant])
            return constant
        return variable(":".join(leaf))

    cells = {}
    design.cone(bit, cells)
    for name in cells:
        cell, pins = design.cells[name]
        for pin, bits in pins.items():
            if design.pins[cell].get(pin) != "output" or not bits:
                continue
            function, inputs = design.compile(cell, pin)
            connected = dict(design.inputs(name))
            input_vars = [net(connected[input_pin]) for input_pin in inputs]
            output = net(bits[0])
            for row in range(1 << len(inputs)):
                values = [(row >> index) & 1 for index in range(len(inputs))]
                result = function(*values) & 1
                clause = [-var if value else var for var, value in zip(input_vars, values)]
                clause.append(output if result else -output)
                clauses.append(clause)
    return net(bit)


class SolverError(Exception):
    """A proof that ended in no verdict of the solver's: a crash or the time-out."""


def differs(old, new, old_bit, new_bit, conflicts, seconds):
    """Verdict "equal", "different" or "undecided" for the cones of two bits.

    The solver's budget is a count of conflicts, so that the verdict is the same
    on every machine and under any load. A proof that runs past the budget is
    undecided, and counts as a change. The time limit only guards against a
    hang: a proof that reaches it raises SolverError, because its verdict would
    then depend on the machine's speed.
    """
    variables, clauses = {}, []
    left = cone_clauses(old, old_bit, "old", variables, clauses)
    right = cone_clauses(new, new_bit, "new", variables, clauses)
    if left == right:
        return "equal"
    clauses.append([left, right])
    clauses.append([-left, -right])
    with tempfile.NamedTemporaryFile("w", suffix=".cnf", delete=False) as stream:
        stream.write(f"p cnf {len(variables)} {len(clauses)}\n")
        stream.write("".join(" ".join(map(str, clause)) + " 0\n" for clause in clauses))
        path = stream.name
    command = ["z3", "-dimacs", f"sat.max_conflicts={conflicts}", path]
    try:
        answer = subprocess.run(command, capture_output=True, text=True, timeout=seconds)
    except subprocess.TimeoutExpired:
        raise SolverError(f"a proof of {len(variables)} variables ran past {seconds} s before its budget "
                          f"of {conflicts} conflicts ended; its verdict would depend on the machine")
    finally:
        os.unlink(path)
    verdict = {"UNSATISFIABLE": "equal", "SATISFIABLE": "different", "UNKNOWN": "undecided"}
    words = answer.stdout.split()
    if answer.returncode != 0 or words[:1] != ["s"] or len(words) < 2 or words[1] not in verdict:
        raise SolverError(f"the solver ended with code {answer.returncode} and no verdict: "
                          + " ".join((answer.stdout + answer.stderr).split()[:20]))
    return verdict[words[1]]


def solver_version():
    """The solver's version line, since its budget counts its own conflicts."""
    answer = subprocess.run(["z3", "--version"], capture_output=True, text=True)
    if answer.returncode != 0 or not answer.stdout.strip():
        raise SystemExit("eco_diff: the solver does not give its version")
    return answer.stdout.strip()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("old", help="netlist of the routed release")
    parser.add_argument("new", help="netlist of the changed RTL")
    parser.add_argument("--lib", action="append", default=[], help="Liberty files of the cells and macros")
    parser.add_argument("--units", required=True, help="units that the change may touch, comma separated")
    parser.add_argument("--output", required=True, help="Tcl file of the changes")
    parser.add_argument("--summary", help="copy of the summary")
    parser.add_argument("--jobs", type=int, default=8, help="solver runs at a time")
    parser.add_argument("--solver-conflicts", type=int, default=20000000,
                        help="budget of one proof in the solver's conflicts; past it the end counts as changed")
    parser.add_argument("--solver-seconds", type=int, default=3600,
                        help="time limit of one proof, which stops the difference with an error")
    options = parser.parse_args()

    cell_pins, cell_functions = read_liberty(options.lib)
    old = Design(options.old, cell_pins, cell_functions)
    new = Design(options.new, cell_pins, cell_functions)

    # Endpoints
    old_ends, old_outputs = old.endpoints()
    new_ends, new_outputs = new.endpoints()
    if set(old_outputs) != set(new_outputs) or set(old.netlist.ports) != set(new.netlist.ports):
        raise SystemExit("eco_diff: the ports differ; the ECO stage changes no port")

    new_registers = sorted(set(new.registers) - set(old.registers))
    removed_registers = sorted(set(old.registers) - set(new.registers))
    new_leaves = set(new.leaves) - set(new.registers)
    old_leaves = set(old.leaves) - set(old.registers)
    if new_leaves != old_leaves:
        raise SystemExit("eco_diff: macros or instantiated cells differ: "
                         + ", ".join(sorted(new_leaves ^ old_leaves)[:10]))

    changed = {}
    clock_changes = []
    for key, bit in sorted(new_ends.items()):
        name = key[0]
        if name in new_registers:
            continue
        if key not in old_ends:
            raise SystemExit(f"eco_diff: pin {key[1]} of {name} is new")
        if new.signature(bit) != old.signature(old_ends[key]):
            if key[1] == "CLK":
                clock_changes.append(name)
            else:
                changed[key] = bit
    # Simulation alone can miss a read of a new register behind a rare
    # condition, such as an address decode, so every end that a new register
    # reaches in the new netlist, or a removed one in the old, counts as
    # changed.
    for design, names, ends in ((new, new_registers, new_ends), (old, removed_registers, old_ends)):
        for key in sorted(design.reached([design.registers[name] for name in names])):
            if key in new_ends and key in old_ends and key[0] not in new_registers and key[1] != "CLK":
                changed[key] = new_ends[key]
    # Simulation can also miss a changed condition on existing registers, such
    # as a new address in a decode, so an end of the given units whose cone
    # synthesis built in another form is proved equal by a solver. An end that
    # the solver does not decide counts as changed. The other units keep
    # their RTL, so their ends rest on simulation.
    allowed = set(options.units.split(","))
    rebuilt = [key for key, bit in new_ends.items() if key in old_ends and key not in changed and key[1] != "CLK"
               and new.structure(bit) != old.structure(old_ends[key])]
    candidates = [key for key in rebuilt if unit_of(key[0]) in allowed]
    pool = ThreadPoolExecutor(max_workers=options.jobs)
    try:
        verdicts = list(pool.map(lambda key: differs(old, new, old_ends[key], new_ends[key],
                                                     options.solver_conflicts, options.solver_seconds),
                                 candidates))
    except SolverError as error:
        pool.shutdown(wait=False, cancel_futures=True)
        raise SystemExit(f"eco_diff: {error}")
    pool.shutdown()
    proved_different = [key for key, verdict in zip(candidates, verdicts) if verdict != "equal"]
    undecided = [key for key, verdict in zip(candidates, verdicts) if verdict == "undecided"]
    for key in proved_different:
        changed[key] = new_ends[key]
    unproved = len(rebuilt) - len(candidates)

    if clock_changes:
        raise SystemExit("eco_diff: registers change clock: " + ", ".join(clock_changes[:10]))
    changed_outputs = {port: bit for port, bit in sorted(new_outputs.items())
                       if new.signature(bit) != old.signature(old_outputs[port])}

    kinds = []
    for name in new_registers + list({key[0] for key in changed}):
        if name in new.registers:
            full = new.registers[name]
            if name in old.registers:
                old_cell = old.cells[old.registers[name]][0]
                if function_of(old_cell) != function_of(new.cells[full][0]):
                    kinds.append(f"{name} ({old_cell} to {new.cells[full][0]})")
    if kinds:
        raise SystemExit("eco_diff: registers change kind: " + ", ".join(kinds[:10]))

    # Units
    touched = {unit_of(name) for name, _ in changed} | {unit_of(name) for name in new_registers + removed_registers}
    outside = sorted(touched - allowed)
    if changed_outputs:
        outside.append("output ports " + ", ".join(list(changed_outputs)[:5]))
    if outside:
        raise SystemExit("eco_diff: the change reaches beyond " + options.units + ": " + ", ".join(outside))

    # Cones
    cells = {}
    for key, bit in sorted(changed.items()):
        new.cone(bit, cells)
    for name in new_registers:
        for pin, bit in new.inputs(new.registers[name]):
            if pin != "CLK":
                new.cone(bit, cells)

    # Each new register takes the clock of registers of the release with the
    # same clock root; the stage picks one of them by place.
    old_roots = collections.defaultdict(list)
    for name, full in old.registers.items():
        if name not in removed_registers:
            old_roots[old.clock_root(full)].append(full)
    roots = {}
    for name in new_registers:
        root = new.clock_root(new.registers[name])
        if not old_roots.get(root):
            raise SystemExit(f"eco_diff: no register of the release shares the clock {root} of {name}")
        roots[name] = root

    registers = dict(new.registers)
    registers.update(old.registers)

    dead_ends = set(changed) | {(name, pin) for name in removed_registers
                                for pin, _ in old.inputs(old.registers[name])}
    freed = removed_cells(old, dead_ends)

    # Tcl
    with open(options.output, "w") as stream:
        stream.write("# Written by scripts/eco_diff.py\n")
        stream.write(f"# from {options.old}\n# to   {options.new}\n\n")
        stream.write("set eco_new_registers {\n")
        for name in new_registers:
            full = new.registers[name]
            cell, pins = new.cells[full]
            scanned = not any(pattern.search(full) for pattern in UNSCANNED)
            outputs = [pin for pin, _ in pins.items() if cell_pins[cell].get(pin) == "output"]
            stream.write(f"    {{{tcl_word(full)} {cell} {int(scanned)} {{{' '.join(outputs)}}} {tcl_word(roots[name])}}}\n")
        stream.write("}\n\n")
        stream.write("set eco_clock_groups {\n")
        for root in sorted(set(roots.values())):
            stream.write(f"    {tcl_word(root)} {{\n")
            for full in sorted(old_roots[root]):
                stream.write(f"        {tcl_word(full)}\n")
            stream.write("    }\n")
        stream.write("}\n\n")
        stream.write("set eco_removed_registers {\n")
        for name in removed_registers:
            stream.write(f"    {tcl_word(old.registers[name])}\n")
        stream.write("}\n\n")
        stream.write("set eco_cells {\n")
        for name in cells:
            cell, pins = new.cells[name]
            words = []
            for pin, bits in sorted(pins.items()):
                if not bits:
                    continue
                if cell_pins[cell].get(pin) == "output":
                    words.append(f"{pin} {{net {tcl_word(bits[0])}}}")
                else:
                    words.append(f"{pin} {reference(new, bits[0], registers)}")
            stream.write(f"    {{{tcl_word(name)} {cell} {{{' '.join(words)}}}}}\n")
        stream.write("}\n\n")
        stream.write("set eco_sinks {\n")
        for (name, pin), bit in sorted(changed.items()):
            full = old.registers.get(name, name)
            stream.write(f"    {{{tcl_word(full)} {pin} {reference(new, bit, registers)}}}\n")
        for name in new_registers:
            full = new.registers[name]
            for pin, bit in new.inputs(full):
                if pin != "CLK":
                    stream.write(f"    {{{tcl_word(full)} {pin} {reference(new, bit, registers)}}}\n")
        stream.write("}\n")

    # Summary
    changed_registers = sorted({name for name, _ in changed if name in old.registers})
    changed_pins = sorted(f"{name}/{pin}" for name, pin in changed if name not in old.registers)
    types = collections.Counter(function_of(new.cells[name][0]) for name in cells)
    lines = [
        f"eco_diff: {len(old.registers)} registers in {options.old}, {len(new.registers)} in {options.new}",
        f"changed registers  {len(changed_registers):6d}",
        f"new registers      {len(new_registers):6d}",
        f"removed registers  {len(removed_registers):6d}",
        f"changed macro and cell inputs {len(changed_pins):6d}",
        f"cells to add       {len(cells):6d}  ({', '.join(f'{kind} {count}' for kind, count in types.most_common(8))})",
        f"cells freed        {len(freed):6d}  (synthesized cells of the release that only the old cones use)",
        f"ends of the units rebuilt in another form {len(candidates):6d}, of which the solver found "
        f"{len(proved_different)} changed or undecided ({len(undecided)} undecided in "
        f"{options.solver_conflicts} conflicts, {solver_version()})",
        f"ends of other units rebuilt in another form, equal on {WORD} random words {unproved:6d}",
    ]
    by_unit = collections.Counter()
    for name in changed_registers:
        by_unit[(unit_of(name), "changed")] += 1
    for name in new_registers:
        by_unit[(unit_of(name), "new")] += 1
    for name in removed_registers:
        by_unit[(unit_of(name), "removed")] += 1
    lines.append(f"{'unit':<24}{'changed':>9}{'new':>6}{'removed':>9}")
    for unit in sorted({unit for unit, _ in by_unit}):
        lines.append(f"{unit:<24}{by_unit[(unit, 'changed')]:>9}{by_unit[(unit, 'new')]:>6}{by_unit[(unit, 'removed')]:>9}")
    groups = collections.Counter(re.sub(r"\[\d+\]", "[*]", name) for name in changed_registers)
    for group, count in sorted(groups.items()):
        lines.append(f"  changed  {group} ({count})")
    for name in new_registers:
        lines.append(f"  new      {name}")
    for name in removed_registers:
        lines.append(f"  removed  {name}")
    for name in changed_pins:
        lines.append(f"  changed  {name}")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if options.summary:
        with open(options.summary, "w") as stream:
            stream.write(text)


if __name__ == "__main__":
    main()
