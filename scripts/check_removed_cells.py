#!/usr/bin/env python3
"""Fail if a netlist, DEF or database instantiates a barred cell."""

import argparse
import gzip
import re
import subprocess
import sys
import tempfile
from pathlib import Path

HERE = Path(__file__).resolve().parent

COMMENTS = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
INSTANCE = re.compile(r"\s*(\\\S+|[A-Za-z_][\w$]*)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*(?:\[[^\]]*\]\s*)?\(")
COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)")


def read_list(path):
    names = set()
    for line in Path(path).read_text().splitlines():
        line = line.split("#", 1)[0].strip()
        if line:
            names.add(line)
    return names


def read_text(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt", errors="replace") as handle:
        return handle.read()


def verilog_instances(text):
    """Yield (line, cell, instance) of each module instance."""
    text = COMMENTS.sub(lambda found: "\n" * found.group().count("\n"), text)
    line = 1
    start = 0
    for end in re.finditer(r";", text):
        statement = text[start:end.start()]
        found = INSTANCE.match(statement)
        if found and found.group(1) not in ("module", "macromodule", "primitive", "input", "output", "inout", "wire", "assign"):
            offset = len(statement) - len(statement.lstrip())
            yield line + statement.count("\n", 0, offset), found.group(1).lstrip("\\"), found.group(2).lstrip("\\")
        line += statement.count("\n")
        start = end.end()


def def_instances(text):
    inside = False
    for number, row in enumerate(text.splitlines(), 1):
        words = row.split()
        if not words:
            continue
        if words[0] == "COMPONENTS":
            inside = True
        elif words[:2] == ["END", "COMPONENTS"]:
            inside = False
        elif inside:
            found = COMPONENT.match(row.strip())
            if found:
                yield number, found.group(2), found.group(1)


def scan(path, removed, odb_to_def):
    kind = path.name[:-3] if path.suffix == ".gz" else path.name
    if kind.endswith(".odb"):
        if not odb_to_def:
            raise RuntimeError(f"{path}: a database needs --odb-to-def")
        with tempfile.TemporaryDirectory() as folder:
            written = Path(folder) / "design.def"
            command = odb_to_def.format(odb=path, out=written)
            result = subprocess.run(command, shell=True, capture_output=True, text=True)
            if result.returncode or not written.exists():
                raise RuntimeError(f"{path}: no DEF written ({result.stderr.strip()[-200:]})")
            rows = list(def_instances(written.read_text(errors="replace")))
    elif kind.endswith(".def"):
        rows = list(def_instances(read_text(path)))
    elif kind.endswith((".v", ".sv")):
        rows = list(verilog_instances(read_text(path)))
    else:
        raise RuntimeError(f"{path}: not a netlist, DEF or database")
    found = [(line, cell, instance) for line, cell, instance in rows if cell in removed]
    return len(rows), found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("files", nargs="*", type=Path, help="netlists (.v), DEF or .odb files, optionally gzipped")
    parser.add_argument("--cells", default=str(HERE / "removed_cells.txt"), help="list of barred cells")
    parser.add_argument("--odb-to-def", default="", help="command that writes {out} as DEF from the database {odb}")
    parser.add_argument("--allow-empty", action="store_true", help="pass when no file is given")
    arguments = parser.parse_args()

    removed = read_list(arguments.cells)
    if not arguments.files and not arguments.allow_empty:
        print("check_removed_cells: no file to check", file=sys.stderr)
        return 2

    failures = 0
    errors = 0
    for path in arguments.files:
        try:
            count, found = scan(path, removed, arguments.odb_to_def)
        except (OSError, RuntimeError) as error:
            print(f"ERROR {error}")
            errors += 1
            continue
        for line, cell, instance in found:
            print(f"{path}:{line}: instance {instance} is the removed cell {cell}")
        failures += len(found)
        print(f"{'FAIL' if found else 'ok  '} {path}: {count} instances, {len(found)} of removed cells")

    print(f"{len(arguments.files)} files checked, {failures} removed-cell instances, {errors} unreadable")
    if errors:
        return 2
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
