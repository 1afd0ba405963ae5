#!/usr/bin/env python3
# ==============================================================================
# clock_mux_netlist.py   Core clock mux cut out of the flat netlist
# ==============================================================================

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist as gates  # noqa: E402

CONE_LIMIT = 400


def escaped(bit):
    if re.fullmatch(r"1'b[01x]", bit):
        return bit
    return bit if re.fullmatch(r"[A-Za-z_]\w*", bit) else f"\\{bit} "


def rtl_ports(path, module):
    """Ports of an ANSI module header, in order, as (direction, name)."""
    text = gates.strip_comments(open(path).read())
    match = re.search(rf"\bmodule\s+{module}\s*\((.*?)\)\s*;", text, re.S)
    if not match:
        sys.exit(f"clock_mux_netlist: no module {module} in {path}")
    ports = []
    direction = None
    for token in re.findall(r"[A-Za-z_]\w*", re.sub(r"\[[^\]]*\]", " ", match.group(1))):
        if token in ("input", "output"):
            direction = token
        elif token not in ("logic", "wire", "reg", "signed"):
            ports.append((direction, token))
    return ports


def pairs(values, what):
    result = collections.OrderedDict()
    for value in values:
        if "=" not in value:
            sys.exit(f"clock_mux_netlist: {what} takes NAME=VALUE, got {value}")
        name, target = value.split("=", 1)
        result[name] = target
    return result


