#!/usr/bin/env python3
"""Copy a flat Verilog netlist with a chain of buffers in front of a pin of one instance,
or between an input port and every pin that it drives."""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("output", type=Path)
    place = parser.add_mutually_exclusive_group(required=True)
    place.add_argument("--instance")
    place.add_argument("--port")
    parser.add_argument("--pin")
    parser.add_argument("--cell", default="sg13g2_buf_8")
    parser.add_argument("--count", type=int, default=1)
    arguments = parser.parse_args()

    text = arguments.netlist.read_text()
    if arguments.port:
        late = f"{arguments.port}_late"
        if not re.search(rf"^\s*input\s+(\[[^]]*\]\s*)?{re.escape(arguments.port)}\s*;", text, re.M):
            print(f"delay_clock_pin: no input port {arguments.port}", file=sys.stderr)
            return 1
        text, loads = re.subn(rf"\.(\w+)\(\s*{re.escape(arguments.port)}\s*\)", rf".\1({late}_{arguments.count})", text)
        if not loads:
            print(f"delay_clock_pin: port {arguments.port} drives no pin", file=sys.stderr)
            return 1
        source = arguments.port
    else:
        if not arguments.pin:
            print("delay_clock_pin: --instance needs --pin", file=sys.stderr)
            return 1
        start = text.find(f" {arguments.instance} (")
        if start < 0:
            print(f"delay_clock_pin: no instance {arguments.instance}", file=sys.stderr)
            return 1
        end = text.index(");", start)
        connection = re.search(rf"\.{re.escape(arguments.pin)}\(([^()]+)\)", text[start:end])
        if not connection:
            print(f"delay_clock_pin: {arguments.instance} has no pin {arguments.pin}", file=sys.stderr)
            return 1
        late = f"{arguments.instance}_{arguments.pin}_late"
        begin = start + connection.start()
        text = text[:begin] + f".{arguments.pin}({late}_{arguments.count})" + text[start + connection.end():]
        source = connection.group(1)

    chain = ""
    for stage in range(1, arguments.count + 1):
        chain += f"  wire {late}_{stage};\n  {arguments.cell} {late}_buffer_{stage} (.A({source}),\n    .X({late}_{stage}));\n"
        source = f"{late}_{stage}"
    last = text.rindex("endmodule")
    arguments.output.write_text(text[:last] + chain + text[last:])
    return 0


if __name__ == "__main__":
    sys.exit(main())
