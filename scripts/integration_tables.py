#!/usr/bin/env python3
"""Print the Integration notes' tables, as reStructuredText, from the top level's final DEF and its handed-off LEF and Liberty views."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

SLEW_INDEX = 3


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def table(header, rows):
    def cell(value):
        return f'"{value}"' if "," in str(value) else str(value)
    lines = [".. csv-table::", f"   :header: {', '.join(map(cell, header))}", ""]
    lines += ["   " + ", ".join(map(cell, row)) for row in rows]
    return "\n".join(lines) + "\n"


def read_lef(path):
    text = path.read_text()
    width, height = map(float, re.search(r"SIZE (\S+) BY (\S+) ;", text).groups())
    pins = {}
    for found in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.S | re.M):
        name, body = found.groups()
        shapes = []
        for layer, rectangles in re.findall(r"LAYER (\S+) ;((?:\s+RECT[^;]*;)+)", body):
            shapes += [(layer, *map(float, box)) for box in re.findall(r"RECT\s+(\S+) (\S+) (\S+) (\S+)", rectangles)]
        antenna = defaultdict(list)
        for keyword, value in re.findall(r"(ANTENNA\w+) (\S+) LAYER", body):
            antenna[keyword].append(float(value))
        direction = re.search(r"DIRECTION (\S+)", body).group(1).lower()
        pins[name] = {"direction": direction, "shapes": shapes, "antenna": antenna}
    blockage = re.search(r"^  OBS\n(.*?)^  END$", text, re.S | re.M)
    obstructions = []
    for layer, rectangles in re.findall(r"LAYER (\S+) ;((?:\s+RECT[^;]*;)+)", blockage.group(1) if blockage else ""):
        obstructions += [(layer, *box) for box in re.findall(r"RECT\s+(\S+) (\S+) (\S+) (\S+)", rectangles)]
    return width, height, pins, obstructions


def edge_of(shape, width, height):
    layer, left, bottom, right, top = shape
    if bottom == 0:
        return "south", (left + right) / 2
    if top == height:
        return "north", (left + right) / 2
    if left == 0:
        return "west", (bottom + top) / 2
    return "east", (bottom + top) / 2


def pin_rows(pins, width, height):
    groups = defaultdict(list)
    for name, pin in pins.items():
        if name in ("VDD", "VSS"):
            continue
        base, index = re.fullmatch(r"([^\[]+)(?:\[(\d+)\])?", name).groups()
        edge, position = edge_of(pin["shapes"][0], width, height)
        groups[base].append((None if index is None else int(index), pin["direction"], edge, pin["shapes"][0][0], position))

    rows = []
    for base in sorted(groups, key=natural):
        bits = sorted(groups[base], key=lambda bit: -1 if bit[0] is None else bit[0])
        start = 0
        while start < len(bits):
            end = start + 1
            while end < len(bits) and same_run(bits[start:end + 1]):
                end += 1
            if end - start < 4:
                end = start + 1
            rows.append(pin_row(base, bits[start:end]))
            start = end
    order = {"north": 0, "south": 1, "west": 2, "east": 3}
    return sorted(rows, key=lambda row: order[row[0]])


def pin_row(base, run):
    index, direction, edge, layer, position = run[0]
    if len(run) == 1:
        return edge, f"``{base if index is None else f'{base}[{index}]'}``", direction, layer, f"{position:.2f}"
    step = run[1][4] - position
    return edge, f"``{base}[{index}:{run[-1][0]}]``", direction, layer, f"{position:.2f} to {run[-1][4]:.2f} step {step:.2f}"


def same_run(bits):
    if any(bit[0] is None for bit in bits) or len({bit[3] for bit in bits}) > 1:
        return False
    indices = [bit[0] for bit in bits]
    steps = {round(b[4] - a[4], 3) for a, b in zip(bits, bits[1:])}
    return indices == list(range(indices[0], indices[0] + len(bits))) and len(steps) == 1 and 0 not in steps


def span(values):
    if not values:
        return "none"
    low, high = min(values), max(values)
    return f"{low:.3f}" if low == high else f"{low:.3f} to {high:.3f}"


def antenna_rows(pins):
    groups = defaultdict(list)
    for name, pin in pins.items():
        if name not in ("VDD", "VSS"):
            groups[re.sub(r"\d*(\[\d+\])?$", "", name)].append(pin)
    rows = []
    for base in sorted(groups, key=natural):
        members = groups[base]
        gate = [max(pin["antenna"]["ANTENNAGATEAREA"]) for pin in members if pin["antenna"]["ANTENNAGATEAREA"]]
        diffusion = [max(pin["antenna"]["ANTENNADIFFAREA"]) for pin in members if pin["antenna"]["ANTENNADIFFAREA"]]
        metal = [max(pin["antenna"]["ANTENNAPARTIALMETALAREA"]) for pin in members if pin["antenna"]["ANTENNAPARTIALMETALAREA"]]
        ratio = [max(pin["antenna"]["ANTENNAMAXAREACAR"]) for pin in members if pin["antenna"]["ANTENNAMAXAREACAR"]]
        rows.append((f"``{base}*``" if len(members) > 1 else f"``{base}``", len(members), span(gate), span(diffusion), span(metal), span(ratio)))
    return rows


def strap_rows(pins, height):
    rows = []
    for net in ("VDD", "VSS"):
        shapes = [shape for shape in pins[net]["shapes"] if shape[0] == "TopMetal1"]
        lefts = sorted({shape[1] for shape in shapes})
        strap_width = shapes[0][3] - shapes[0][1]
        pitches = {round(b - a, 2) for a, b in zip(lefts, lefts[1:])}
        full = sorted({shape[1] + strap_width / 2 for shape in shapes if shape[2] == 0 and shape[4] == height})
        short = {(shape[2], shape[4]) for shape in shapes if shape[4] - shape[2] > 5 and (shape[2], shape[4]) != (0, height)}
        rows.append((net, len(lefts), f"{strap_width:.2f}", "/".join(f"{pitch:.2f}" for pitch in sorted(pitches)),
                     f"{lefts[0] + strap_width / 2:.2f}", f"{len(full)} at x {runs(full, min(pitches))}",
                     " and ".join(f"{bottom:.2f} to {top:.2f}" for bottom, top in sorted(short))))
    return rows


def runs(centres, pitch):
    groups = [[centres[0]]]
    for centre in centres[1:]:
        if round(centre - groups[-1][-1], 2) == pitch:
            groups[-1].append(centre)
        else:
            groups.append([centre])
    return "; ".join(f"{group[0]:.2f}" if len(group) == 1 else f"{group[0]:.2f} to {group[-1]:.2f}" for group in groups)


def clock_rows(liberty_files):
    rows = defaultdict(list)
    for corner, path in liberty_files:
        text = path.read_text()
        index = re.search(r"lu_table_template\(template_1\) \{.*?index_1\(\"([^\"]+)\"\)", text, re.S).group(1).split(",")
        for found in re.finditer(r'pin\("(clk_\w+)"\) \{(.*?)\n    \}', text, re.S):
            name, body = found.groups()
            times = {}
            for kind in ("min", "max"):
                values = re.search(kind + r"_clock_tree_path;\s*cell_rise\(\w+\) \{\s*values\(\"([^\"]+)\"\)", body).group(1)
                times[kind] = float(values.split(",")[SLEW_INDEX])
            rows[name].append(f"{times['min']:.3f} to {times['max']:.3f}")
    return [(f"``{name}``", *spans) for name, spans in sorted(rows.items())], float(index[SLEW_INDEX])


def interpolate(points, values, at):
    """Linear in the segment that holds the point. Past either end of the
    index the end segment is extended, as a static timer reads a table
    there (a shift view's least load can lie above the 20 fF output load)."""
    if len(points) < 2 or len(points) != len(values) or any(a >= b for a, b in zip(points, points[1:])):
        raise ValueError(f"unreadable table index {points}")
    index = 0
    while index < len(points) - 2 and at > points[index + 1]:
        index += 1
    share = (at - points[index]) / (points[index + 1] - points[index])
    return values[index] + share * (values[index + 1] - values[index])


def port_arcs(path, slew, load):
    """Worst setup, hold and clock-to-output of each port, at the given slew and output load."""
    text = path.read_text()
    templates = {name: [[float(value) for value in index.split(",")] for index in re.findall(r'index_\d\("([^"]+)"\)', body)]
                 for name, body in re.findall(r"lu_table_template\((\w+)\) \{(.*?)\n  \}", text, re.S)}
    arcs = {}
    for found in re.finditer(r'pin\("(\w+(?:\[\d+\])?)"\) \{(.*?)\n    \}', text, re.S):
        name, body = found.groups()
        for timing in re.finditer(r"timing\(\) \{(.*?)\n      \}", body, re.S):
            block = timing.group(1)
            clock = re.search(r'related_pin : "(\w+)"', block)
            kind = re.search(r"timing_type : (\w+)", block)
            check = {"setup_rising": "setup", "hold_rising": "hold", "rising_edge": "clock to output"}.get(kind and kind.group(1))
            if check is None or clock is None:
                continue
            clock = clock.group(1)
            tables = r"(?:rise|fall)_constraint" if check != "clock to output" else r"cell_(?:rise|fall)"
            worst = None
            for template, values in re.findall(tables + r"\((\w+)\) \{\s*values\(([^;]*)\);", block, re.S):
                rows = [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]+)"', values)]
                first, second = templates[template]
                row = [interpolate(first, [line[index] for line in rows], slew) for index in range(len(second))]
                value = interpolate(second, row, load if check == "clock to output" else slew)
                worst = value if worst is None else max(worst, value)
            arcs[(name, clock, check)] = worst
    return arcs


