#!/usr/bin/env python3
# ==============================================================================
# check_views.py   Hand-off views of bbrx against the routed netlist
# ==============================================================================

import argparse
import collections
import hashlib
import json
import os
import re
import sys

from check_floorplan import PORT_GROUPS, CheckError, Report, read_def

DESIGN = "bbrx"
SIGNAL_LAYERS = {f"M{index}" for index in range(1, 8)}
CORNER_VOLTAGE = {"slow": 0.63, "fast": 0.77}
EDGE_TOLERANCE = 0.001
SIGNOFF_CORNER = {"slow": "SS", "fast": "FF"}
PHYSICAL_CELL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

# Pins of each group in the plan's pin table (BBRX Design Plan, section 7.3)
PLAN_PINS = [
    (r"afe_sample", 512),
    (r"afe_(band|gain)", 26),
    (r"dec_", 68),
    (r"clk_", 5),
    (r"rst_", 4),
    (r"apb_(psel|penable|pwrite|paddr|pwdata)", 47),
    (r"apb_(prdata|pready|pslverr)", 34),
    (r"scan_(in|out)", 104),
    (r"scan_(en|mode)", 2),
]

# Tolerances of the timing comparisons (ps), derived in the views record
ARC_TOLERANCE = 0.1
OUTPUT_TOLERANCE = 1.5
READBACK_TOLERANCE = 0.01
WRITTEN_CORNER = "slow"
INFINITE = 1e20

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


INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.S | re.M)
PIN_CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|" + IDENTIFIER + r"(?:\s*\[\d+\])?)?\s*\)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


def instances(text):
    found = {}
    for master, name, body in INSTANCE.findall(text):
        if master in KEYWORDS:
            continue
        pins = {}
        for pin, net in PIN_CONNECTION.findall(body):
            if net.startswith("{"):
                # A concatenation lists the bits of a bus pin from the top down.
                members = [member.strip() for member in net.strip("{}").split(",")]
                for index, member in enumerate(members):
                    if not re.match(r"\d+'", member):
                        pins[f"{pin}[{len(members) - 1 - index}]"] = net_name(member)
            elif net:
                pins[pin] = net_name(net)
        found[plain(name)] = (master, pins)
    return found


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
    return {"ports": ports, "nets": nets, "pins": pins, "aliases": aliases, "text": text}


# The netlist must hold every functional cell of the signed-off DEF, each of
# the same master and on the same net, and leave out only taps, fill and decap.
def check_netlist_against_def(report, netlist, design):
    cells = instances(netlist["text"])
    components = design["components"]
    missing = sorted(name for name, component in components.items()
                     if name not in cells and not PHYSICAL_CELL.match(component["master"]))
    extra = sorted(name for name in cells if name not in components)
    masters = sorted(name for name, (master, _) in cells.items()
                     if name in components and components[name]["master"] != master)
    report.result("netlist cells", not missing and not extra and not masters,
                  f"{len(cells)} cells of {len(components)} DEF components, the rest taps, fill and decap"
                  if not missing and not extra and not masters
                  else f"missing {missing[:3]} ({len(missing)}), not in the DEF {extra[:3]} ({len(extra)}), "
                       f"other master {masters[:3]} ({len(masters)})")

    # Each net is compared by the set of cell pins and ports on it.
    aliases = netlist["aliases"]
    written = collections.defaultdict(set)
    for name, (_, pins) in cells.items():
        for pin, net in pins.items():
            written[aliases.get(net, net)].add((name, pin))
    for port in netlist["ports"]:
        written[aliases.get(port, port)].add(("PIN", port))
    signed = collections.defaultdict(set)
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if instance == "PIN" or instance in cells:
                signed[net].add((instance, pin))
    written_sets = {frozenset(pins) for pins in written.values() if len(pins) > 1}
    signed_sets = {frozenset(pins) for pins in signed.values() if len(pins) > 1}
    differing = len(written_sets ^ signed_sets)
    report.result("netlist nets", differing == 0,
                  f"{len(signed_sets)} nets of two pins or more, each with the DEF's pins" if differing == 0
                  else f"{differing} nets differ from the DEF, such as "
                       f"{sorted(next(iter(written_sets ^ signed_sets)))[:3]}")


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

    counts = collections.Counter()
    for name in signal_pins:
        group = next((pattern for pattern, _ in PLAN_PINS if re.match(pattern, name)), None)
        counts[group] += 1
    wrong_counts = [f"{pattern} {counts[pattern]} for {planned}" for pattern, planned in PLAN_PINS
                    if counts[pattern] != planned]
    report.result("lef pin table", not wrong_counts and None not in counts,
                  f"{len(PLAN_PINS)} groups with the plan's pin counts" if not wrong_counts and None not in counts
                  else f"{', '.join(wrong_counts)}; {counts[None]} pins in no group")

    unblocked = sorted(SIGNAL_LAYERS - lef["blocked"])
    report.result("lef obstructions", not unblocked, "M1 to M7 blocked" if not unblocked
                  else f"no obstruction on {', '.join(unblocked)}")