def main():
    parser = argparse.ArgumentParser(description="Writes the clock mux of a flat netlist as a module of its own.")
    parser.add_argument("netlist")
    parser.add_argument("--rtl", required=True, help="RTL file whose header gives the ports")
    parser.add_argument("--module", default="bbrx_clock_mux")
    parser.add_argument("--instance", default="u_clock_mux")
    parser.add_argument("--kit", required=True, help="folder of the kit's cell models")
    parser.add_argument("--macro-model", action="append", default=[])
    parser.add_argument("--connect", action="append", default=[], help="PORT=TOP_PORT where the names differ")
    parser.add_argument("--register-input", required=True, help="input driven by a register outside the mux")
    parser.add_argument("--clock-output", required=True, help="PORT=CELL, the cell driving the clock output")
    parser.add_argument("--alias", action="append", default=[], help="NET=CELL, the output of an inner cell by name")
    parser.add_argument("--output", required=True)
    options = parser.parse_args()

    pins = gates.library_pins(options.kit, options.macro_model)
    design = gates.Netlist(options.netlist)
    drivers, readers = gates.connectivity(design, pins)
    cells = {name: (cell, connections) for name, cell, connections in design.instances}
    ports = rtl_ports(options.rtl, options.module)
    connect = pairs(options.connect, "--connect")
    clock_port, clock_cell = next(iter(pairs([options.clock_output], "--clock-output").items()))
    aliases = pairs(options.alias, "--alias")

    # --------------------------------------------------------------------------
    # Cells of the mux
    # --------------------------------------------------------------------------

    prefix = re.compile(rf"^{re.escape(options.instance)}[./]")
    inside = {name for name in cells if prefix.match(name)}
    if not inside:
        sys.exit(f"clock_mux_netlist: no cell of {options.instance} in {options.netlist}")

    def full_name(path):
        for separator in "./":
            name = f"{options.instance}{separator}{path.replace('.', separator)}"
            if name in cells:
                return name
        sys.exit(f"clock_mux_netlist: no cell {options.instance}.{path} in {options.netlist}")

    # Unnamed logic that feeds the mux is copied with it, up to the ports and
    # the registers of other units.
    copied = set()
    port_inputs = set()
    register_inputs = {}
    waiting = collections.deque(bit for name in inside for pin, bits in cells[name][1].items()
                                if pins[cells[name][0]].get(pin) != "output" for bit in bits)
    seen = set()
    while waiting:
        bit = waiting.popleft()
        if bit in seen or bit.startswith("1'b"):
            continue
        seen.add(bit)
        if bit not in drivers:
            sys.exit(f"clock_mux_netlist: net {bit} into the mux has no driver")
        name, pin = drivers[bit]
        if name == "":
            port_inputs.add(bit)
        elif name in inside:
            continue
        elif gates.SEQUENTIAL.match(cells[name][0]):
            register_inputs[bit] = (name, pin)
        else:
            copied.add(name)
            cell, connections = cells[name]
            waiting.extend(b for p, bits in connections.items() if pins[cell].get(p) != "output"
                           for b in bits)
        if len(copied) > CONE_LIMIT:
            sys.exit(f"clock_mux_netlist: the logic into the mux passes {CONE_LIMIT} cells")

    # --------------------------------------------------------------------------
    # Inputs
    # --------------------------------------------------------------------------

    inputs = [name for direction, name in ports if direction == "input"]
    outputs = [name for direction, name in ports if direction == "output"]
    top_port_of = {port: connect.get(port, port) for port in inputs if port != options.register_input}
    unmatched = sorted(port_inputs - set(top_port_of.values()))
    if unmatched:
        sys.exit(f"clock_mux_netlist: top ports {unmatched} reach the mux but map to no port of {options.module}")
    if len(register_inputs) != 1:
        found = ", ".join(f"{bit} from {name}" for bit, (name, _) in sorted(register_inputs.items()))
        sys.exit(f"clock_mux_netlist: {options.register_input} must come from one register, found: {found or 'none'}")
    register_bit, (register_name, register_pin) = next(iter(register_inputs.items()))

    # --------------------------------------------------------------------------
    # Outputs
    # --------------------------------------------------------------------------

    clock_name = full_name(clock_cell)
    clock_bits = [bit for pin, bits in cells[clock_name][1].items()
                  if pins[cells[clock_name][0]].get(pin) == "output" for bit in bits]
    state_outputs = [port for port in outputs if port != clock_port]
    if len(clock_bits) != 1 or len(state_outputs) != 1:
        sys.exit(f"clock_mux_netlist: expected one clock output and one state output of {options.module}")
    state_port = state_outputs[0]

    # The state output is the one register of the mux that other units read,
    # directly or through buffers and inverters that the mux owns.
    local = inside | copied
    read_outside = set()
    for name in inside:
        cell, connections = cells[name]
        for pin, bits in connections.items():
            if pins[cell].get(pin) != "output":
                continue
            for bit in bits:
                if bit != clock_bits[0] and any(reader not in local for reader, _ in readers[bit]):
                    read_outside.add((name, pin, bit))
    # A register output may also pass a chain of buffers and inverters that
    # the mux's cone holds (hold and repair buffers) before another unit reads it.
    def through_buffers(name):
        cell, connections = cells[name]
        return name in copied and (cell == gates.ASSIGN or re.match(r"^(BUF|INV|HB)", cell))

    for name in inside:
        cell, connections = cells[name]
        for pin, bits in connections.items():
            if pins[cell].get(pin) != "output":
                continue
            for bit in bits:
                if bit == clock_bits[0]:
                    continue
                chain, followed = [bit], set()
                while chain:
                    current = chain.pop()
                    if current in followed:
                        continue
                    followed.add(current)
                    for reader, _ in readers[current]:
                        if reader not in local:
                            read_outside.add((name, pin, bit))
                        elif through_buffers(reader):
                            chain.append(cells[reader][1]["Y"][0])
    state_registers = {(name, pin) for name, pin, _ in read_outside}
    if len(state_registers) != 1:
        sys.exit(f"clock_mux_netlist: {state_port} must come from one register, found {sorted(state_registers)}")
    state_name, state_pin = state_registers.pop()
    if not gates.SEQUENTIAL.match(cells[state_name][0]):
        sys.exit(f"clock_mux_netlist: {state_port} is driven by {state_name}, which is no register")
    state_bit = next(bit for name, pin, bit in read_outside if name == state_name)

    # --------------------------------------------------------------------------
    # Module
    # --------------------------------------------------------------------------

    # Top ports become the ports they feed. Every other net keeps its netlist
    # name, with a prefix where that name is taken by a port or an alias.
    port_of_bit = {top_port: port for port, top_port in top_port_of.items()}
    taken = {name for _, name in ports} | set(aliases)

    def net(bit):
        if bit.startswith("1'b"):
            return bit
        if bit in port_of_bit:
            return port_of_bit[bit]
        return escaped(f"netlist.{bit}" if bit in taken else bit)

    lines = ["`timescale 1fs/1fs", "", f"module {options.module} ("]
    lines.append(",\n".join(f"  {direction:<6} wire {name}" for direction, name in ports))
    lines.append(");")
    lines.append("")

    driven_here = set()
    for name in sorted(inside | copied):
        cell, connections = cells[name]
        for pin, bits in connections.items():
            if pins[cell].get(pin) == "output":
                driven_here.update(bits)
    for bit in sorted(driven_here | seen | {state_bit}):
        if not bit.startswith("1'b") and bit not in port_of_bit:
            lines.append(f"  wire {net(bit)};")
    lines.append("")

    invert = "~" if register_pin.startswith("QN") else ""
    lines.append(f"  assign {net(register_bit)} = {invert}{options.register_input};")
    lines.append("")

    for name in sorted(inside | copied):
        cell, connections = cells[name]
        if cell == gates.ASSIGN:
            lines.append(f"  assign {net(connections['Y'][0])} = {net(connections['A'][0])};")
            continue
        terms = []
        for pin, bits in connections.items():
            if len(bits) == 1:
                terms.append(f".{pin}({net(bits[0])})")
            else:
                terms.append(f".{pin}({{{', '.join(net(bit) for bit in bits)}}})")
        lines.append(f"  {cell} {escaped(name)} ({', '.join(terms)});")
    lines.append("")

    lines.append(f"  assign {clock_port} = {net(clock_bits[0])};")
    invert = "~" if state_pin.startswith("QN") else ""
    lines.append(f"  assign {state_port} = {invert}{net(state_bit)};")
    for alias, target in aliases.items():
        name = full_name(target)
        cell, connections = cells[name]
        bits = [bit for pin, bits in connections.items() if pins[cell].get(pin) == "output" for bit in bits]
        if len(bits) != 1:
            sys.exit(f"clock_mux_netlist: {name} must drive one net to serve as {alias}")
        lines.append(f"  wire {alias} = {net(bits[0])};")
    lines.append("")
    lines.append("endmodule")

    with open(options.output, "w") as stream:
        stream.write("\n".join(lines) + "\n")

    registers = sum(1 for name in inside if gates.SEQUENTIAL.match(cells[name][0]))
    print(f"{options.instance}: {len(inside)} named cells ({registers} registers and gates), "
          f"{len(copied)} cells copied from the logic around it")
    print(f"{options.register_input:<16} register {register_name} ({register_pin})")
    print(f"{state_port:<16} register {state_name} ({state_pin})")
    print(f"{clock_port:<16} cell {clock_name}")
    for port, top_port in top_port_of.items():
        print(f"{port:<16} top port {top_port}{'' if top_port in port_inputs else ' (not used)'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
