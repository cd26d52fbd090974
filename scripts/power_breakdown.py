#!/usr/bin/env python3
"""Split sign-off's workload power of a level by group and by unit.

Reads the per-instance table and the final netlist that sign-off's power run
left in its record folder, and prints reStructuredText tables in mW.
"""

import argparse
import collections
import csv
import json
import re
import sys
from pathlib import Path

# units of each level, by the first matching instance name prefix
UNITS = {
    "band_correlator": [
        ("sample SRAMs", ("u_sample_ping.", "u_sample_pong.")),
        ("state SRAM", ("u_state.",)),
        ("NCO and wipe-off", ("u_datapath.u_carrier.", "u_datapath.g_wipeoff", "u_datapath.u_wipeoff")),
        ("code replica", ("u_datapath.u_code.", "u_datapath.u_window.")),
        ("tap array and accumulators", ("u_datapath.g_tap",)),
        ("datapath pipeline", ("u_datapath.",)),
        ("channel state", ("u_channels.",)),
        ("pass scheduler", ("u_scheduler.",)),
        ("sample capture and reader", ("u_capture.", "u_crossing.", "u_reader.")),
        ("epoch link", ("u_sender.", "u_updates.")),
        ("resets", ("u_core_reset.", "u_adc_reset.")),
    ],
    "vendome_corr": [
        ("partition 0", ("u_band0",)),
        ("partition 1", ("u_band1",)),
        ("partition 2", ("u_band2",)),
        ("partition 3", ("u_band3",)),
        ("history SRAMs", ("u_history",)),
        ("parameter SRAM", ("u_params.",)),
        ("loop filters", ("u_estimator.u_loop_filter.",)),
        ("estimator", ("u_estimator.",)),
        ("fit queue", ("u_queue.",)),
        ("merge engine", ("u_merge.",)),
        ("measurement buffer", ("u_measurements.",)),
        ("links", ("g_band[",)),
        ("register port", ("u_register_port.", "u_registers.")),
        ("resets", ("u_reset_",)),
    ],
}
CLOCK_PORTS = ("clk_core", "clk_adc", "clk_reg")
SEQUENTIAL = re.compile(r"sg13g2_(s?dfr|dll|dlh|sdfb|dfrbp)")
PASSING = re.compile(r"sg13g2_(buf|inv|slgcp|lgcp)")


class BreakdownError(Exception):
    pass


def read_netlist(path):
    """Instance name -> (cell, {pin: net}), from a flat structural netlist."""
    text = Path(path).read_text()
    text = re.sub(r"//[^\n]*", "", text)
    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    for match in pattern.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "inout", "wire", "assign", "endmodule"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body):
            pins[pin] = net.lstrip("\\").strip()
        instances[name.lstrip("\\")] = (cell, pins)
    if not instances:
        raise BreakdownError(f"{path}: no instances read")
    return instances


