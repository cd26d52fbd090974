#!/usr/bin/env python3
"""Copy a flat netlist with some outputs of its top turned into inner wires."""

import argparse
import re
import sys
from pathlib import Path


def strip(text, top, ports):
    header = re.search(rf"\bmodule\s+{re.escape(top)}\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        raise SystemExit(f"strip_ports: no module {top}")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        raise SystemExit(f"strip_ports: {top} has no port {', '.join(missing)}")
    kept = ", ".join(name for name in names if name not in ports)
    body_start = header.end()
    body_end = text.index("endmodule", body_start)
    body = text[body_start:body_end]
    for port in ports:
        body, count = re.subn(rf"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?){re.escape(port)}\s*;",
                              rf"\1wire\2{port};", body, flags=re.M)
        if count != 1:
            raise SystemExit(f"strip_ports: no single output declaration of {port}")
    return text[:header.start()] + f"module {top}({kept});" + body + text[body_end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("output", type=Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    arguments = parser.parse_args()
    arguments.output.write_text(strip(arguments.netlist.read_text(), arguments.top, arguments.port))


if __name__ == "__main__":
    sys.exit(main())
