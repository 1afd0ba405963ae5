# ==============================================================================
# netlist.py   Reader of flat gate-level netlists
# ==============================================================================

import collections
import glob
import gzip
import os
import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|fake)")
ASSIGN = "="


def open_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as stream:
        return stream.read()


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def plain(name):
    """A name without the escape character and its closing space."""
    return name[1:] if name.startswith("\\") else name


# ------------------------------------------------------------------------------
# Cell pins
# ------------------------------------------------------------------------------

def read_cell_pins(paths):
    """{cell: {pin: 'input' or 'output'}} from Verilog models of cells."""
    cells = {}
    for path in paths:
        text = strip_comments(open_text(path))
        for match in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.M | re.S):
            pins = {}
            direction = None
            body = re.sub(r"\[[^\]]*\]", " ", match.group(2))
            for token in re.findall(r"[A-Za-z_]\w*|;", body):
                if token in ("input", "output", "inout"):
                    direction = token
                elif token == ";":
                    direction = None
                elif direction and token not in ("logic", "wire", "reg", "signed", "unsigned"):
                    pins[token] = direction
            cells[match.group(1)] = pins
    return cells


def library_pins(kit_dir, macro_models, flavours=("R", "L", "SL")):
    """Pins of every kit cell in each threshold flavour and of the macro models."""
    kit = read_cell_pins(sorted(glob.glob(os.path.join(kit_dir, "*.v"))))
    if not kit:
        raise SystemExit(f"netlist: no cell models in {kit_dir}")
    pins = {}
    for cell, cell_pins in kit.items():
        for flavour in flavours:
            pins[re.sub(r"_ASAP7_75t_R$", f"_ASAP7_75t_{flavour}", cell)] = cell_pins
    pins.update(read_cell_pins(macro_models))
    pins[ASSIGN] = {"A": "input", "Y": "output"}
    return pins


def kit_models(kit_dir, flavours=("R", "L", "SL")):
    """The kit's cell models for every threshold flavour, as text."""
    files = sorted(glob.glob(os.path.join(kit_dir, "asap7sc7p5t_*.v"))) + [os.path.join(kit_dir, "empty.v")]
    if len(files) < 2:
        raise SystemExit(f"netlist: no cell models in {kit_dir}")
    base = "".join(open_text(path) + "\n" for path in files)
    return "".join(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", base) for flavour in flavours)


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

class Netlist:
    """One flat module: ports, net widths and cell instances by bit."""

    def __init__(self, path):
        text = strip_comments(open_text(path))
        modules = re.findall(r"^\s*module\s", text, re.M)
        if len(modules) != 1:
            raise SystemExit(f"netlist: {path} must hold one flat module, it holds {len(modules)}")
        self.tokens = TOKEN.findall(text)
        self.position = 0
        self.ports = collections.OrderedDict()
        self.widths = {}
        self.instances = []
        self.parse()

    # Tokens ----------------------------------------------------------------

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if expected is not None and token != expected:
            raise SystemExit(f"netlist: expected '{expected}' near token {self.position}, found '{token}'")
        self.position += 1
        return token

    def skip_to(self, token):
        while self.peek() not in (token, None):
            self.position += 1
        self.take(token)

    # Declarations ------------------------------------------------------------

    def parse(self):
        self.take("module")
        self.name = plain(self.take())
        if self.peek() == "#":
            raise SystemExit("netlist: a parameterised top is not a flat netlist")
        self.skip_to(";")
        while self.peek() not in ("endmodule", None):
            token = self.peek()
            if token in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.declaration()
            elif token == "assign":
                self.assignment()
            elif token in ("reg", "logic"):
                self.skip_to(";")
            else:
                self.instance()

    def range_of(self):
        if self.peek() != "[":
            return None
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    def declaration(self):
        kind = self.take()
        bounds = self.range_of()
        while True:
            name = plain(self.take())
            self.widths[name] = bounds
            if kind in ("input", "output", "inout"):
                self.ports[name] = kind
            if self.take() == ";":
                break

    def assignment(self):
        self.take("assign")
        left = self.expression()
        self.take("=")
        right = self.expression()
        self.take(";")
        if len(left) != len(right):
            raise SystemExit("netlist: an assign joins vectors of different widths")
        # Each bit of an assign becomes a buffer of the pseudo cell "=".
        for target, source in zip(left, right):
            self.instances.append((f"assign {target}", ASSIGN, {"A": [source], "Y": [target]}))

    def instance(self):
        cell = plain(self.take())
        if self.peek() == "#":
            raise SystemExit(f"netlist: parameters on an instance of {cell}")
        name = plain(self.take())
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = plain(self.take())
            self.take("(")
            pins[pin] = self.expression() if self.peek() != ")" else []
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        self.instances.append((name, cell, pins))

    # Expressions, as lists of bit names, most significant first ---------------

    def expression(self):
        token = self.peek()
        if token == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression())
                if self.take() == "}":
                    return bits
        if re.match(r"\d+'", token):
            self.take()
            return constant_bits(token)
        name = plain(self.take())
        bounds = self.range_of_select()
        if bounds is None:
            bounds = self.widths.get(name)
            if bounds is None:
                return [name]
        high, low = bounds
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def range_of_select(self):
        if self.peek() != "[":
            return None
        self.take("[")
        high = int(self.take())
        low = high
        if self.peek() == ":":
            self.take(":")
            low = int(self.take())
        self.take("]")
        return high, low

    # Views -----------------------------------------------------------------

    def port_bits(self, name):
        bounds = self.widths.get(name)
        if bounds is None:
            return [name]
        high, low = bounds
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]


def constant_bits(token):
    width, value = token.split("'")
    base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
    digits = value[1:].replace("_", "")
    if re.search(r"[xXzZ]", digits):
        return ["1'bx"] * int(width)
    number = int(digits, base)
    return [f"1'b{(number >> index) & 1}" for index in reversed(range(int(width)))]


def connectivity(netlist, cell_pins):
    """Drivers and readers of every bit: {bit: (instance, pin)}, {bit: [(instance, pin)]}."""
    drivers = {}
    readers = collections.defaultdict(list)
    unknown = sorted({cell for _, cell, _ in netlist.instances if cell not in cell_pins})
    if unknown:
        raise SystemExit(f"netlist: no model for {', '.join(unknown[:5])}")
    for port, direction in netlist.ports.items():
        for bit in netlist.port_bits(port):
            if direction == "input":
                drivers[bit] = ("", bit)
            else:
                readers[bit].append(("", bit))
    for name, cell, pins in netlist.instances:
        for pin, bits in pins.items():
            for bit in bits:
                if cell_pins[cell].get(pin) == "output":
                    drivers[bit] = (name, pin)
                else:
                    readers[bit].append((name, pin))
    return drivers, readers


if __name__ == "__main__":
    import argparse

    parser = argparse.ArgumentParser(description="Writes the kit's cell models for every threshold flavour.")
    parser.add_argument("--kit", required=True, help="folder of the kit's cell models")
    parser.add_argument("--output", required=True)
    options = parser.parse_args()
    with open(options.output, "w") as stream:
        stream.write(kit_models(options.kit))
