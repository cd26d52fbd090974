#!/usr/bin/env python3
"""Copy a netlist with the reset pin of the register behind an output port moved to an undriven net."""

import argparse
import re
import sys
from pathlib import Path

from scan_chains import BUFFER, SCAN_FLOP, parse

OUTPUT_PINS = ("X", "Y", "Q")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("output", type=Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", required=True, help="output port whose register loses its reset")
    parser.add_argument("--net", default="cut_reset", help="name of the new undriven net")
    arguments = parser.parse_args()

    text = arguments.netlist.read_text()
    modules = parse(text)
    if arguments.top not in modules:
        print(f"cut_reset: no module {arguments.top} in {arguments.netlist}")
        return 1
    module = modules[arguments.top]
    if module.ports.get(arguments.port) != "output":
        print(f"cut_reset: {arguments.port} is no output of {arguments.top}")
        return 1

    drivers = {}
    for instance, pins in module.pins.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = instance

    # back from the port through buffers to the register
    net = arguments.port
    path = []
    while True:
        instance = drivers.get(net)
        if instance is None:
            print(f"cut_reset: no cell drives {net} on the way back from {arguments.port}")
            return 1
        master = module.masters[instance]
        path.append(instance)
        if SCAN_FLOP.fullmatch(master):
            break
        if not BUFFER.fullmatch(master) or len(path) > 64:
            print(f"cut_reset: {arguments.port} is driven through {master} {instance}, not a buffer or inverter")
            return 1
        net = module.pins[instance]["A"]

    register = path[-1]
    reset = module.pins[register].get("RESET_B")
    if reset is None:
        print(f"cut_reset: {register} has no RESET_B pin")
        return 1
    if arguments.net in module.loads or arguments.net in module.ports:
        print(f"cut_reset: net {arguments.net} exists already")
        return 1

    head = re.search(rf"(?<!\S){re.escape(module.raw_names[register])}\s*\(", text)
    pin = re.compile(r"\.RESET_B\s*\(([^()]*)\)").search(text, head.end(), text.index(";", head.end()))
    start = text.rfind("\n", 0, head.start()) + 1
    copy = (text[:start] + f" wire {arguments.net};\n" + text[start:pin.start(1)]
            + arguments.net + text[pin.end(1):])
    arguments.output.write_text(copy)
    print(f"cut_reset: RESET_B of {register}, which drives {arguments.port} through {len(path) - 1} buffers or inverters, "
          f"moved from {reset} to the undriven net {arguments.net}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
