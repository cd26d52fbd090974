#!/usr/bin/env python3
"""Find the registers that a resynthesized netlist changes and the fan-in cones that an ECO
takes from it into a routed database, as a plan for the ECO stage."""

import argparse
import subprocess
import re
import sys
from collections import defaultdict
from pathlib import Path

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(rf"^\s*({IDENTIFIER})\s+({IDENTIFIER})\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(rf"\.({IDENTIFIER})\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(.+?);", re.M)
REGISTER_CELL = re.compile(r"^sg13g2_s?dfrb")
TIE_CELL = {"sg13g2_tiehi": "1", "sg13g2_tielo": "0"}
CLOCK_GATE_CELL = "sg13g2_slgcp_1"


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def split_bits(text):
    text = text.strip()
    if text.startswith("{"):
        return [plain(part) for part in text[1:-1].split(",")]
    return [plain(text)]


def read_directions(lefs):
    directions = defaultdict(dict)
    macro = None
    pin = None
    for lef in lefs:
        for line in Path(lef).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][re.sub(r"\[\d+\]$", "", pin)] = words[1]
    return directions


def read_netlist(path, directions):
    text = Path(path).read_text()
    module = text[text.index("module"):]
    ports = {}
    for kind, high, low, names in PORT.findall(module):
        for name in names.split(","):
            name = plain(name)
            if high:
                for bit in range(int(low), int(high) + 1):
                    ports[f"{name}[{bit}]"] = kind
            else:
                ports[name] = kind
    instances = {}
    for cell, name, body in INSTANCE.findall(module):
        if cell in ("module", "input", "output", "wire", "inout"):
            continue
        pins = {}
        for pin, net in CONNECTION.findall(body):
            bits = split_bits(net)
            if len(bits) == 1 and not net.strip().startswith("{"):
                pins[plain(pin)] = bits[0]
            else:
                for index, bit in enumerate(bits):
                    pins[f"{plain(pin)}[{len(bits) - 1 - index}]"] = bit
        instances[plain(name)] = (cell, pins)

    drivers = {}
    loads = defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            direction = directions.get(cell, {}).get(re.sub(r"\[\d+\]$", "", pin))
            if direction is None:
                sys.exit(f"cones: no direction for {cell}/{pin}")
            if direction == "OUTPUT":
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    for port, kind in ports.items():
        if kind == "input":
            drivers[port] = ("", port)
        else:
            loads[port].append(("", port))
    return {"ports": ports, "instances": instances, "drivers": drivers, "loads": loads}


def is_boundary(cell):
    return bool(REGISTER_CELL.match(cell)) or cell == CLOCK_GATE_CELL or not cell.startswith("sg13g2_")


def read_functions(liberty):
    """Output functions of the kit's cells, as Python expressions on integers."""
    functions = defaultdict(dict)
    cell = None
    pin = None
    for line in Path(liberty).read_text().splitlines():
        found = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if found:
            cell = found.group(1)
            continue
        found = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if found:
            pin = found.group(1)
            continue
        found = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
        if found and cell and pin:
            source = found.group(1)
            text = source.replace("!", "~").replace("*", "&").replace("+", "|")
            text = {"0": "0", "1": "-1"}.get(text.strip(), text)
            functions[cell][pin] = compile(text, f"{cell}/{pin}", "eval")
            FORMULAS[(cell, pin)] = source
    return functions


FORMULAS = {}


def smt_formula(text, inputs):
    """A Liberty function as an SMT-LIB term over the terms of its input pins."""
    tokens = re.findall(r"[A-Za-z_]\w*|[!*+^()01]", text)
    position = 0

    def primary():
        nonlocal position
        token = tokens[position]
        position += 1
        if token == "!":
            return f"(not {primary()})"
        if token == "(":
            term = disjunction()
            position += 1
            return term
        if token in ("0", "1"):
            return "true" if token == "1" else "false"
        return inputs[token]

    def conjunction():
        nonlocal position
        term = primary()
        while position < len(tokens) and tokens[position] in ("*", "^"):
            operator = tokens[position]
            position += 1
            term = f"({'and' if operator == '*' else 'xor'} {term} {primary()})"
        return term

    def disjunction():
        nonlocal position
        term = conjunction()
        while position < len(tokens) and tokens[position] == "+":
            position += 1
            term = f"(or {term} {conjunction()})"
        return term

    return disjunction()


