#!/usr/bin/env python3
"""Print the RTL files of a design description, optionally without another level's own files."""

import argparse
import json
import re
import sys
from pathlib import Path


def declared(path):
    return re.findall(r"^\s*(?:module|package|interface)\s+(\w+)", Path(path).read_text(), re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", type=Path)
    parser.add_argument("--without", type=Path, help="a lower level's description, whose top is left as a black box")
    arguments = parser.parse_args()

    files = json.loads(arguments.design.read_text())["files"]
    if arguments.without:
        lower = json.loads(arguments.without.read_text())
        below = set(lower["files"])
        kept = [path for path in files if path not in below]

        # a lower-level file stays only if what it declares is used by a file that stays
        waiting = [path for path in files if path in below and lower["top"] not in declared(path)]
        changed = True
        while changed:
            changed = False
            text = "\n".join(Path(path).read_text() for path in kept)
            for path in list(waiting):
                if any(re.search(rf"\b{name}\b", text) for name in declared(path)):
                    kept.append(path)
                    waiting.remove(path)
                    changed = True
        files = [path for path in files if path in kept]
    print(" ".join(files))
    return 0


if __name__ == "__main__":
    sys.exit(main())
