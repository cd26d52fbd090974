#!/usr/bin/env python3
"""Hold a placed level and the layout settings to the floorplan and scan targets."""

import argparse
import fnmatch
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

START_UTILIZATION = 0.48
UTILIZATION_TOLERANCE = 0.01
HALO_UM = 10.0
CHAIN_LIMIT = 650
CHANNEL_LIMIT_UM = 20.0
MEMORY_CHANNEL_UM = 60.0
TOP_CHANNEL_UM = 70.0
TOP_MOUTH_UM = 100.0
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_LAYERS = SIGNAL_LAYERS + ["TopMetal1"]
CHIP_LAYER = "TopMetal2"
UPRIGHT = {"N", "FS"}
CHECKS = ["settings", "utilization", "halos", "pins", "macros", "chains", "layers", "channels"]


class Lef:
    def __init__(self):
        self.macros = {}

    def read(self, path):
        macro = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = {"class": "", "size": (0.0, 0.0), "pins": {}}
                self.macros[words[1]] = macro
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macro["class"] = words[1]
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                macro["pins"][pin] = {"direction": "INPUT", "use": "SIGNAL"}
            elif words[0] == "DIRECTION" and pin is not None:
                macro["pins"][pin]["direction"] = words[1]
            elif words[0] == "USE" and pin is not None:
                macro["pins"][pin]["use"] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None


class Def:
    def __init__(self, path):
        text = Path(path).read_text()
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        self.die = tuple(int(value) for value in die.groups())
        self.rows = [tuple(int(value) for value in row) for row in
                     re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)]
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.special_layers = set()
        self.blockages = []
        self.read_components(self.section(text, "COMPONENTS"))
        self.read_pins(self.section(text, "PINS"))
        self.read_nets(self.section(text, "NETS"))
        self.read_special(self.section(text, "SPECIALNETS"))
        self.read_blockages(self.section(text, "BLOCKAGES"))

    @staticmethod
    def section(text, name):
        found = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        return found.group(1) if found else ""

    @staticmethod
    def statements(section):
        return [item.strip() for item in re.split(r";\s*\n", section) if item.strip().startswith("-")]

    def read_components(self, section):
        for item in self.statements(section):
            words = item.split()
            component = {"master": words[2], "status": None, "origin": None, "orient": None, "halo": None}
            placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", item)
            if placed:
                component["status"] = placed.group(1)
                component["origin"] = (int(placed.group(2)), int(placed.group(3)))
                component["orient"] = placed.group(4)
            halo = re.search(r"\+ HALO (?:SOFT )?(-?\d+) (-?\d+) (-?\d+) (-?\d+)", item)
            if halo:
                component["halo"] = tuple(int(value) for value in halo.groups())
            self.components[words[1]] = component

    def read_pins(self, section):
        for item in self.statements(section):
            name = item.split()[1]
            direction = re.search(r"\+ DIRECTION (\w+)", item)
            placed = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", item)
            self.pins[name] = {
                "net": re.search(r"\+ NET (\S+)", item).group(1),
                "direction": direction.group(1) if direction else "INPUT",
                "special": "+ SPECIAL" in item,
                "layers": re.findall(r"\+ LAYER (\S+)", item),
                "place": (int(placed.group(1)), int(placed.group(2))) if placed else None,
            }

    def read_nets(self, section):
        for item in self.statements(section):
            name = item.split()[1]
            self.nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", item.split("+")[0])

    def read_special(self, section):
        for item in self.statements(section):
            self.special_layers.update(re.findall(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)", item))

    def read_blockages(self, section):
        for item in self.statements(section):
            if "PLACEMENT" in item and "+ SOFT" not in item and "+ PARTIAL" not in item:
                for box in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item):
                    self.blockages.append(tuple(int(value) for value in box))


def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        found = re.match(r"set (\S+) (.*)$", line.strip())
        if found:
            settings[found.group(1)] = found.group(2).strip()
    return settings


