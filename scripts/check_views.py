#!/usr/bin/env python3
"""Compare each port's arcs in a level's timing view with its final netlist timed flat."""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

SESSION = Path(__file__).with_name("view_timing.tcl")
VIEW_INSTANCE = "u_view"


def bracketed(text, start):
    """The bracketed or braced word that opens at start, or a $variable."""
    if text[start] == "$":
        return re.match(r"\$\w+", text[start:]).group(0)
    pairs = {"[": "]", "{": "}"}
    depth = 0
    for index in range(start, len(text)):
        if text[index] in pairs:
            depth += 1
        elif text[index] in pairs.values():
            depth -= 1
            if not depth:
                return text[start:index + 1]
    raise ValueError(f"unbalanced: {text}")


def option(line, name):
    found = re.search(rf"\s{name}\s+", line)
    return bracketed(line, found.end()) if found else None


def derived_constraints(text):
    """The mode's constraints with every port timed against the clock at its clock pin."""
    clocks = re.findall(r"^create_clock -name (\S+)", text, re.M)
    if not clocks:
        raise ValueError("no create_clock")
    lines = []
    for number, line in enumerate(text.splitlines(), 1):
        command = line.split()[0] if line.split() else ""
        if not command or command.startswith("#") or command in ("}",):
            lines.append(line)
        elif command == "source" and line.strip().endswith("/opt/signoff/sdc.tcl"):
            continue
        elif re.fullmatch(r"set \w+ (\$::env\(CORE_PERIOD\)|\[(expr|format) .*\])", line.strip()):
            # the grade's core period and the budgets derived from it
            lines.append(line)
        elif re.fullmatch(r"set \w+ \[at_mean_arrival (\w+)\]", line.strip()):
            # the budgets count from the clock pin itself, without a reference register
            lines.append(re.sub(r"\[at_mean_arrival (\w+)\]", r"[list -clock \1]", line))
        elif command == "set_max_delay":
            # A bound on an unbudgeted port becomes a zero delay on every clock, so that the port
            # is timed against the registers that it reaches. Bounds between clocks are dropped.
            source = option(line, "-from")
            target = option(line, "-to")
            if source and "get_clocks" not in source:
                lines += [f"set_input_delay 0.0 -clock {clock} -add_delay {source}" for clock in clocks]
            elif target and not source and "get_clocks" not in target:
                lines += [f"set_output_delay 0.0 -clock {clock} -add_delay {target}" for clock in clocks]
            elif not (source and target and "get_clocks" in source + target):
                raise ValueError(f"line {number}: a bound that is neither on ports nor between clocks: {line}")
        elif command in ("create_clock", "set_clock_uncertainty", "set_case_analysis", "set_load", "set_timing_derate",
                         "set_input_delay", "set_output_delay", "set_false_path", "set_disable_timing", "if") \
                or re.fullmatch(r"set \w+ \[get_(ports|cells|lib_cells) .*\]", line.strip()):
            lines.append(line)
        else:
            raise ValueError(f"line {number}: unparsed: {line}")

    # Sign-off times the clock tree as built, which the reference register stood for.
    lines += ["", "set_propagated_clock [all_clocks]"]

    # only paths launched and captured on one clock are compared
    lines += [f"set_false_path -from [get_clocks {launch}] -to [get_clocks {capture}]"
              for launch in clocks for capture in clocks if launch != capture]
    return "\n".join(lines) + "\n"


def view_ports(liberty):
    """The cell name of a view and its signal pins, {name: direction}."""
    text = liberty.read_text()
    cells = re.findall(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)', text, re.M)
    if len(cells) != 1:
        raise ValueError(f"{liberty}: {len(cells)} cells")
    pins = {}
    for found in re.finditer(r'^\s*pin\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{\s*direction\s*:\s*(\w+)\s*;', text, re.M):
        pins[found.group(1)] = found.group(2)
    if not pins:
        raise ValueError(f"{liberty}: no pins")
    return cells[0], pins


