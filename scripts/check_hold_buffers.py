#!/usr/bin/env python3
"""Hold the area of the hold-repair buffers in a placed or routed DEF to the specification's share of cell area."""

import argparse
import gzip
import re
import sys
from pathlib import Path

LIMIT_PERCENT = 10.0

# The repair names the buffers that it inserts for hold hold1, hold2 and so on.
HOLD_NAME = re.compile(r"(?:^|/)hold\d+$")


def read_lef(paths):
    """Return the class and area in um2 of every macro."""
    macros = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"class": "", "area": 0.0}
            elif name and words[0] == "CLASS" and not macros[name]["class"]:
                macros[name]["class"] = " ".join(words[1:])
            elif name and words[0] == "SIZE":
                macros[name]["area"] = float(words[1]) * float(words[3])
            elif words[:2] == ["END", name]:
                name = None
    return macros


def read_components(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        text = handle.read()
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise ValueError(f"{path} has no COMPONENTS section")
    return re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(1), re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", type=Path)
    parser.add_argument("--lef", nargs="+", required=True, type=Path)
    parser.add_argument("--limit", type=float, default=LIMIT_PERCENT, help="largest share in percent")
    arguments = parser.parse_args()

    macros = read_lef(arguments.lef)
    cell_area = 0.0
    hold_area = 0.0
    hold_count = 0
    unknown = set()
    for name, master in read_components(arguments.def_file):
        if master not in macros:
            unknown.add(master)
            continue
        # fill and decap cells are not logic, and memories and partitions are blocks
        if macros[master]["class"] != "CORE" and not macros[master]["class"].startswith("CORE TIE"):
            continue
        cell_area += macros[master]["area"]
        if HOLD_NAME.search(name):
            hold_area += macros[master]["area"]
            hold_count += 1
    if unknown:
        print(f"hold buffers: no LEF view of {', '.join(sorted(unknown))}")
        return 1
    if cell_area == 0:
        print(f"hold buffers: {arguments.def_file} places no standard cell")
        return 1

    share = 100.0 * hold_area / cell_area
    verdict = "pass" if share <= arguments.limit else "FAIL"
    print(f"hold buffers: {hold_count} cells, {hold_area:.1f} of {cell_area:.1f} um2 of cell area, "
          f"{share:.2f}% against {arguments.limit:g}%: {verdict}")
    return 0 if verdict == "pass" else 1


if __name__ == "__main__":
    sys.exit(main())