def box_of(component, lef, units):
    width, height = lef.macros[component["master"]]["size"]
    width = round(width * units)
    height = round(height * units)
    if component["orient"] in {"E", "W", "FE", "FW"}:
        width, height = height, width
    x, y = component["origin"]
    return (x, y, x + width, y + height)


def union_area(boxes):
    xs = sorted({value for box in boxes for value in (box[0], box[2])})
    area = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered = 0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def clip(box, bound):
    return (max(box[0], bound[0]), max(box[1], bound[1]), min(box[2], bound[2]), min(box[3], bound[3]))


def core_of(design):
    if not design.rows:
        return design.die
    heights = sorted({row[1] for row in design.rows})
    height = min((upper - lower for lower, upper in zip(heights, heights[1:])), default=0)
    return (min(row[0] for row in design.rows), heights[0],
            max(row[0] + row[2] * row[4] for row in design.rows), heights[-1] + height)


class Checker:
    def __init__(self, level, lef, settings, floorplan, placed):
        self.level = level
        self.lef = lef
        self.settings = settings
        self.floorplan = floorplan
        self.placed = placed
        self.failures = []

    def fail(self, check, text):
        self.failures.append(f"{check}: {text}")

    def blocks(self, design):
        return {name: component for name, component in design.components.items()
                if self.lef.macros.get(component["master"], {}).get("class") == "BLOCK"}

    def memories(self, design):
        return {name: component for name, component in self.blocks(design).items()
                if component["master"].startswith("RM_IHPSG13_")}

    def partitions(self, design):
        return {name: component for name, component in self.blocks(design).items()
                if component["master"] == "band_correlator"}

    def find(self, design, pattern):
        names = [name for name in self.blocks(design) if fnmatch.fnmatch(name, pattern)]
        if len(names) != 1:
            raise KeyError(f"{len(names)} macros match {pattern}")
        return names[0]

    def check_settings(self):
        settings = self.settings
        if abs(float(settings.get("start_utilization", 0)) - START_UTILIZATION) > 1e-9:
            self.fail("settings", f"start_utilization is {settings.get('start_utilization')}")
        if float(settings.get("halo", 0)) < HALO_UM:
            self.fail("settings", f"halo is {settings.get('halo')} um")
        if int(settings.get("chain_limit", CHAIN_LIMIT + 1)) > CHAIN_LIMIT:
            self.fail("settings", f"chain_limit is {settings.get('chain_limit')}")
        low, _, high = settings.get("signal_layers", "").partition("-")
        if low not in SIGNAL_LAYERS or high not in SIGNAL_LAYERS:
            self.fail("settings", f"signal_layers is {settings.get('signal_layers')}")
        if settings.get("strap_layer") not in SUPPLY_LAYERS or settings.get("memory_strap_layer") not in SUPPLY_LAYERS:
            self.fail("settings", "a strap layer lies outside Metal1 to TopMetal1")
        for name, least in (("sample_channel", MEMORY_CHANNEL_UM), ("memory_channel", TOP_CHANNEL_UM)):
            if float(settings.get(name, 0)) < least:
                self.fail("settings", f"{name} is {settings.get(name)} um")

    def check_utilization(self):
        design = self.floorplan
        units = design.units
        core = core_of(design)
        cells = 0.0
        for component in design.components.values():
            macro = self.lef.macros[component["master"]]
            if macro["class"] == "CORE":
                cells += macro["size"][0] * macro["size"][1]
        kept = []
        for component in self.blocks(design).values():
            left, bottom, right, top = box_of(component, self.lef, units)
            halo = component["halo"] or (0, 0, 0, 0)
            kept.append(clip((left - halo[0], bottom - halo[1], right + halo[2], top + halo[3]), core))
        free = ((core[2] - core[0]) * (core[3] - core[1]) - union_area(kept)) / units / units
        utilization = cells / free
        print(f"utilization: cells {cells:.0f} um2, free {free:.0f} um2, {100 * utilization:.1f}%")
        # the outline is fixed, so the cells may fill it less but not more
        if self.level == "band_correlator" and utilization > START_UTILIZATION + UTILIZATION_TOLERANCE:
            self.fail("utilization", f"{100 * utilization:.1f}% over {100 * START_UTILIZATION:.0f}%")

    def check_halos(self):
        design = self.placed
        units = design.units
        margin = round(HALO_UM * units)
        core = core_of(design)
        for name, component in self.blocks(design).items():
            halo = component["halo"]
            if halo is None or min(halo) < margin:
                self.fail("halos", f"{name} has halo {halo}")
                continue
            left, bottom, right, top = box_of(component, self.lef, units)
            ring = [(left - margin, bottom - margin, left, top + margin),
                    (right, bottom - margin, right + margin, top + margin),
                    (left, bottom - margin, right, bottom),
                    (left, top, right, top + margin)]
            for side in ring:
                side = clip(side, core)
                if side[0] >= side[2] or side[1] >= side[3]:
                    continue
                if union_area([clip(blockage, side) for blockage in design.blockages
                               if clip(blockage, side)[0] < clip(blockage, side)[2]
                               and clip(blockage, side)[1] < clip(blockage, side)[3]]) \
                        < (side[2] - side[0]) * (side[3] - side[1]):
                    self.fail("halos", f"{name} has no keep-out over {[value / units for value in side]}")
                    break

    def check_pins(self):
        design = self.placed
        left, bottom, right, top = design.die
        width = right - left
        signals = {name: pin for name, pin in design.pins.items() if not pin["special"]}
        for name, pin in signals.items():
            if pin["place"] is None:
                self.fail("pins", f"{name} is not placed")
        tolerance = design.units
        if self.level == "band_correlator":
            east = left + 0.75 * width
            for name, pin in signals.items():
                if pin["place"] is None:
                    continue
                x, y = pin["place"]
                edge = bottom if name.startswith("adc_sample") else top
                if abs(y - edge) > tolerance or x < east:
                    self.fail("pins", f"{name} at ({x / design.units}, {y / design.units}) is not on the "
                                      f"{'south' if edge == bottom else 'north'} edge's east quarter")
            return
        partitions = self.partitions(design)
        boxes = {name: box_of(component, self.lef, design.units) for name, component in partitions.items()}
        centre = (boxes[self.find(design, "*u_band1*")][2], boxes[self.find(design, "*u_band2*")][0])
        last = None
        for band in range(4):
            box = boxes[self.find(design, f"*u_band{band}*")]
            xs = []
            for name, pin in signals.items():
                if re.fullmatch(rf"adc_sample{band}(\[\d+\])?", name) and pin["place"] is not None:
                    x, y = pin["place"]
                    xs.append(x)
                    if abs(y - bottom) > tolerance or not box[0] <= x <= box[2]:
                        self.fail("pins", f"{name} is not on the south edge under u_band{band}")
            if not xs:
                self.fail("pins", f"adc_sample{band} has no pins")
                continue
            if last is not None and min(xs) <= last:
                self.fail("pins", f"adc_sample{band} is not east of adc_sample{band - 1}")
            last = max(xs)
        for name, pin in signals.items():
            if name.startswith("adc_sample") or pin["place"] is None:
                continue
            x, y = pin["place"]
            if abs(y - top) > tolerance or not centre[0] <= x <= centre[1]:
                self.fail("pins", f"{name} is not on the north edge over the top region")

    def check_macros(self):
        design = self.placed
        units = design.units
        for name, component in self.blocks(design).items():
            if component["status"] not in {"FIXED", "FIRM"}:
                self.fail("macros", f"{name} is {component['status']}")
        if self.level == "band_correlator":
            expected = {"*u_sample_ping*": "FS", "*u_sample_pong*": "N", "*u_state*": "N"}
            for pattern, orient in expected.items():
                try:
                    name = self.find(design, pattern)
                except KeyError as error:
                    self.fail("macros", str(error))
                    continue
                component = design.components[name]
                if component["orient"] != orient:
                    self.fail("macros", f"{name} is {component['orient']}, not {orient}")
                if box_of(component, self.lef, units)[0] != core_of(design)[0]:
                    self.fail("macros", f"{name} is not flush with the west edge")
            return
        for band, orient in enumerate(["N", "N", "FN", "FN"]):
            try:
                name = self.find(design, f"*u_band{band}*")
            except KeyError as error:
                self.fail("macros", str(error))
                continue
            if design.components[name]["orient"] != orient:
                self.fail("macros", f"{name} is {design.components[name]['orient']}, not {orient}")
        memories = self.memories(design)
        boxes = {name: box_of(component, self.lef, units) for name, component in self.blocks(design).items()}
        core = core_of(design)
        channel = round(TOP_CHANNEL_UM * units)
        for name, component in memories.items():
            if component["orient"] not in UPRIGHT:
                self.fail("macros", f"{name} is {component['orient']}, not N or FS")
                continue
            box = boxes[name]
            facing = []
            for other, other_box in boxes.items():
                if other == name or other_box[2] <= box[0] or other_box[0] >= box[2]:
                    continue
                if component["orient"] == "N" and other_box[3] <= box[1]:
                    facing.append((box[1] - other_box[3], other))
                if component["orient"] == "FS" and other_box[1] >= box[3]:
                    facing.append((other_box[1] - box[3], other))
            if facing:
                gap, other = min(facing)
                if gap < channel:
                    self.fail("macros", f"{name} faces a channel of {gap / units} um")
                if other in memories and {component["orient"], memories[other]["orient"]} == UPRIGHT:
                    self.fail("macros", f"{name} shares its channel with {other}")

            # Each channel must open at both ends into the logic beside the column.
            low, high = (box[1] - channel, box[1]) if component["orient"] == "N" else (box[3], box[3] + channel)
            beside = [other_box for other, other_box in boxes.items()
                      if other != name and other_box[1] < high and other_box[3] > low]
            west = max([other_box[2] for other_box in beside if other_box[2] <= box[0]] + [core[0]])
            east = min([other_box[0] for other_box in beside if other_box[0] >= box[2]] + [core[2]])
            mouth = min(box[0] - west, east - box[2])
            if mouth < round(TOP_MOUTH_UM * units):
                self.fail("macros", f"the channel of {name} opens into {mouth / units} um at one end")
        lefts = {boxes[name][0] for name in memories}
        if len(lefts) > 1:
            self.fail("macros", "the top's memories are not in one column")

    def driver(self, net):
        for instance, pin in self.placed.nets.get(net, []):
            if instance == "PIN":
                if self.placed.pins[pin]["direction"] == "INPUT":
                    return ("PIN", pin)
                continue
            master = self.lef.macros[self.placed.components[instance]["master"]]
            if master["pins"].get(pin, {}).get("direction") == "OUTPUT":
                return (instance, pin)
        return None

    def clock_of(self, net):
        seen = set()
        while net not in seen:
            seen.add(net)
            source = self.driver(net)
            if source is None:
                return None
            if source[0] == "PIN":
                return source[1]
            pins = self.pin_nets(source[0])
            net = pins.get("CLK", pins.get("A"))
            if net is None:
                return None
        return None

    def pin_nets(self, instance):
        if not hasattr(self, "_pins"):
            self._pins = {}
            for net, members in self.placed.nets.items():
                for member, pin in members:
                    self._pins.setdefault(member, {})[pin] = net
        return self._pins.get(instance, {})

    def check_chains(self):
        design = self.placed
        scan_masters = set(re.findall(r"scan_master\(\S+\)", " ".join(self.settings)))
        twins = {self.settings[key] for key in scan_masters}
        plains = {key[len("scan_master("):-1] for key in scan_masters}
        flops = {name for name, component in design.components.items() if component["master"] in twins}
        for name, component in design.components.items():
            if component["master"] in plains:
                self.fail("chains", f"{name} is still a {component['master']}")
        expected = self.settings.get(f"chain_clocks({self.level})", "").strip("{}").split()
        pattern = self.settings.get("sync_first_stage", "*stage1*")
        scan_loads = {}
        buffer_loads = {}
        for net, members in design.nets.items():
            for member, pin in members:
                if pin == "SCD" and member in flops:
                    scan_loads.setdefault(net, []).append(member)
                elif pin == "A" and re.match(r"sg13g2_(buf|inv)_", design.components.get(member, {}).get("master", "")):
                    buffer_loads.setdefault(net, []).append(member)

        # Repairs may put buffers between a flop and the next one's scan input.
        def next_flops(net, depth=0):
            found = list(scan_loads.get(net, []))
            for buffer in buffer_loads.get(net, []):
                output = self.pin_nets(buffer)
                output = output.get("X", output.get("Y"))
                if output and depth < 32:
                    found += next_flops(output, depth + 1)
            return found

        def end_net(net, depth=0):
            if any(name.startswith("scan_out") for name, pin in design.pins.items() if pin["net"] == net):
                return net
            for buffer in buffer_loads.get(net, []):
                output = self.pin_nets(buffer)
                output = output.get("X", output.get("Y"))
                if output and depth < 32:
                    found = end_net(output, depth + 1)
                    if found:
                        return found
            return net
        chained = set()
        chains = []
        for port in sorted(design.pins, key=lambda name: int(re.sub(r"\D", "", name) or 0)):
            found = re.fullmatch(r"scan_in\[(\d+)\]", port)
            if not found:
                continue
            net = design.pins[port]["net"]
            members = []
            while len(next_flops(net)) == 1:
                flop = next_flops(net)[0]
                if flop in chained or flop in members:
                    self.fail("chains", f"{flop} is stitched twice")
                    break
                members.append(flop)
                net = self.pin_nets(flop).get("Q")
                if net is None:
                    break
            if not members:
                continue
            net = end_net(net)
            ends = [name for name, pin in design.pins.items() if pin["net"] == net and name.startswith("scan_out")]
            if ends != [f"scan_out[{found.group(1)}]"]:
                self.fail("chains", f"chain from {port} ends on {ends or 'no scan output'}")
            chained.update(members)
            clocks = {self.clock_of(self.pin_nets(flop).get("CLK")) for flop in members}
            chains.append((port, len(members), clocks))
            print(f"chain {port}: {len(members)} flops on {', '.join(sorted(str(clock) for clock in clocks))}")
            if len(members) > CHAIN_LIMIT:
                self.fail("chains", f"chain from {port} holds {len(members)} flops")
            if len(clocks) != 1 or None in clocks:
                self.fail("chains", f"chain from {port} mixes clocks {sorted(str(clock) for clock in clocks)}")
            if fnmatch.fnmatch(members[-1], pattern):
                self.fail("chains", f"chain from {port} ends on synchronizer stage {members[-1]}")
        if flops - chained:
            self.fail("chains", f"{len(flops - chained)} scan flops are on no chain")
        fanout = int(self.settings.get("scan_enable_fanout", 8))
        enable = design.pins.get("scan_en", {}).get("net")
        sinks = [member for member, pin in design.nets.get(enable, []) if member in design.components
                 and self.lef.macros[design.components[member]["master"]]["class"] == "CORE"]
        if len(flops) > fanout and (len(sinks) > fanout or any(
                not design.components[member]["master"].startswith("sg13g2_buf_") for member in sinks)):
            self.fail("chains", f"scan_en drives {len(sinks)} pins directly, with no buffer tree")
        if len(chains) != len(expected):
            self.fail("chains", f"{len(chains)} chains, {len(expected)} planned")
        for (port, _, clocks), clock in zip(chains, expected):
            if clocks != {clock}:
                self.fail("chains", f"chain from {port} is on {sorted(str(value) for value in clocks)}, planned {clock}")

    def check_layers(self):
        design = self.placed
        for name, pin in design.pins.items():
            allowed = SUPPLY_LAYERS if pin["special"] else SIGNAL_LAYERS
            for layer in pin["layers"]:
                if layer not in allowed:
                    self.fail("layers", f"pin {name} is on {layer}")
        if CHIP_LAYER in design.special_layers:
            self.fail("layers", f"the grid uses {CHIP_LAYER}")
        for layer in design.special_layers:
            if layer.startswith(("Metal", "TopMetal")) and layer not in SUPPLY_LAYERS:
                self.fail("layers", f"the grid uses {layer}")
        if self.settings.get("strap_layer") != "TopMetal1":
            self.fail("layers", "partition supply pins are not on TopMetal1")

    def check_channels(self):
        if self.level == "band_correlator":
            return
        design = self.placed
        boxes = {band: box_of(design.components[self.find(design, f"*u_band{band}*")], self.lef, design.units)
                 for band in range(4)}
        for west, east in ((0, 1), (2, 3)):
            gap = (boxes[east][0] - boxes[west][2]) / design.units
            print(f"channel u_band{west} to u_band{east}: {gap:.2f} um")
            if gap < 0 or gap > CHANNEL_LIMIT_UM:
                self.fail("channels", f"u_band{west} to u_band{east} is {gap:.2f} um")

    def run(self, checks):
        for check in checks:
            try:
                getattr(self, f"check_{check}")()
            except (KeyError, TypeError, ValueError, AttributeError) as error:
                self.fail(check, f"cannot be judged ({error!r})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=["band_correlator", "vendome_corr"])
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--floorplan", type=Path, help="DEF of the floorplan, before scan and placement")
    parser.add_argument("--placed", type=Path, required=True)
    parser.add_argument("--settings", type=Path, default=ROOT / "flow" / "settings.tcl")
    parser.add_argument("--only", nargs="+", choices=CHECKS, default=CHECKS)
    parser.add_argument("--pending", type=Path, default=ROOT / "signoff" / "pending",
                        help="rows 'check_floorplan.LEVEL.CHECK reason' name misses that may land")
    arguments = parser.parse_args()

    lef = Lef()
    for path in arguments.lef:
        lef.read(path)
    placed = Def(arguments.placed)
    floorplan = Def(arguments.floorplan) if arguments.floorplan else None
    checks = [check for check in arguments.only if check != "utilization" or floorplan]
    if "utilization" in arguments.only and floorplan is None:
        print("utilization: no floorplan DEF given, not judged")
    checker = Checker(arguments.level, lef, read_settings(arguments.settings), floorplan, placed)
    checker.run(checks)

    # A miss listed as pending is printed but lets the design land; a listed
    # check that passes must lose its row.
    pending = set()
    if arguments.pending.is_file():
        for line in arguments.pending.read_text().splitlines():
            words = line.split()
            if words and words[0].startswith(f"check_floorplan.{arguments.level}."):
                pending.add(words[0].split(".", 2)[2])
    failed = {failure.split(":")[0] for failure in checker.failures}
    stale = pending & set(checks) - failed
    blocking = failed - pending | stale
    for failure in checker.failures:
        print(f"{'PENDING' if failure.split(':')[0] in pending else 'FAIL'} {failure}")
    for check in sorted(stale):
        print(f"FAIL {check}: passes, so its row in {arguments.pending} must go")
    waived = f", {len(failed & pending)} pending" if failed & pending else ""
    print(f"check_floorplan {arguments.level}: {len(checks) - len(failed | stale)} passed, {len(blocking)} failed{waived}")
    return 1 if blocking else 0


if __name__ == "__main__":
    sys.exit(main())
