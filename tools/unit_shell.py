#!/usr/bin/env python3
# ==============================================================================
# unit_shell.py   Top module around one unit for a gate proof
# ==============================================================================

import json
import sys


def main():
    ports_file, unit, shell, *left_open = sys.argv[1:]
    ports = json.load(open(ports_file))["modules"][unit]["ports"]
    unknown = [name for name in left_open if name not in ports]
    if unknown:
        sys.exit(f"unit_shell: {unit} has no port {' '.join(unknown)}")

    declarations = []
    for name, port in ports.items():
        width = len(port["bits"])
        vector = f"[{width - 1}:0] " if width > 1 else ""
        declarations.append(f"  {port['direction']:6} logic {vector}{name}")
    connections = [f"    .{name} ({name})" for name in ports if name not in left_open]

    print(f"module {shell} (")
    print(",\n".join(declarations))
    print(");")
    print()
    print(f"  {unit} u_unit (")
    print(",\n".join(connections))
    print("  );")
    print()
    print("endmodule")


if __name__ == "__main__":
    main()
