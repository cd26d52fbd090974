"""Worst cumulative antenna ratios from a report of the kit's antenna deck.

The deck lists each gate of a net whose ratio reaches the listing threshold,
with the net's ratios as values. Fails on a metal ratio over the bar that
may stand, and on any item of another rule.
"""

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

CUMULATIVE = {
    "Metal1": "m1_ratio",
    "Metal2": "sum_m1_m2",
    "Metal3": "sum_m1_m3",
    "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5",
    "TopMetal1": "sum_m1_tm1",
    "TopMetal2": "sum_m1_tm2",
}

METAL = ["m1_ratio", "m2_ratio", "m3_ratio", "m4_ratio", "m5_ratio", "tm1_ratio", "tm2_ratio"]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report")
    parser.add_argument("--limit", type=float, default=200.0)
    parser.add_argument("--stand", type=float, default=220.0)
    parser.add_argument("--threshold", type=float, required=True)
    arguments = parser.parse_args()

    root = ElementTree.parse(arguments.report).getroot()
    items = root.find("items")
    if items is None:
        sys.exit(f"{arguments.report}: no items section")

    worst = {}
    nets = {}
    others = []
    for item in items:
        category = item.find("category").text.strip("'")
        values = {}
        location = None
        for value in item.find("values"):
            match = re.fullmatch(r"\[#(\w+)\] float: (\S+)", value.text)
            if match:
                values[match.group(1)] = float(match.group(2))
            elif value.text.startswith("polygon: "):
                location = value.text[len("polygon: "):]
            else:
                sys.exit(f"{arguments.report}: unread value {value.text}")
        rule = re.fullmatch(r"Ant\.b_(\w+)", category)
        if not rule:
            others.append((category, location))
            continue
        layer = rule.group(1)
        if layer not in CUMULATIVE or CUMULATIVE[layer] not in values:
            sys.exit(f"{arguments.report}: no cumulative ratio for {category}")
        ratio = values[CUMULATIVE[layer]]
        if ratio < arguments.threshold:
            sys.exit(f"{arguments.report}: {category} lists {ratio:.1f}, under the threshold {arguments.threshold:g}")
        total = sum(values.get(name, 0.0) for name in METAL)
        nets.setdefault(round(total, 6), (total, location))
        if ratio > worst.get(layer, (0.0, None))[0]:
            worst[layer] = (ratio, location)

    print(f"nets listed at {arguments.threshold:g} and over: {len(nets)}")
    print(f"{'layer':<10} {'worst ratio':>12}  gate")
    for layer in CUMULATIVE:
        if layer in worst:
            ratio, location = worst[layer]
            print(f"{layer:<10} {ratio:12.1f}  {location}")
        else:
            print(f"{layer:<10} {'under ' + format(arguments.threshold, 'g'):>12}")

    over_limit = sum(1 for ratio, _ in nets.values() if ratio >= arguments.limit)
    over_stand = sum(1 for ratio, _ in nets.values() if ratio > arguments.stand)
    print(f"nets at the limit {arguments.limit:g} or over: {over_limit}; over {arguments.stand:g}: {over_stand}")
    for category, location in others:
        print(f"{category}: {location}")
    failed = over_stand > 0 or bool(others)
    print(f"strict antenna: {'FAIL' if failed else 'pass'}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
