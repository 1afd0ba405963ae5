#!/usr/bin/env python3
# ==============================================================================
# check_views.py   Hand-off views of bbrx against the routed netlist
# ==============================================================================

import argparse
import collections
import os
import re
import sys

from check_floorplan import PORT_GROUPS, Report

DESIGN = "bbrx"
SIGNAL_LAYERS = {f"M{index}" for index in range(1, 8)}
CORNER_VOLTAGE = {"slow": 0.63, "fast": 0.77}
EDGE_TOLERANCE = 0.001

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"


class ViewError(Exception):
    pass


def read_text(path):
    try:
        with open(path) as stream:
            return stream.read()
    except OSError as error:
        raise ViewError(f"cannot read {path}: {error}")


def plain(name):
    return name.replace("\\", "").strip()


def bits(name, high, low):
    if high is None:
        return [name]
    high, low = int(high), int(low)
    return [f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1)]


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(" + IDENTIFIER + r")\s*;", re.M)
CONNECTION = re.compile(r"\.\w+\s*\(\s*(\{[^}]*\}|" + IDENTIFIER + r"(?:\s*\[\d+\])?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(" + IDENTIFIER + r"(?:\s*\[\d+\])?)\s*=\s*(" + IDENTIFIER + r"(?:\s*\[\d+\])?)\s*;", re.M)


def net_name(text):
    return re.sub(r"\s+\[", "[", plain(text))


def read_netlist(path):
    text = read_text(path)
    modules = re.findall(r"^\s*module\s+(\S+)", text, re.M)
    if modules != [DESIGN]:
        raise ViewError(f"{path} holds the modules {modules}, not {DESIGN} alone")

    ports, nets = {}, set()
    for kind, high, low, name in DECLARATION.findall(text):
        for bit in bits(plain(name), high or None, low or None):
            nets.add(bit)
            if kind != "wire":
                ports[bit] = kind

    pins = collections.Counter()
    for connection in CONNECTION.findall(text):
        for net in connection.strip("{}").split(","):
            if not re.match(r"\s*\d+'", net):
                pins[net_name(net)] += 1

    # A port driven through an assign is the same net as its source, so
    # the pins of both count together.
    aliases = {}
    for target, source in ASSIGN.findall(text):
        aliases[net_name(target)] = net_name(source)
    for port in ports:
        pins[aliases.get(port, port)] += 1
    return {"ports": ports, "nets": nets, "pins": pins, "aliases": aliases}


# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------

def read_lef(path):
    text = read_text(path)
    macro = re.search(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M)
    if not macro:
        raise ViewError(f"{path} has no MACRO")
    body = macro.group(2)
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
    if not size:
        raise ViewError(f"{path} gives no SIZE")

    pins = {}
    for pin in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", body, re.S | re.M):
        direction = re.search(r"DIRECTION (\w+)", pin.group(2))
        use = re.search(r"USE (\w+)", pin.group(2))
        shapes, layer = [], None
        for line in pin.group(2).split("\n"):
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, tuple(float(value) for value in words[1:5])))
        pins[pin.group(1)] = {
            "direction": direction.group(1) if direction else None,
            "use": use.group(1) if use else "SIGNAL",
            "shapes": shapes,
        }

    obstruction = re.search(r"^\s*OBS\n(.*?)^\s*END\s*$", body, re.S | re.M)
    blocked = set(re.findall(r"LAYER (\S+)", obstruction.group(1))) if obstruction else set()
    return {"name": macro.group(1), "size": (float(size.group(1)), float(size.group(2))),
            "pins": pins, "blocked": blocked}


def edges_touched(box, size):
    x0, y0, x1, y1 = box
    width, height = size
    touched = set()
    if x0 <= EDGE_TOLERANCE:
        touched.add("west")
    if x1 >= width - EDGE_TOLERANCE:
        touched.add("east")
    if y0 <= EDGE_TOLERANCE:
        touched.add("south")
    if y1 >= height - EDGE_TOLERANCE:
        touched.add("north")
    return touched


