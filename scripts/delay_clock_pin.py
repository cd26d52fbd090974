#!/usr/bin/env python3
"""Copy a flat Verilog netlist with a chain of buffers in front of a pin of one instance."""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("output", type=Path)
    parser.add_argument("--instance", required=True)
    parser.add_argument("--pin", required=True)
    parser.add_argument("--cell", default="sg13g2_buf_8")
    parser.add_argument("--count", type=int, default=1)
    arguments = parser.parse_args()

    text = arguments.netlist.read_text()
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
    chain = ""
    source = connection.group(1)
    for stage in range(1, arguments.count + 1):
        chain += f"  wire {late}_{stage};\n  {arguments.cell} {late}_buffer_{stage} (.A({source}),\n    .X({late}_{stage}));\n"
        source = f"{late}_{stage}"
    last = text.rindex("endmodule")
    arguments.output.write_text(text[:last] + chain + text[last:])
    return 0


if __name__ == "__main__":
    sys.exit(main())
