#!/usr/bin/env python3
"""Trace the scan chains of a placed netlist from each scan_in bit to its scan_out bit."""

import argparse
import re
import sys
from pathlib import Path

COMMENTS = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")
SCAN_FLOP = re.compile(r"sg13g2_sdf\w+")
BUFFER = re.compile(r"sg13g2_(buf|inv)_\d+")
DECLARATIONS = {"input", "output", "inout", "wire"}


def name_of(token):
    return token[1:] if token.startswith("\\") else token


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.masters = {}
        self.raw_names = {}
        self.pins = {}
        self.loads = {}
        self.assigns = {}

    def connect(self, instance, pin, net):
        self.pins[instance][pin] = net
        self.loads.setdefault(net, []).append((instance, pin))


def read_element(tokens, position):
    """Return a net name (with its bit select) and the position after it."""
    net = name_of(tokens[position])
    position += 1
    if position + 2 < len(tokens) and tokens[position] == "[" and tokens[position + 2] == "]":
        net += f"[{tokens[position + 1]}]"
        position += 3
    return net, position


def read_connection(tokens, position):
    """Return the bits of one pin expression, most significant first, and the position of its ')'."""
    if tokens[position] == ")":
        return [], position
    if tokens[position] != "{":
        net, position = read_element(tokens, position)
        return [net], position
    bits = []
    position += 1
    while tokens[position] != "}":
        net, position = read_element(tokens, position)
        bits.append(net)
        if tokens[position] == ",":
            position += 1
    return bits, position + 1


def parse(text):
    text = COMMENTS.sub(" ", text)
    modules = {}
    for body in re.findall(r"\bmodule\b(.*?)\bendmodule\b", text, re.S):
        statements = body.split(";")
        module = Module(name_of(TOKEN.findall(statements[0])[0]))
        modules[module.name] = module
        for statement in statements[1:]:
            tokens = TOKEN.findall(statement)
            if not tokens:
                continue
            if tokens[0] in DECLARATIONS:
                width = None
                rest = tokens[1:]
                if rest and rest[0] == "[":
                    width = (int(rest[1]), int(rest[3]))
                    rest = rest[5:]
                for token in rest:
                    if token == ",":
                        continue
                    name = name_of(token)
                    if tokens[0] == "wire":
                        continue
                    if width is None:
                        module.ports[name] = tokens[0]
                    else:
                        high, low = width
                        for bit in range(min(high, low), max(high, low) + 1):
                            module.ports[f"{name}[{bit}]"] = tokens[0]
                continue
            if tokens[0] == "assign":
                target, position = read_element(tokens, 1)
                source, _ = read_element(tokens, position + 1)
                module.assigns.setdefault(source, []).append(target)
                continue
            if len(tokens) < 3 or tokens[2] != "(":
                continue
            master, instance = name_of(tokens[0]), name_of(tokens[1])
            module.masters[instance] = master
            module.raw_names[instance] = tokens[1]
            module.pins[instance] = {}
            position = 3
            while position < len(tokens) and tokens[position] == ".":
                pin = tokens[position + 1]
                bits, position = read_connection(tokens, position + 3)
                for index, net in enumerate(bits):
                    module.connect(instance, pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]", net)
                position += 1
                if position < len(tokens) and tokens[position] == ",":
                    position += 1
    return modules


class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.cache = {}
        self.chained = {}

    def steps(self, module, net, inverted, depth=0):
        """Where a scan net goes next, through buffers, inverters and assignments."""
        found = []
        if module.ports.get(net) == "output" and net.startswith("scan_out["):
            found.append(("out", net, inverted, 0))
        for target in module.assigns.get(net, []):
            found += self.steps(module, target, inverted, depth + 1)
        for instance, pin in module.loads.get(net, []):
            master = module.masters[instance]
            if SCAN_FLOP.fullmatch(master) and pin == "SCD":
                found.append(("flop", instance, inverted, 0))
            elif master in self.modules and pin.startswith("scan_in["):
                found.append(("block", (instance, pin), inverted, 0))
            elif BUFFER.fullmatch(master) and pin == "A" and depth < 64:
                output = module.pins[instance].get("X", module.pins[instance].get("Y"))
                if output is not None:
                    beyond = self.steps(module, output, inverted ^ master.startswith("sg13g2_inv"), depth + 1)
                    found += [(kind, target, parity, cells + 1) for kind, target, parity, cells in beyond]
        return found

    def chain(self, module, port):
        """Return (flops, inverted, end port, buffers and inverters passed) of the chain from a scan_in bit,
        or raise ValueError."""
        key = (module.name, port)
        if key in self.cache:
            return self.cache[key]
        net = port
        inverted = False
        flops = []
        passed = 0
        visited = set()
        while True:
            steps = self.steps(module, net, inverted)
            if len(steps) != 1:
                where = f"{port} of {module.name}, after {len(flops)} flops at net {net}"
                raise ValueError(f"{'no way on' if not steps else 'a branch'} from {where}")
            kind, target, inverted, cells = steps[0]
            passed += cells
            if kind == "out":
                result = (flops, inverted, target, passed)
                break
            if kind == "flop":
                if target in visited:
                    raise ValueError(f"{port} of {module.name} comes back to {target}")
                visited.add(target)
                self.chained.setdefault(module.name, set()).add(target)
                flops.append(target)
                net = module.pins[target].get("Q")
            else:
                instance, pin = target
                inner, inner_inverted, inner_end, inner_passed = self.chain(self.modules[module.masters[instance]], pin)
                flops += [f"{instance}/{flop}" for flop in inner]
                inverted ^= inner_inverted
                passed += inner_passed
                net = module.pins[instance].get(inner_end)
            if net is None:
                raise ValueError(f"{port} of {module.name} ends on an open output after {len(flops)} flops")
        self.cache[key] = result
        return result