def check_lef(report, lef, netlist):
    ports = netlist["ports"]
    signal_pins = {name: pin for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    missing = sorted(set(ports) - set(signal_pins))
    extra = sorted(set(signal_pins) - set(ports))
    report.result("lef pins", lef["name"] == DESIGN and not missing and not extra,
                  f"{len(signal_pins)} pins of {lef['name']} for {len(ports)} ports" if not missing and not extra
                  else f"missing {missing[:3]} ({len(missing)}), not ports {extra[:3]} ({len(extra)})")

    wrong = [f"{name} is {pin['direction']}" for name, pin in signal_pins.items()
             if name in ports and (pin["direction"] or "").lower() != ports[name]]
    report.result("lef directions", not wrong, "every pin as its port" if not wrong
                  else f"{len(wrong)} pins, such as {', '.join(wrong[:3])}")

    misplaced = []
    for name, pin in signal_pins.items():
        group = next((g for g in PORT_GROUPS if re.match(g[0], name)), None)
        if group is None:
            misplaced.append(f"{name} in no group")
            continue
        if not any(layer in group[2] and group[1] in edges_touched(box, lef["size"]) for layer, box in pin["shapes"]):
            placed = ", ".join(f"{layer} at {sorted(edges_touched(box, lef['size']))}" for layer, box in pin["shapes"])
            misplaced.append(f"{name} ({placed or 'no shape'})")
    report.result("lef pin sides", not misplaced, "every pin on its group's edge and layers" if not misplaced
                  else f"{len(misplaced)} pins, such as {', '.join(misplaced[:3])}")

    supplies = {pin["use"]: [layer for layer, _ in pin["shapes"]] for pin in lef["pins"].values()
                if pin["use"] in ("POWER", "GROUND")}
    report.result("lef supplies", set(supplies) == {"POWER", "GROUND"} and all(supplies.values()),
                  ", ".join(f"{use.lower()} on {sorted(set(layers))}" for use, layers in sorted(supplies.items()))
                  or "no power or ground pin")

    unblocked = sorted(SIGNAL_LAYERS - lef["blocked"])
    report.result("lef obstructions", not unblocked, "M1 to M7 blocked" if not unblocked
                  else f"no obstruction on {', '.join(unblocked)}")


# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------

LIBERTY_TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|\\\n|[{}();:,]|[^\s{}();:,"]+', re.S)


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.children = []

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]


def read_liberty(path):
    tokens = [token for token in LIBERTY_TOKEN.findall(read_text(path))
              if not token.startswith("/*") and token != "\\\n"]
    root = Group("root", [])
    stack = [root]
    index = 0
    while index < len(tokens):
        name = tokens[index]
        if name == "}":
            stack.pop()
            if not stack:
                raise ViewError(f"{path} closes more groups than it opens")
            index += 1
        elif name == ";":
            index += 1
        elif index + 1 < len(tokens) and tokens[index + 1] == ":":
            end = index + 2
            while end < len(tokens) and tokens[end] not in (";", "}"):
                end += 1
            stack[-1].attributes[name] = " ".join(tokens[index + 2:end]).strip('"')
            index = end
        elif index + 1 < len(tokens) and tokens[index + 1] == "(":
            end = tokens.index(")", index)
            arguments = [token.strip('"') for token in tokens[index + 2:end] if token != ","]
            if end + 1 < len(tokens) and tokens[end + 1] == "{":
                group = Group(name, arguments)
                stack[-1].children.append(group)
                stack.append(group)
                index = end + 2
            else:
                stack[-1].attributes[name] = arguments
                index = end + 1
        else:
            raise ViewError(f"{path}: cannot read near {' '.join(tokens[index:index + 6])}")
    if len(stack) != 1:
        raise ViewError(f"{path} ends inside a group")
    libraries = root.find("library")
    if len(libraries) != 1:
        raise ViewError(f"{path} holds {len(libraries)} libraries")
    return libraries[0]


def liberty_pins(cell):
    pins = {}
    for pin in cell.find("pin"):
        pins[pin.arguments[0]] = pin
    for bus in cell.find("bus"):
        for pin in bus.find("pin"):
            if "direction" not in pin.attributes and "direction" in bus.attributes:
                pin.attributes["direction"] = bus.attributes["direction"]
            pins[pin.arguments[0]] = pin
    return pins


def clock_to_output(cell):
    delays = []
    for pin in liberty_pins(cell).values():
        for timing in pin.find("timing"):
            if timing.attributes.get("timing_type") in ("rising_edge", "falling_edge"):
                for table in timing.find("cell_rise") + timing.find("cell_fall"):
                    delays += [float(value) for row in table.attributes.get("values", [])
                               for value in row.split(",") if value.strip()]
    return max(delays, default=0.0)


def constant_ports(sdc_path):
    constants = set()
    for line in read_text(sdc_path).split("\n"):
        match = re.match(r"\s*set_case_analysis\s+\S+\s+\[get_ports\s+\{?([^}\]]+)\}?\]", line)
        if match:
            constants.update(plain(name) for name in match.group(1).split())
    return constants


def check_liberty(report, path, mode, corner, netlist, constants, idle):
    label = f"lib {mode} {corner}"
    library = read_liberty(path)
    cells = [cell for cell in library.find("cell") if cell.arguments[:1] == [DESIGN]]
    if len(cells) != 1:
        report.result(label, False, f"no cell {DESIGN} in {os.path.basename(path)}")
        return None
    cell = cells[0]

    voltage = float(library.attributes.get("nom_voltage", "nan"))
    report.result(f"{label} corner", abs(voltage - CORNER_VOLTAGE[corner]) < 1e-6,
                  f"nominal {voltage:g} V against {CORNER_VOLTAGE[corner]:g} V")

    ports = netlist["ports"]
    pins = liberty_pins(cell)
    missing = sorted(set(ports) - set(pins))
    wrong = sorted(name for name, pin in pins.items()
                   if name in ports and pin.attributes.get("direction") != ports[name])
    report.result(f"{label} pins", not missing and not wrong and len(pins) == len(ports),
                  f"{len(pins)} pins, each with its port's direction" if not missing and not wrong
                  else f"missing {missing[:3]} ({len(missing)}), wrong direction {wrong[:3]} ({len(wrong)})")

    # A port whose net reaches no cell has no path, one that the mode holds
    # constant has none in that mode, and an idle port must have none.
    without, timed_idle = [], []
    for name in ports:
        pin = pins.get(name)
        if pin is None:
            continue
        if pin.find("timing"):
            if name in idle:
                timed_idle.append(name)
            continue
        if name in constants or name in idle or netlist["pins"][netlist["aliases"].get(name, name)] < 2:
            continue
        without.append(name)
    arcs = sum(len(pin.find("timing")) for pin in pins.values())
    report.result(f"{label} arcs", not without and not timed_idle,
                  f"{arcs} arcs, every connected port timed" if not without and not timed_idle
                  else f"{len(without)} ports without an arc, such as {', '.join(sorted(without)[:3])}, "
                       f"idle ports with arcs {sorted(timed_idle)}")
    return cell


# ------------------------------------------------------------------------------
# SPEF
# ------------------------------------------------------------------------------

def check_spef(report, path, corner, netlist):
    text = read_text(path)
    design = re.search(r'^\*DESIGN\s+"?([^"\s]+)', text, re.M)
    names = {}
    block = re.search(r"^\*NAME_MAP\n(.*?)^\*(?:PORTS|D_NET)", text, re.S | re.M)
    if block:
        for line in block.group(1).split("\n"):
            words = line.split(None, 1)
            if len(words) == 2:
                names[words[0]] = plain(words[1])
    extracted = {names.get(key, plain(key)) for key in re.findall(r"^\*D_NET\s+(\S+)", text, re.M)}
    ports_block = re.search(r"^\*PORTS\n(.*?)^\s*$", text, re.S | re.M)
    listed = {names.get(line.split()[0], plain(line.split()[0]))
              for line in (ports_block.group(1).split("\n") if ports_block else []) if line.split()}

    # A net of a single pin has no wire to extract.
    wired = {net for net in netlist["nets"] if net not in netlist["aliases"] and netlist["pins"][net] >= 2}
    missing = sorted(wired - extracted)
    unlisted = sorted(set(netlist["ports"]) - listed)
    passed = design is not None and design.group(1) == DESIGN and not missing and not unlisted
    report.result(f"spef {corner}", passed,
                  f"{len(extracted)} nets for {len(wired)} wired nets, {len(listed)} ports" if passed
                  else f"design {design.group(1) if design else None}, missing nets {missing[:3]} ({len(missing)}), "
                       f"missing ports {unlisted[:3]} ({len(unlisted)})")


# ------------------------------------------------------------------------------
# SDC and GDS
# ------------------------------------------------------------------------------

def check_sdc(report, path, mode):
    text = read_text(path)
    clocks = re.findall(r"^create_clock\s", text, re.M)
    drivers = re.findall(r"^\s*set_driving_cell\b", text, re.M)
    report.result(f"sdc {mode}", len(clocks) == 5 and not drivers,
                  f"{len(clocks)} clocks, {len(drivers)} driving cells, "
                  f"constant ports {' '.join(sorted(constant_ports(path))) or 'none'}")


def check_gds(report, path):
    try:
        with open(path, "rb") as stream:
            header = stream.read(4)
        size = os.path.getsize(path)
    except OSError as error:
        report.result("gds", False, str(error))
        return
    report.result("gds", header == b"\x00\x06\x00\x02" and size > 0, f"{size / 1e6:.1f} MB")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Checks the hand-off views of the block against its netlist.")
    parser.add_argument("views", help="folder of the views")
    parser.add_argument("--modes", nargs="+", default=["full", "reduced", "shift"])
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--idle", nargs="*", default=[], metavar="MODE:PORT",
                        help="port that reaches no register in the mode")
    options = parser.parse_args()

    def view(name):
        return os.path.join(options.views, name)

    report = Report()
    slowest = {}
    try:
        netlist = read_netlist(view(f"{DESIGN}.v"))
        report.result("netlist", True, f"{len(netlist['ports'])} ports, {len(netlist['nets'])} nets")
        check_gds(report, view(f"{DESIGN}.gds"))
        check_lef(report, read_lef(view(f"{DESIGN}.lef")), netlist)
        for corner in options.corners:
            check_spef(report, view(f"{DESIGN}_{corner}.spef"), corner, netlist)
        for mode in options.modes:
            sdc = view(f"{DESIGN}_{mode}.sdc")
            check_sdc(report, sdc, mode)
            constants = constant_ports(sdc)
            idle = {entry.split(":", 1)[1] for entry in options.idle if entry.split(":", 1)[0] == mode}
            for corner in options.corners:
                cell = check_liberty(report, view(f"{DESIGN}_{mode}_{corner}.lib"), mode, corner, netlist, constants, idle)
                slowest[corner] = clock_to_output(cell) if cell else 0.0

            # A model written with both corners loaded takes the slow clock to
            # output at the fast corner too.
            if {"slow", "fast"} <= set(slowest):
                report.result(f"lib {mode} corners", 0.0 < slowest["fast"] < slowest["slow"],
                              f"latest clock to output {slowest['fast']:.1f} ps fast, {slowest['slow']:.1f} ps slow")
    except ViewError as error:
        report.result("views", False, str(error))

    print(f"views: {'PASS' if report.failures == 0 else 'FAIL'}")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