# The abstract must have the DEF's die and, for every signal pin, a shape on the
# DEF pin's layer that covers the DEF pin's box, counted from the die's origin.
def check_lef_against_def(report, lef, design):
    scale = float(design["units"])
    x0, y0, x1, y1 = (value / scale for value in design["die"][:4])
    width, height = x1 - x0, y1 - y0
    report.result("lef size", abs(lef["size"][0] - width) < EDGE_TOLERANCE and abs(lef["size"][1] - height) < EDGE_TOLERANCE,
                  f"{lef['size'][0]:g} by {lef['size'][1]:g} um, DEF die {width:g} by {height:g} um")

    differing = []
    for name, pin in design["pins"].items():
        if pin["special"] or "box" not in pin:
            continue
        box = tuple(value - offset for value, offset in zip(pin["box"], (x0, y0, x0, y0)))
        shapes = lef["pins"].get(name, {}).get("shapes", [])
        if not any(layer == pin["layer"] and all(abs(a - b) < EDGE_TOLERANCE for a, b in zip(shape, box))
                   for layer, shape in shapes):
            differing.append(name)
    report.result("lef pins at DEF", not differing,
                  "every signal pin on the DEF pin's layer and box" if not differing
                  else f"{len(differing)} pins, such as {', '.join(sorted(differing)[:3])}")


# ------------------------------------------------------------------------------
# Signed-off database
# ------------------------------------------------------------------------------

def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 22), b""):
            digest.update(chunk)
    return digest.hexdigest()


def read_signoff(path):
    try:
        with open(path) as stream:
            return json.load(stream)
    except (OSError, ValueError) as error:
        raise ViewError(f"cannot read the sign-off report {path}: {error}")


# The GDS must be the file that the sign-off run judged, and the DEF that the
# views come from the database that it judged. Its DRC and LVS items compare
# that GDS with that database.
def check_signed_off(report, signoff, gds, def_path):
    inputs = signoff.get("inputs", {})
    for label, path, suffix in (("gds signed off", gds, ".gds"), ("def signed off", def_path, ".def")):
        judged = {name: digest for name, digest in inputs.items() if name.endswith(suffix)}
        try:
            digest = sha256(path)
        except OSError as error:
            report.result(label, False, str(error))
            continue
        report.result(label, digest in judged.values(),
                      f"the file that the sign-off run read as {', '.join(judged)}" if digest in judged.values()
                      else f"{os.path.basename(path)} is not among the sign-off inputs {', '.join(judged) or 'none'}")
    checks = signoff.get("checks", {})
    items = [f"{check} {item['name']}" for check in ("drc", "lvs") for item in checks.get(check, {}).get("items", [])
             if item["name"] in ("gds/wires", "gds/cells", "opens", "shorts") and item["status"] == "pass"]
    # An OPEN verdict has every failure on the pending list, which holds no
    # DRC or LVS row, so the comparison stands.
    report.result("gds against database", len(items) == 6 and signoff.get("verdict") in ("PASS", "OPEN"),
                  f"sign-off {signoff.get('verdict')}, passed {', '.join(items)}")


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
# Timing of the models and the SDC
# ------------------------------------------------------------------------------

def read_timing(path):
    worst, ports = {}, {}
    for line in read_text(path).split("\n"):
        words = line.split("\t")
        if words[0] == "worst":
            worst[words[1]] = float(words[2])
        elif words[0] == "port":
            ports[words[1]] = (float(words[2]), float(words[3]))
    if set(worst) != {"setup", "hold"} or not ports:
        raise ViewError(f"{path} holds no complete timing")
    return worst, ports