def swap_scan_inputs(text, module, first, second):
    """Exchange the nets on the SCD pins of two flops in the netlist text."""
    spans = []
    for instance in (first, second):
        head = re.search(rf"(?<!\S){re.escape(module.raw_names[instance])}\s*\(", text)
        spans.append(re.compile(r"\.SCD\s*\(([^()]*)\)").search(text, head.end()).span(1))
    (first_start, first_end), (second_start, second_end) = sorted(spans)
    return (text[:first_start] + text[second_start:second_end] + text[first_end:second_start]
            + text[first_start:first_end] + text[second_end:])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+", type=Path, help="the level's netlist, then those of its partitions")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=Path, help="write each chain's length and inversion for the testbench")
    parser.add_argument("--break-chain", type=int, metavar="PORT", help="swap two scan inputs on the chain from this port")
    parser.add_argument("--broken", type=Path, help="the netlist copy with the swapped scan inputs")
    arguments = parser.parse_args()

    texts = [path.read_text() for path in arguments.netlists]
    modules = {}
    for text in reversed(texts):
        modules.update(parse(text))
    top = modules[arguments.top]
    tracer = Tracer(modules)

    ports = sorted((port for port in top.ports if port.startswith("scan_in[")), key=lambda port: int(port[8:-1]))
    lines = []
    lengths = []
    buffers = 0
    failures = 0
    for port in ports:
        index = int(port[8:-1])
        try:
            flops, inverted, end, passed = tracer.chain(top, port)
        except ValueError as error:
            print(f"scan chain: {error}")
            failures += 1
            continue
        if end != f"scan_out[{index}]":
            print(f"scan chain: {port} reaches {end}")
            failures += 1
        print(f"chain {index}: {len(flops)} flops, {passed} buffers and inverters{', inverted' if inverted else ''}")
        lines.append(f"{int(inverted) << 16 | len(flops):05x}")
        lengths.append(len(flops))
        buffers += passed
        if arguments.break_chain == index:
            own = [flop for flop in flops if "/" not in flop]
            if len(own) < 12:
                print(f"scan chain: chain {index} has too few flops of its own to break")
                return 1
            first, second = own[len(own) // 3], own[2 * len(own) // 3]
            arguments.broken.write_text(swap_scan_inputs(texts[0], top, first, second))
            print(f"broken copy: scan inputs of {first} and {second} swapped")

    for name, chained in tracer.chained.items():
        module = modules[name]
        left = [instance for instance, master in module.masters.items() if SCAN_FLOP.fullmatch(master) and instance not in chained]
        if left:
            print(f"scan chain: {len(left)} scan flops of {name} are on no chain, such as {left[0]}")
            failures += 1
    if arguments.break_chain is not None and arguments.break_chain not in [int(port[8:-1]) for port in ports]:
        print(f"scan chain: no chain {arguments.break_chain} to break")
        return 1
    if arguments.chains:
        arguments.chains.write_text("\n".join(lines) + "\n")
    if failures or not lines:
        print(f"scan chain: {failures} faults on {len(ports)} scan ports")
        return 1
    print(f"{len(lengths)} chains of {min(lengths)} to {max(lengths)} flops, {sum(lengths)} in all, "
          f"through {buffers} buffers and inverters")
    return 0


if __name__ == "__main__":
    sys.exit(main())
