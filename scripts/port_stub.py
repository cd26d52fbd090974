#!/usr/bin/env python3
"""Write a ports-only Verilog module from a port list in Yosys's JSON layout."""

import argparse
import json
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("ports", type=Path, help="JSON with modules and their ports")
    parser.add_argument("output", type=Path)
    parser.add_argument("--module", required=True)
    arguments = parser.parse_args()

    modules = json.loads(arguments.ports.read_text())["modules"]
    if arguments.module not in modules:
        print(f"port_stub: no module {arguments.module}", file=sys.stderr)
        return 1
    declarations = []
    for name, port in modules[arguments.module]["ports"].items():
        width = len(port["bits"])
        bits = f"[{width - 1}:0] " if width > 1 else ""
        declarations.append(f"  {port['direction']} logic {bits}{name}")
    text = f"module {arguments.module} (\n" + ",\n".join(declarations) + "\n);\n\nendmodule\n"
    arguments.output.write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