def read_latency(path):
    latency, clock, edge = {}, None, None
    for line in read_text(path).split("\n"):
        words = line.split()
        if words[:1] == ["Clock"]:
            clock = words[1]
        elif len(words) == 3 and words[1] == "->":
            edge = words[0]
        elif len(words) == 3 and words[2] == "latency" and clock:
            latency[(clock, edge)] = (float(words[0]), float(words[1]))
    return latency


def model_clock_arcs(cell):
    arcs = {}
    pins = liberty_pins(cell)
    for name, pin in pins.items():
        if pin.attributes.get("clock") != "true":
            continue
        for timing in pin.find("timing"):
            kind = timing.attributes.get("timing_type", "")
            if kind in ("min_clock_tree_path", "max_clock_tree_path"):
                for table in timing.find("cell_rise") + timing.find("cell_fall"):
                    first = float(table.attributes["values"][0].split(",")[0])
                    edge = "rise" if table.kind == "cell_rise" else "fall"
                    arcs[(name, edge, kind[:3])] = first
    return arcs


def port_names(line):
    return {plain(braced or bare) for braced, bare in re.findall(r"\[get_ports (?:\{([^}]+)\}|([^\]\s]+))\]", line)}


def timed_by_exception(sdc_path):
    ports, clocks = set(), set()
    text = re.sub(r"\\\n\s*", " ", read_text(sdc_path))
    for line in text.split("\n"):
        if line.startswith("create_clock"):
            clocks.update(port_names(line))
        elif line.startswith("set_max_delay"):
            ports.update(port_names(line))
    return ports, clocks


def largest(differences):
    return max(differences, key=lambda item: abs(item[0]), default=(0.0, "none"))


# The model replaces the block at the chip, so each port must show the same
# worst setup and hold slack on the model as on the block under the same port
# budgets. Ports under a max-delay exception that ignores clock latency are
# left out, because the model folds the latency into its arcs, and clock pins
# are held to the block's clock latency instead. Each input is held to the
# block timed as the model writer characterizes it, with the other inputs at
# the largest slew of their tables, and must never read more slack on the
# model than on the block with ideal edges at every input.
def read_merged(path):
    ports = {}
    for line in read_text(path).split("\n"):
        words = line.split("\t")
        if words[0] == "port" and len(words) == 4:
            ports[words[1]] = (float(words[2]), float(words[3]))
        elif line.strip():
            raise ViewError(f"{path}: cannot read {line[:60]!r}")
    if not ports:
        raise ViewError(f"{path} holds no input timing")
    return ports


# A listed deviation is an input check at which the model writer is known to
# read less slack than the block in the state that the check reproduces
# (views record, section on tolerances). It is held to its bound on the
# pessimistic side only; a listed deviation that no case shows fails, so that
# the list cannot outlive its cause.
def read_deviations(entries):
    deviations = {}
    for entry in entries:
        parts = entry.rsplit(":", 2)
        if len(parts) != 3 or parts[1] not in ("setup", "hold"):
            raise ViewError(f"cannot read the deviation {entry!r} (PORT:setup|hold:BOUND_PS)")
        try:
            bound = float(parts[2])
        except ValueError:
            raise ViewError(f"cannot read the bound of the deviation {entry!r}")
        if bound <= ARC_TOLERANCE:
            raise ViewError(f"the deviation {entry!r} lies within the tolerance of {ARC_TOLERANCE} ps")
        deviations[f"{parts[0]} {parts[1]}"] = bound
    return deviations


