#!/usr/bin/env python3
"""Rewrite a stage's stamp only when the content of its inputs changes."""

import argparse
import hashlib
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stamp", type=Path)
    parser.add_argument("files", nargs="*", type=Path)
    parser.add_argument("--text", action="append", default=[], help="settings that count as an input")
    arguments = parser.parse_args()

    rows = []
    for path in arguments.files:
        if not path.is_file():
            print(f"input_hash: {path} is missing", file=sys.stderr)
            return 1
        rows.append(f"{hashlib.sha256(path.read_bytes()).hexdigest()}  {path}")
    for number, text in enumerate(arguments.text):
        rows.append(f"{hashlib.sha256(text.encode()).hexdigest()}  (setting {number}) {' '.join(text.split())}")
    total = hashlib.sha256("\n".join(rows).encode()).hexdigest()
    content = f"{total}\n" + "".join(f"{row}\n" for row in rows)

    if arguments.stamp.is_file() and arguments.stamp.read_text() == content:
        return 0
    arguments.stamp.parent.mkdir(parents=True, exist_ok=True)
    arguments.stamp.write_text(content)
    print(f"{arguments.stamp}: inputs changed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