def prove_equal(pairs, old, new, shared):
    """Which (new net, old net) pairs the solver proves equal for every value of the
    boundary signals, which both netlists share by name."""
    lines = ["(set-option :produce-models false)"]
    declared = set()
    defined = {}

    def term(netlist, side, net):
        name, pin = netlist["drivers"][net]
        if name == "":
            key = ("port", pin)
        else:
            cell = netlist["instances"][name][0]
            if cell in TIE_CELL:
                return "true" if TIE_CELL[cell] == "1" else "false"
            key = (name, pin) if is_boundary(cell) else None
        if key is not None:
            symbol = f"b{shared.setdefault(key, len(shared))}"
            if symbol not in declared:
                declared.add(symbol)
                lines.append(f"(declare-const {symbol} Bool)")
            return symbol
        if (side, net) not in defined:
            cell, pins = netlist["instances"][name]
            inputs = {p: term(netlist, side, n) for p, n in pins.items() if netlist["drivers"].get(n) != (name, p)}
            symbol = f"{side}{len(defined)}"
            lines.append(f"(define-fun {symbol} () Bool {smt_formula(FORMULAS[(cell, pin)], inputs)})")
            defined[(side, net)] = symbol
        return defined[(side, net)]

    queries = []
    for new_net, old_net in pairs:
        a = term(new, "n", new_net)
        b = term(old, "o", old_net)
        queries.append(f"(push 1)(assert (not (= {a} {b})))(check-sat)(pop 1)")
    script = "\n".join(lines + queries) + "\n"
    result = subprocess.run(["z3", "-in", "-smt2"], input=script, capture_output=True, text=True, timeout=3600)
    answers = result.stdout.split()
    if len(answers) != len(pairs) or any(answer not in ("sat", "unsat") for answer in answers):
        sys.exit(f"cones: the solver gave {answers[:5]} for {len(pairs)} queries: {result.stderr[:300]}")
    return {pair for pair, answer in zip(pairs, answers) if answer == "unsat"}


def random_word(random, width):
    """Random bits in eight groups of seven densities (1/2 in two groups, 1/8, 7/8, 1/32,
    31/32, 1/256 and 255/256), so that decoders and wide gates are exercised too."""
    group = width // 8
    mask = (1 << group) - 1
    word = 0
    for index, ands in enumerate((1, 1, 3, 3, 5, 5, 8, 8)):
        bits = mask
        for _ in range(ands):
            bits &= random.getrandbits(group)
        if index in (3, 5, 7):
            bits ^= mask
        word |= bits << (index * group)
    return word


def simulate(netlist, functions, seeds, width, random):
    """Values of every net on the same random inputs: ports, and the outputs of registers,
    clock gates and macros by name."""
    values = {}
    for net, (name, pin) in netlist["drivers"].items():
        if name == "":
            key = ("port", pin)
        else:
            cell = netlist["instances"][name][0]
            if cell in TIE_CELL:
                values[net] = -1 if TIE_CELL[cell] == "1" else 0
                continue
            if not is_boundary(cell):
                continue
            key = (name, pin)
        if key not in seeds:
            seeds[key] = random_word(random, width)
        values[net] = seeds[key]
    gates = [name for name, (cell, _) in netlist["instances"].items() if not is_boundary(cell) and cell not in TIE_CELL]
    waiting = {name: sum(1 for pin, net in netlist["instances"][name][1].items()
                         if netlist["drivers"].get(net) != (name, pin) and net not in values) for name in gates}
    readers = defaultdict(list)
    for name in gates:
        for pin, net in netlist["instances"][name][1].items():
            if netlist["drivers"].get(net) != (name, pin) and net not in values:
                readers[net].append(name)
    ready = [name for name in gates if waiting[name] == 0]
    while ready:
        name = ready.pop()
        cell, pins = netlist["instances"][name]
        inputs = {pin: values[net] for pin, net in pins.items() if netlist["drivers"].get(net) != (name, pin)}
        for pin, net in pins.items():
            if netlist["drivers"].get(net) == (name, pin):
                values[net] = eval(functions[cell][pin], {}, inputs)
                for reader in readers.get(net, []):
                    waiting[reader] -= 1
                    if waiting[reader] == 0:
                        ready.append(reader)
    left = [name for name in gates if waiting[name] > 0]
    if left:
        sys.exit(f"cones: {len(left)} gates on a loop or an undriven net, such as {left[0]}")
    mask = (1 << width) - 1
    return {net: value & mask for net, value in values.items()}