def check_model_timing(report, label, check_dir, case, cell, sdc_path, netlist, deviations=None, seen=None):
    deviations = deviations or {}
    _, block = read_timing(os.path.join(check_dir, f"block_{case}.tsv"))
    _, model = read_timing(os.path.join(check_dir, f"model_{case}.tsv"))
    merged = read_merged(os.path.join(check_dir, f"block_{case}.tsv.merged"))
    excepted, clocks = timed_by_exception(sdc_path)
    outcome = {"input": [], "output": []}
    ideal, one_sided, unmerged, deviated = [], [], [], []
    for name, direction in netlist["ports"].items():
        if name in excepted or name in clocks:
            continue
        if direction == "input" and name not in merged:
            unmerged.append(name)
            continue
        for index, check in enumerate(("setup", "hold")):
            on_block, on_model = block[name][index], model[name][index]
            reference = merged[name][index] if direction == "input" else on_block
            if all(abs(value) > INFINITE for value in (on_block, on_model, reference)):
                continue
            if len({abs(value) > INFINITE for value in (on_block, on_model, reference)}) > 1:
                one_sided.append(f"{name} {check}")
                continue
            difference = on_model - reference
            listed = deviations.get(f"{name} {check}") if direction == "input" else None
            if listed is not None and -listed <= difference < -ARC_TOLERANCE:
                deviated.append((difference, f"{name} {check}", listed))
            else:
                outcome[direction].append((difference, f"{name} {check}"))
            if direction == "input":
                ideal.append((on_model - on_block, f"{name} {check}"))
    for direction, tolerance in (("input", ARC_TOLERANCE), ("output", OUTPUT_TOLERANCE)):
        difference, where = largest(outcome[direction])
        passed = abs(difference) <= tolerance and not one_sided and not (direction == "input" and unmerged)
        against = " against the block as the model writer times it" if direction == "input" else ""
        report.result(f"{label} {direction}s", passed,
                      f"{len(outcome[direction])} port checks{against}, largest difference {difference:+.3f} ps at "
                      f"{where} (at most {tolerance})"
                      + (f", path on one side only: {', '.join(one_sided[:3])}" if one_sided else "")
                      + (f", input not timed as the model writer times it: {', '.join(sorted(unmerged)[:3])}"
                         if direction == "input" and unmerged else ""))

    if deviated:
        if seen is not None:
            seen.update(where for _, where, _ in deviated)
        report.result(f"{label} inputs listed", True,
                      "model under the block by " + ", ".join(
                          f"{difference:+.3f} ps at {where} (listed, at most -{bound})" for difference, where, bound in deviated))

    # At ideal edges the model may read less slack than the block, never more.
    optimistic = max(ideal, default=(0.0, "none"))
    pessimistic = min(ideal, default=(0.0, "none"))
    report.result(f"{label} inputs at ideal edges", bool(ideal) and optimistic[0] <= ARC_TOLERANCE,
                  f"{len(ideal)} port checks against the block with every input at zero slew, most optimistic "
                  f"{optimistic[0]:+.3f} ps at {optimistic[1]} (at most {ARC_TOLERANCE}), most pessimistic "
                  f"{pessimistic[0]:+.3f} ps at {pessimistic[1]}")

    latency = read_latency(os.path.join(check_dir, f"block_{case}.tsv.latency"))
    arcs = model_clock_arcs(cell)
    differences, unmatched = [], []
    for (clock, edge), (early, late) in latency.items():
        for bound, value in (("min", early), ("max", late)):
            arc = arcs.get((clock, edge, bound))
            if arc is None:
                unmatched.append(f"{clock} {edge} {bound}")
            else:
                differences.append((arc - value, f"{clock} {edge} {bound}"))
    difference, where = largest(differences)
    report.result(f"{label} clock arcs", bool(differences) and not unmatched and abs(difference) <= ARC_TOLERANCE,
                  f"{len(differences)} tree arcs against the block's latency, largest difference {difference:+.3f} ps "
                  f"at {where}" + (f", no arc for {', '.join(unmatched[:3])}" if unmatched else ""))


