#!/usr/bin/env python3
# ==============================================================================
# scan_chains.py   Scan chains traced through a stitched netlist
# ==============================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist as gates  # noqa: E402

BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF[HL]x")


def trace(index, drivers, cells):
    """Registers of one chain from scan_in to scan_out, its inversions, and a fault or None."""
    bit = f"scan_out[{index}]"
    members = []
    inversions = 0
    seen = set()
    while True:
        if bit in seen:
            return members, inversions, f"loops back to net {bit}"
        seen.add(bit)
        if bit.startswith("1'b"):
            return members, inversions, f"is tied to {bit}"
        if bit not in drivers:
            return members, inversions, f"net {bit} has no driver"
        name, pin = drivers[bit]
        if name == "":
            if bit == f"scan_in[{index}]":
                members.reverse()
                return members, inversions, None
            return members, inversions, f"starts at input {bit}"
        cell, connections = cells[name]
        if cell == gates.ASSIGN or BUFFER.match(cell):
            bit = connections["A"][0]
        elif INVERTER.match(cell):
            inversions += 1
            bit = connections["A"][0]
        elif SCAN_FLOP.match(cell) and pin in ("QN", "Q"):
            members.append(name)
            inversions += pin == "QN"
            if not connections.get("SI"):
                return members, inversions, f"register {name} has no scan input"
            bit = connections["SI"][0]
        else:
            return members, inversions, f"reaches {cell} {name} pin {pin}"


def read_report(path):
    """{chain: (length, first, last)} from the stitching report."""
    chains = {}
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if len(fields) >= 5 and fields[0].isdigit():
                chains[int(fields[0])] = (int(fields[-3]), fields[-2], fields[-1])
    return chains


def main():
    parser = argparse.ArgumentParser(description="Traces every scan chain and writes the table for the shift simulation.")
    parser.add_argument("netlist")
    parser.add_argument("--kit", required=True, help="folder of the kit's cell models")
    parser.add_argument("--macro-model", action="append", default=[])
    parser.add_argument("--chains", type=int, default=52)
    parser.add_argument("--longest", type=int, default=600)
    parser.add_argument("--report", help="chain report of the stitching step, to compare with")
    parser.add_argument("--table", required=True, help="hex table of length and inversion per chain")
    options = parser.parse_args()

    design = gates.Netlist(options.netlist)
    drivers, _ = gates.connectivity(design, gates.library_pins(options.kit, options.macro_model))
    cells = {name: (cell, connections) for name, cell, connections in design.instances}
    for port in ("scan_in", "scan_out"):
        if len(design.port_bits(port)) != options.chains:
            sys.exit(f"scan_chains: {port} must have {options.chains} bits")
    report = read_report(options.report) if options.report else None
    if options.report and not report:
        sys.exit(f"scan_chains: no chains in {options.report}")

    # --------------------------------------------------------------------------
    # Chains
    # --------------------------------------------------------------------------

    faults = []
    on_chain = {}
    rows = []
    print(f"{'chain':>5} {'length':>7} {'inversions':>10}  first and last register")
    for index in range(options.chains):
        members, inversions, fault = trace(index, drivers, cells)
        for name in members:
            if name in on_chain:
                faults.append(f"register {name} is on chains {on_chain[name]} and {index}")
            on_chain[name] = index
        if not fault and not members:
            fault = "holds no register"
        # The simulation expects the report's chains where there is a report,
        # each register inverting once, and else the traced ones.
        expected = report.get(index) if report is not None else None
        if expected is not None:
            rows.append((expected[0] % 2) << 16 | expected[0])
        elif report is not None:
            faults.append(f"chain {index} is missing from the report")
            rows.append(0)
        elif fault:
            rows.append(0)
        else:
            rows.append((inversions % 2) << 16 | len(members))

        if fault:
            faults.append(f"chain {index} {fault}, {len(members)} registers from scan_out[{index}]")
            print(f"{index:>5} {'broken':>7}")
            continue
        if len(members) > options.longest:
            faults.append(f"chain {index} has {len(members)} registers, more than {options.longest}")
        if expected is not None and expected != (len(members), members[0], members[-1]):
            faults.append(f"chain {index} has {len(members)} registers from {members[0]} to {members[-1]}, "
                          f"the report gives {expected[0]} from {expected[1]} to {expected[2]}")
        print(f"{index:>5} {len(members):>7} {inversions:>10}  {members[0]} {members[-1]}")

    scan_flops = [name for name, cell, _ in design.instances if SCAN_FLOP.match(cell)]
    off_chain = [name for name in scan_flops if name not in on_chain]
    if off_chain:
        faults.append(f"{len(off_chain)} scan registers are on no chain, such as {off_chain[0]}")

    # A broken chain without a report gets length 0, which the simulation
    # reports as a failure.
    with open(options.table, "w") as stream:
        stream.write("// inversion parity in bit 16, length in bits 15:0, one chain a line\n")
        stream.writelines(f"{row:05x}\n" for row in rows)

    print(f"{len(scan_flops)} scan registers, {len(on_chain)} on chains")
    for fault in faults:
        print(f"FAIL {fault}")
    print(f"scan-chains: {'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