def wrapper(cell, pins):
    """A module of the view's ports holding one instance of it."""
    buses = {}
    for name, direction in pins.items():
        found = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, bit = (found.group(1), int(found.group(2))) if found else (name, None)
        buses.setdefault(base, [direction, []])[1].append(bit)
    ports = []
    for base, (direction, bits) in buses.items():
        width = "" if bits == [None] else f"[{max(bits)}:{min(bits)}] "
        ports.append(f"  {direction} {width}{base};")
    connections = ",\n".join(f"    .{base}({base})" for base in buses)
    return (f"module {cell}_view ({', '.join(buses)});\n" + "\n".join(ports) +
            f"\n  {cell} {VIEW_INSTANCE} (\n{connections});\nendmodule\n")


def run(environment, log, sta):
    with open(log, "w") as channel:
        status = subprocess.run([sta, "-no_init", "-exit", "-threads", "1", str(SESSION)], stdout=channel,
                                stderr=subprocess.STDOUT, env={**os.environ, **environment}).returncode
    return status


def slacks(log):
    """{(port, check, clock): slack} of one session, and what went wrong in it."""
    if not log.is_file():
        return {}, [f"{log} is missing"]
    text = log.read_text(errors="replace")
    body = text.split("\nconstraints: ", 1)
    if len(body) < 2:
        return {}, [f"{log}: the session stopped before the constraints"]
    found, problems, ports = {}, [], None
    for line in body[1].splitlines()[1:]:
        if line == "constraints read":
            continue
        match = re.fullmatch(r"slack (\S+) (setup|hold|max|min) (\S+) (-?[0-9.]+)", line)
        if match:
            found[match.group(1, 2, 3)] = float(match.group(4))
        elif re.fullmatch(r"ports timed: \d+", line):
            ports = int(line.split()[-1])
        else:
            problems.append(f"{log}: unparsed line: {line}")
    if ports is None:
        problems.append(f"{log}: no count of ports, the session did not end")
    elif not found:
        problems.append(f"{log}: no port timed")
    return found, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--mode", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--view", type=Path, required=True, help="the view's Liberty")
    parser.add_argument("--sdc", type=Path, required=True, help="the constraints that the view was written from")
    parser.add_argument("--netlists", type=Path, nargs="+", required=True, help="the level's netlist, then its partitions'")
    parser.add_argument("--spef", type=Path, required=True, help="sign-off's extraction of the level")
    parser.add_argument("--partition-spef", type=Path, help="sign-off's extraction of the partition")
    parser.add_argument("--partitions", nargs="*", default=[])
    parser.add_argument("--libs", type=Path, nargs="+", required=True, help="cell Liberty as sign-off reads it")
    parser.add_argument("--flow-spef", type=Path, required=True, help="the extraction that the view was written on")
    parser.add_argument("--flow-partition-spef", type=Path)
    parser.add_argument("--flow-libs", type=Path, nargs="+", required=True, help="cell Liberty that the view was written with")
    parser.add_argument("--tolerance", type=float, required=True, help="ns")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--sta", default="sta")
    arguments = parser.parse_args()

    name = f"{arguments.level} {arguments.mode} {arguments.corner}"
    inputs = [arguments.view, arguments.sdc, arguments.spef, arguments.flow_spef, *arguments.netlists, *arguments.libs,
              *arguments.flow_libs]
    if arguments.partitions:
        inputs += [arguments.partition_spef, arguments.flow_partition_spef]
    missing = [str(path) for path in inputs if path is None or not path.is_file()]
    if missing:
        print(f"check_views: {name}: missing {' '.join(missing)}", file=sys.stderr)
        return 1

    # derived constraints and the view's wrapper
    arguments.out.mkdir(parents=True, exist_ok=True)
    try:
        sdc = arguments.out / "ports.sdc"
        sdc.write_text(derived_constraints(arguments.sdc.read_text()))
    except ValueError as error:
        print(f"check_views: {name}: {arguments.sdc}: {error}", file=sys.stderr)
        return 1
    try:
        cell, pins = view_ports(arguments.view)
    except ValueError as error:
        print(f"check_views: {name}: {error}", file=sys.stderr)
        return 1
    netlist = arguments.out / "wrapper.v"
    netlist.write_text(wrapper(cell, pins))

    # Flat timing on sign-off's inputs is what the view is judged against. Two more flat
    # sessions, on the flow's extraction and then on the flow's Liberty too, split the
    # difference into extraction, cell Liberty and the view's own modelling.
    def flat(spef, partition_spef, libs):
        environment = {"DESIGN": arguments.level, "NETLISTS": " ".join(map(str, arguments.netlists)), "SDC": str(sdc),
                       "LIBS": " ".join(map(str, libs)), "SPEF": str(spef)}
        if arguments.partitions:
            environment.update(PARTITION_SPEF=str(partition_spef), PARTITIONS=" ".join(arguments.partitions))
        return environment

    sessions = {
        "flat": flat(arguments.spef, arguments.partition_spef, arguments.libs),
        "extraction": flat(arguments.flow_spef, arguments.flow_partition_spef, arguments.libs),
        "written": flat(arguments.flow_spef, arguments.flow_partition_spef, arguments.flow_libs),
        "view": {"DESIGN": f"{cell}_view", "NETLISTS": str(netlist), "SDC": str(sdc), "LIBS": str(arguments.view),
                 "VIEW_INSTANCE": VIEW_INSTANCE},
    }
    failures = []
    results = {}
    for side, environment in sessions.items():
        log = arguments.out / f"{side}.log"
        if run(environment, log, arguments.sta):
            failures.append(f"{log}: the session failed")
        results[side], problems = slacks(log)
        failures += problems

    # per port, check and clock
    rows = []
    for key in sorted(set(results["flat"]) | set(results["view"])):
        if key not in results["view"] or key not in results["flat"]:
            side = "view" if key in results["view"] else "flat"
            failures.append(f"{name}: {' '.join(key)} timed in the {side} alone")
            continue
        difference = results["view"][key] - results["flat"][key]
        rows.append((abs(difference), difference, key))
        if abs(difference) > arguments.tolerance:
            failures.append(f"{name}: {' '.join(key)} slack {results['view'][key]:.4f} ns in the view against "
                            f"{results['flat'][key]:.4f} ns flat, {difference * 1000:+.1f} ps")

    # largest part of each cause
    parts = []
    for label, later, earlier in (("extraction", "extraction", "flat"), ("liberty", "written", "extraction"),
                                  ("model", "view", "written")):
        shared = set(results[later]) & set(results[earlier])
        if set(results[later]) != set(results[earlier]):
            failures.append(f"{name}: the {later} and {earlier} sessions time different arcs")
        part = max((abs(results[later][key] - results[earlier][key]) for key in shared), default=0.0)
        parts.append(f"{label} {part * 1000:.1f}")

    report = [f"{name}: slack in ns of each port, check and clock; view, flat on sign-off's inputs, flow's extraction, "
              "flow's Liberty too, and view less flat in ps"]
    report += [f"{key[0]:16} {key[1]:5} {key[2]:9} {results['view'][key]:9.4f} {results['flat'][key]:9.4f} "
               f"{results['extraction'].get(key, float('nan')):9.4f} {results['written'].get(key, float('nan')):9.4f} "
               f"{difference * 1000:+7.1f}"
               for _, difference, key in sorted(rows, reverse=True)]
    (arguments.out / "ports.txt").write_text("\n".join(report) + "\n")
    worst = max(rows, default=None)
    summary = f"{name}: {len(rows)} arcs"
    if worst:
        summary += f", largest difference {worst[1] * 1000:+.1f} ps at {' '.join(worst[2])}"
    summary += f" (largest parts in ps: {', '.join(parts)})"
    if failures:
        print("\n".join(f"check_views: {failure}" for failure in failures[:40]), file=sys.stderr)
        if len(failures) > 40:
            print(f"check_views: and {len(failures) - 40} more", file=sys.stderr)
        print(f"{summary}, tolerance {arguments.tolerance * 1000:.0f} ps: FAIL ({len(failures)} problems)")
        return 1
    print(f"{summary}, tolerance {arguments.tolerance * 1000:.0f} ps: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