def shift_rows(liberty_files, slew, load):
    groups = defaultdict(lambda: defaultdict(list))
    for corner, path in liberty_files:
        for (name, clock, check), value in port_arcs(path, slew, load).items():
            family = re.sub(r"\[\d+\]$", "", name)
            groups[(family, clock, check)][corner].append(value)
    order = {"setup": 0, "hold": 1, "clock to output": 2}
    rows = []
    for (family, clock, check), corners in sorted(groups.items(), key=lambda item: (natural(item[0][0]), item[0][1], order[item[0][2]])):
        bits = len(corners[liberty_files[0][0]])
        rows.append((f"``{family}``" + (f" ({bits})" if bits > 1 else ""), f"``{clock}``", check,
                     *(span(corners[corner]) for corner, _ in liberty_files)))
    return rows


def placement(def_path):
    parts, rows, die = [], [], None
    with open(def_path) as stream:
        for line in stream:
            if line.startswith("DIEAREA"):
                die = [int(value) / 1000 for value in re.findall(r"-?\d+", line)]
            found = re.match(r"ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY \d+ STEP (\d+)", line)
            if found:
                x, y, count, step = map(int, found.groups())
                rows.append((x, y, x + count * step))
            found = re.match(r"\s+- (u_band\d) band_correlator \+ FIXED \( (\d+) (\d+) \) (\w+)", line)
            if found:
                name, x, y, orientation = found.groups()
                parts.append((f"``{name}``", f"{int(x) / 1000:.2f}", f"{int(y) / 1000:.2f}", orientation))
            if line.startswith("END COMPONENTS"):
                break
    heights = sorted({row[1] for row in rows})
    core = (min(row[0] for row in rows), heights[0], max(row[2] for row in rows), 2 * heights[-1] - heights[-2])
    return die, [value / 1000 for value in core], parts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", type=Path, default=Path("build"))
    parser.add_argument("--update", type=Path, help="document whose tables are replaced in place")
    arguments = parser.parse_args()
    top = arguments.build / "vendome_corr"
    handoff = arguments.build / "handoff" / "vendome_corr"

    die, core, parts = placement(top / "backend" / "final.def")
    width, height, pins, obstructions = read_lef(handoff / "vendome_corr.lef")
    outline = [(name, f"{box[0]:.2f}, {box[1]:.2f}", f"{box[2]:.2f}, {box[3]:.2f}", f"{box[2] - box[0]:.2f} x {box[3] - box[1]:.2f}")
               for name, box in (("die (DEF)", die), ("core rows (DEF)", core), ("macro (LEF)", (0, 0, width, height)))]
    clocks, slew = clock_rows([(corner, handoff / f"vendome_corr_{corner}.lib") for corner in ("slow", "typ", "fast")])
    shift = shift_rows([(corner, handoff / f"vendome_corr_shift_{corner}.lib") for corner in ("slow", "typ", "fast")], slew, 0.020)
    tables = [
        table(["Outline", "Lower left (um)", "Upper right (um)", "Size (um)"], outline),
        table(["Partition", "x (um)", "y (um)", "Orientation"], parts),
        table(["Edge", "Pin", "Direction", "Layer", "Position (um)"], pin_rows(pins, width, height)),
        table(["Net", "Straps", "Width (um)", "Pitch (um)", "First centre x (um)", "Pins over the full height", "Other pins span y (um)"],
              strap_rows(pins, height)),
        table(["Layer", "x1", "y1", "x2", "y2"], obstructions),
        table(["Pins", "Count", "Gate area (um2)", "Diffusion area (um2)", "Largest metal area (um2)", "Cumulative area ratio"],
              antenna_rows(pins)),
        table(["Clock pin", "Slow (ns)", "Typical (ns)", "Fast (ns)"], clocks),
        table(["Ports", "Clock", "Check", "Slow (ns)", "Typical (ns)", "Fast (ns)"], shift),
    ]
    print(f"clock tree paths and shift views at an input and clock slew of {slew} ns, outputs at 20 fF\n")
    if arguments.update is None:
        print("\n".join(tables))
        return 0

    # each table of the document is replaced by the generated one of the same header
    text = arguments.update.read_text()
    for generated in tables:
        header = generated.splitlines()[1]
        found = re.search(r"^\.\. csv-table::\n" + re.escape(header) + r"\n\n(?:   .*\n)+", text, re.M)
        if not found:
            print(f"integration_tables: no table with {header.strip()} in {arguments.update}", file=sys.stderr)
            return 1
        text = text[:found.start()] + generated + text[found.end():]
    arguments.update.write_text(text)
    print(f"{arguments.update}: {len(tables)} tables replaced")
    return 0

if __name__ == "__main__":
    sys.exit(main())