def unit_of(name, units):
    for unit, prefixes in units:
        if name.startswith(prefixes):
            return unit
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(UNITS))
    parser.add_argument("--record", type=Path, required=True, help="sign-off's record folder of the level")
    parser.add_argument("--partition-record", type=Path, help="the partition's record folder, for the top")
    parser.add_argument("--run", required=True, help="the run's name, for the table titles")
    arguments = parser.parse_args()

    report = json.loads((arguments.record / "report.json").read_text())
    figures = report["figures"]
    rows = list(csv.DictReader((arguments.record / "power" / "instances.tsv").open(), delimiter="\t"))
    netlist = read_netlist(arguments.record / "layout" / "final.v")
    units = UNITS[arguments.level]

    # clock network: cells whose outputs carry a clock
    drivers = collections.defaultdict(list)
    loads = collections.defaultdict(list)
    for name, (cell, pins) in netlist.items():
        for pin, net in pins.items():
            if pin in ("X", "Y", "Q", "Q_N", "GCLK", "Z"):
                drivers[net].append(name)
            else:
                loads[net].append((name, pin))
    clock_cells = set()
    queue = [port for port in CLOCK_PORTS if port in loads]
    seen = set(queue)
    while queue:
        net = queue.pop()
        for name, pin in loads[net]:
            cell, pins = netlist[name]
            if not PASSING.match(cell) or pin not in ("A", "CLK"):
                continue
            clock_cells.add(name)
            for out_pin in ("X", "Y", "GCLK"):
                out = pins.get(out_pin)
                if out and out not in seen:
                    seen.add(out)
                    queue.append(out)

    # inserted cells take the unit of the named cells that they serve
    def served_unit(name, depth=0):
        unit = unit_of(name, units)
        if unit or depth > 12 or name not in netlist:
            return unit
        cell, pins = netlist[name]
        for pin in ("X", "Y"):
            for load, _ in loads.get(pins.get(pin, ""), []):
                found = served_unit(load, depth + 1)
                if found:
                    return found
        for pin, net in pins.items():
            if pin in ("A", "B"):
                for driver in drivers.get(net, []):
                    if unit_of(driver, units):
                        return unit_of(driver, units)
        return None

    groups = collections.defaultdict(lambda: [0.0, 0.0, 0.0])
    by_unit = collections.defaultdict(lambda: [0.0, 0.0, 0.0])
    missing = []
    for row in rows:
        name, cell = row["instance"], row["cell"]
        parts = [float(row["internal_w"]) * 1e3, float(row["switching_w"]) * 1e3, float(row["leakage_w"]) * 1e3]
        if cell == "band_correlator":
            continue
        if cell.startswith("RM_"):
            group = "memories"
        elif name in clock_cells:
            group = "clock network"
        elif SEQUENTIAL.match(cell):
            group = "registers"
        else:
            group = "combinational"
        if group == "clock network":
            unit = "clock trees"
        else:
            unit = served_unit(name) or "ports and tie cells"
        if name not in netlist and not cell.startswith(("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna")):
            missing.append(name)
        for index in range(3):
            groups[group][index] += parts[index]
            by_unit[unit][index] += parts[index]

    # hardened partitions count at the partition's own run
    if arguments.level == "vendome_corr":
        if not arguments.partition_record:
            raise BreakdownError("the top needs --partition-record")
        partition = json.loads((arguments.partition_record / "report.json").read_text())["figures"]
        own = [partition["internal_power_mw"], partition["switching_power_mw"], partition["leakage_power_mw"]]
        for copy in range(4):
            name = f"u_band{copy}"
            if not any(row["instance"] == name for row in rows):
                raise BreakdownError(f"{name} is not in the power table")
            for index in range(3):
                groups["partitions"][index] += own[index]
                by_unit[f"partition {copy}"][index] += own[index]
    if missing:
        raise BreakdownError(f"{len(missing)} instances of the power table are not in the netlist, first {missing[0]}")

    total = sum(sum(parts) for parts in groups.values())
    if abs(total - figures["power_mw"]) > 1e-4:
        raise BreakdownError(f"the parts add to {total:.3f} mW against sign-off's {figures['power_mw']:.3f} mW")
    expected = {"clock network": figures["clock_power_mw"], "registers": figures["sequential_power_mw"],
                "combinational": figures["combinational_power_mw"]}
    for group, value in expected.items():
        if abs(sum(groups[group]) - value) > 0.01 * max(value, 0.1):
            raise BreakdownError(f"{group}: {sum(groups[group]):.3f} mW against sign-off's {value:.3f} mW")

    def table(title, items):
        lines = [f".. list-table:: {title}", "   :header-rows: 1", "",
                 "   * - part", "     - internal", "     - switching", "     - leakage", "     - total", "     - share"]
        for label, parts in items:
            lines += [f"   * - {label}"] + [f"     - {value:.3f}" for value in parts] + \
                     [f"     - {sum(parts):.3f}", f"     - {100 * sum(parts) / total:.1f}%"]
        summed = [sum(parts[index] for _, parts in items) for index in range(3)]
        lines += ["   * - total"] + [f"     - {value:.3f}" for value in summed] + [f"     - {sum(summed):.3f}", "     - 100%"]
        return "\n".join(lines)

    order = ["partitions", "memories", "clock network", "registers", "combinational"]
    print(table(f"{arguments.level}, power by group in mW ({arguments.run})",
                [(group, groups[group]) for group in order if group in groups]))
    print()
    print(table(f"{arguments.level}, power by unit in mW ({arguments.run})",
                sorted(by_unit.items(), key=lambda item: -sum(item[1]))))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (BreakdownError, OSError, KeyError, ValueError) as error:
        print(f"power_breakdown: {error}", file=sys.stderr)
        sys.exit(1)
