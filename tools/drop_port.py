#!/usr/bin/env python3
# ==============================================================================
# drop_port.py   Copies a netlist with one output port made internal
# ==============================================================================

import re
import sys


def main():
    source, target, top, port = sys.argv[1:5]
    text = open(source).read()

    header = re.search(rf"\bmodule\s+{re.escape(top)}\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"drop_port: no module {top} in {source}")
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        sys.exit(f"drop_port: {top} has no port {port}")
    names.remove(port)
    text = text[:header.start(1)] + ", ".join(names) + text[header.end(1):]

    declaration = re.compile(rf"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?){re.escape(port)}\s*;", re.M)
    text, count = declaration.subn(rf"\1wire\2{port};", text, count=1)
    if count != 1:
        sys.exit(f"drop_port: no output declaration of {port} in {source}")

    open(target, "w").write(text)


if __name__ == "__main__":
    main()