# The written SDC, read on the written netlist and SPEF, must name no missing
# object and give the worst slack of the routed database under the same SDC.
# At the corner at which it is written it must also give the block's slack
# under its own constraints. At the other corner the budgets count from the
# registers chosen at that corner, so that difference is shown, not judged.
def check_readback(report, mode, corner, views, signoff, noted):
    case = f"{mode}_{corner}"
    check_dir = os.path.join(views, "check")
    own, _ = read_timing(os.path.join(check_dir, f"own_{case}.tsv"))
    written, _ = read_timing(os.path.join(check_dir, f"written_{case}.tsv"))
    readback, _ = read_timing(os.path.join(check_dir, f"readback_{case}.tsv"))
    log = read_text(os.path.join(views, "logs", f"check_readback_{case}.log"))
    warnings = [line.strip() for line in log.split("\n")
                if re.search(r"\[(WARNING|ERROR)", line) and not any(code in line for code in noted)]
    references = [written] + ([own] if corner == WRITTEN_CORNER else [])
    passed = not warnings and all(abs(readback[check] - reference[check]) <= READBACK_TOLERANCE
                                  for reference in references for check in ("setup", "hold"))
    report.result(f"sdc {mode} {corner} readback", passed,
                  f"setup {readback['setup']:+.2f} ps, hold {readback['hold']:+.2f} ps; database "
                  f"{written['setup']:+.2f} and {written['hold']:+.2f} ps, own constraints {own['setup']:+.2f} and "
                  f"{own['hold']:+.2f} ps" + ("" if corner == WRITTEN_CORNER else " (not judged)")
                  + (f"; {len(warnings)} warnings, such as {warnings[0]}" if warnings else ""))

    # The sign-off run's own extraction and libraries give somewhat other
    # figures, which are shown, not judged.
    items = {item["name"]: item["text"] for item in signoff.get("checks", {}).get("slack", {}).get("items", [])}
    judged = {}
    for check in ("setup", "hold"):
        values = [float(items[name].split()[0]) * 1000 for name in (f"{check}/{mode}/{SIGNOFF_CORNER[corner]}",
                  f"output_{check}/{mode}/{SIGNOFF_CORNER[corner]}") if name in items]
        judged[check] = min(values) if values else None
    if None not in judged.values():
        print(f"note {mode} {corner:<4} sign-off setup {judged['setup']:+.2f} ps, hold {judged['hold']:+.2f} ps; "
              f"views {readback['setup'] - judged['setup']:+.2f} and {readback['hold'] - judged['hold']:+.2f} ps from it")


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
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the signed-off database")
    parser.add_argument("--signoff", required=True, help="report.json of the sign-off run")
    parser.add_argument("--noted", nargs="*", default=[], metavar="CODE",
                        help="timer warning that a netlist read without LEF always gives")
    parser.add_argument("--deviation", nargs="*", default=[], metavar="PORT:CHECK:BOUND",
                        help="input check at which the model may read up to BOUND ps less slack than the block")
    options = parser.parse_args()

    def view(name):
        return os.path.join(options.views, name)

    report = Report()
    slowest = {}
    seen = set()
    try:
        deviations = read_deviations(options.deviation)
        netlist = read_netlist(view(f"{DESIGN}.v"))
        report.result("netlist", True, f"{len(netlist['ports'])} ports, {len(netlist['nets'])} nets")
        signoff = read_signoff(options.signoff)
        check_gds(report, view(f"{DESIGN}.gds"))
        check_signed_off(report, signoff, view(f"{DESIGN}.gds"), options.def_path)
        try:
            design = read_def(options.def_path)
        except CheckError as error:
            raise ViewError(f"{options.def_path}: {error}")
        check_netlist_against_def(report, netlist, design)
        lef = read_lef(view(f"{DESIGN}.lef"))
        check_lef(report, lef, netlist)
        check_lef_against_def(report, lef, design)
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
                if cell:
                    check_model_timing(report, f"lib {mode} {corner}", view("check"), f"{mode}_{corner}", cell, sdc, netlist,
                                       deviations, seen)
                check_readback(report, mode, corner, options.views, signoff, options.noted)

            # A model written with both corners loaded takes the slow clock to
            # output at the fast corner too.
            if {"slow", "fast"} <= set(slowest):
                report.result(f"lib {mode} corners", 0.0 < slowest["fast"] < slowest["slow"],
                              f"latest clock to output {slowest['fast']:.1f} ps fast, {slowest['slow']:.1f} ps slow")
        if deviations:
            unseen = sorted(set(deviations) - seen)
            report.result("lib deviations", not unseen,
                          f"{len(deviations)} listed, {len(deviations) - len(unseen)} seen"
                          + (f"; listed but not seen: {', '.join(unseen)}" if unseen else ""))
    except ViewError as error:
        report.result("views", False, str(error))

    print(f"views: {'PASS' if report.failures == 0 else 'FAIL'}")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