def reference(old, net):
    """How the ECO finds an old net in the routed database: by its driver's pin."""
    if net.startswith("const"):
        return {"constant": net[-1]}
    name, pin = old["drivers"][net]
    if name == "":
        return {"port": pin}
    return {"instance": name, "pin": pin}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("old", help="netlist that the routed database was built from")
    parser.add_argument("new", help="resynthesized netlist")
    parser.add_argument("--routed", required=True, help="netlist written from the routed database")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--plan", required=True, type=Path)
    arguments = parser.parse_args()

    directions = read_directions(arguments.lef)
    functions = read_functions(arguments.liberty)
    old = read_netlist(arguments.old, directions)
    new = read_netlist(arguments.new, directions)
    routed = read_netlist(arguments.routed, directions)

    # both netlists on the same random values at their registers, clock gates, macros and ports
    width = 4096
    seeds = {}
    generator = __import__("random").Random(1)
    old_values = simulate(old, functions, seeds, width, generator)
    new_values = simulate(new, functions, seeds, width, generator)

    # A cone ends at registers, clock gates, macros, ports and tie cells, which
    # the two netlists share by name, and at any net that equals an old net whose
    # driver the layout still has. Values on random inputs only propose such a
    # pair; the solver must prove it, since a trial that took the values alone
    # matched a net of the ID read to an old one that differs at rare inputs.
    usable = {}
    full = (1 << width) - 1
    for net, value in old_values.items():
        name, pin = old["drivers"][net]
        if name and (name not in routed["instances"] or old["instances"][name][0] in TIE_CELL):
            continue
        if value not in (0, full):
            usable.setdefault(value, net)
    proved = set()
    refuted = set()
    pending = set()
    shared = {}

    def matched(net):
        name, pin = new["drivers"][net]
        if name == "":
            return pin if pin in old["ports"] else None
        cell = new["instances"][name][0]
        if cell in TIE_CELL:
            return "const" + TIE_CELL[cell]
        if is_boundary(cell) and name in old["instances"]:
            old_net = old["instances"][name][1].get(pin)
            old_name, _ = old["drivers"].get(old_net, (None, None))
            if old_net is not None and (old_name == "" or old_name in routed["instances"]):
                return old_net
            return None
        if is_boundary(cell):
            return None
        candidate = usable.get(new_values[net])
        if candidate is None or (net, candidate) in refuted:
            return None
        if (net, candidate) not in proved:
            pending.add((net, candidate))
            return None
        return candidate

    # changed cells: new registers, and registers, clock gates, macros and outputs whose inputs
    # take other values
    changed = {}
    added_registers = []
    for name, (cell, pins) in new["instances"].items():
        if not is_boundary(cell):
            continue
        if name not in old["instances"]:
            if not REGISTER_CELL.match(cell) and cell != CLOCK_GATE_CELL:
                sys.exit(f"cones: new boundary cell {name} ({cell}) is neither a register nor a clock gate")
            added_registers.append(name)
            continue
        old_pins = old["instances"][name][1]
        for pin, net in pins.items():
            if new["drivers"].get(net) == (name, pin):
                continue
            if new_values[net] != old_values[old_pins[pin]]:
                changed.setdefault(name, []).append(pin)
    for port, kind in new["ports"].items():
        if kind != "input" and new_values[port] != old_values[port]:
            sys.exit(f"cones: output {port} changes, which the ECO does not handle")
    removed_registers = [name for name, (cell, _) in old["instances"].items()
                         if is_boundary(cell) and name not in new["instances"]]
    if removed_registers:
        sys.exit(f"cones: boundary cells removed: {removed_registers[:5]}")

    def build_cones():
        cone = set()
        roots = {new["instances"][name][1][pin] for name, pins in changed.items() for pin in pins}
        stack = list(roots)
        for name in added_registers:
            stack += [net for pin, net in new["instances"][name][1].items() if new["drivers"].get(net) != (name, pin)]
        while stack:
            net = stack.pop()
            if net not in roots and matched(net) is not None:
                continue
            name, pin = new["drivers"][net]
            if name == "" or name in cone or name in added_registers:
                continue
            cell, pins = new["instances"][name]
            if is_boundary(cell) and net in roots:
                continue
            if is_boundary(cell):
                sys.exit(f"cones: the output {pin} of {name} ({cell}) matches no old net")
            cone.add(name)
            stack += [n for p, n in pins.items() if new["drivers"].get(n) != (name, p)]

        return cone, roots

    # cones behind every changed or added input, cut at matched nets, built
    # again until every pair that they end at is proved
    while True:
        cone, roots = build_cones()
        if not pending:
            break
        pairs = sorted(pending)
        pending.clear()
        equal = prove_equal(pairs, old, new, shared)
        proved.update(equal)
        refuted.update(set(pairs) - equal)
        print(f"cones: {len(equal)} of {len(pairs)} matches proved")

    def source(net):
        old_net = matched(net)
        name, pin = new["drivers"][net]
        if old_net is not None and (net not in roots or name == "" or is_boundary(new["instances"][name][0])):
            return reference(old, old_net)
        if name in added_registers:
            return {"new": name, "pin": pin}
        return {"new": arguments.prefix + name, "pin": pin}

    cells = []
    for name in sorted(cone) + sorted(added_registers):
        cell, pins = new["instances"][name]
        inputs = {pin: source(net) for pin, net in pins.items() if new["drivers"].get(net) != (name, pin)}
        outputs = [pin for pin, net in pins.items() if new["drivers"].get(net) == (name, pin)]
        cells.append({"name": name if name in added_registers else arguments.prefix + name,
                      "master": cell, "inputs": inputs, "outputs": outputs,
                      "register": bool(REGISTER_CELL.match(cell))})
    rewired = [{"instance": name, "pin": pin, "source": source(new["instances"][name][1][pin])}
               for name, pins in sorted(changed.items()) for pin in pins]

    def escaped(name):
        return name.replace("[", "\\[").replace("]", "\\]")

    def tcl(item):
        if isinstance(item, dict) and "new" in item:
            return f"new {{{escaped(item['new'])}}} {item['pin']}"
        if isinstance(item, dict) and "instance" in item:
            return f"instance {{{escaped(item['instance'])}}} {item['pin']}"
        if isinstance(item, dict) and "port" in item:
            return f"port {{{item['port']}}}"
        return f"constant {item['constant']}"

    lines = ["# generated by eco/cones.py from the resynthesized netlist; do not edit", "set eco_cells {"]
    for cell in cells:
        inputs = " ".join(f"{{{pin} {tcl(item)}}}" for pin, item in sorted(cell["inputs"].items()))
        lines.append(f"  {{{{{escaped(cell['name'])}}} {cell['master']} {int(cell['register'])} {{{' '.join(cell['outputs'])}}} {{{inputs}}}}}")
    lines += ["}", "set eco_rewired {"]
    for item in rewired:
        lines.append(f"  {{{{{escaped(item['instance'])}}} {item['pin']} {{{tcl(item['source'])}}}}}")
    lines.append("}")
    arguments.plan.parent.mkdir(parents=True, exist_ok=True)
    arguments.plan.write_text("\n".join(lines) + "\n")
    masters = defaultdict(int)
    for cell in cells:
        masters[cell["master"]] += 1
    print(f"cones: {len(added_registers)} registers and clock gates added, {len(rewired)} inputs rewired on "
          f"{len(changed)} cells ({', '.join(sorted(changed)[:6])}{' ...' if len(changed) > 6 else ''}), "
          f"{len(cone)} cone gates")
    print("cones: cells " + ", ".join(f"{master} {count}" for master, count in sorted(masters.items())))
    return 0


if __name__ == "__main__":
    sys.exit(main())
