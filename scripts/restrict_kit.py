#!/usr/bin/env python3
"""Write build-time copies of the standard-cell views without the barred cells."""

import argparse
import os
import re
import shutil
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent


class KitError(Exception):
    pass


def read_list(path):
    names = []
    for line in Path(path).read_text().splitlines():
        line = line.split("#", 1)[0].strip()
        if line:
            names.append(line)
    if len(set(names)) != len(names):
        raise KitError(f"{path} names a cell twice")
    return names


# liberty: cell groups directly inside the library group

def liberty_cells(text):
    """Yield (name, first_char, last_char) of each cell group at the top of the library."""
    depth = 0
    statement = 0
    opens = []
    tokens = re.compile(r'/\*|"|[{};]')
    index = 0
    while True:
        found = tokens.search(text, index)
        if not found:
            break
        index = found.end()
        token = found.group()
        if token == "/*":
            close = text.find("*/", index)
            if close < 0:
                raise KitError("unterminated comment")
            index = close + 2
        elif token == '"':
            close = re.compile(r'(?:[^"\\]|\\.)*"', re.S).match(text, index)
            if not close:
                raise KitError("unterminated string")
            index = close.end()
        elif token == "{":
            opens.append(statement)
            depth += 1
            statement = index
        elif token == "}":
            depth -= 1
            if depth < 0:
                raise KitError("unbalanced braces")
            start = opens.pop()
            if depth == 1:
                header = text[start:index]
                named = re.match(r'\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', header)
                if named:
                    first = start + len(header) - len(header.lstrip())
                    yield named.group(1), first, index - 1
            statement = index
        else:
            statement = index
    if depth != 0:
        raise KitError("unbalanced braces")


def line_of(text, offset):
    return text.count("\n", 0, offset)


def liberty_spans(lines):
    text = "".join(lines)
    spans = {}
    for name, first, last in liberty_cells(text):
        line_end = text.find("\n", last)
        if text[last + 1:line_end if line_end >= 0 else len(text)].strip():
            raise KitError(f"cell {name} does not end its line")
        if text[text.rfind("\n", 0, first) + 1:first].strip():
            raise KitError(f"cell {name} does not begin its line")
        if name in spans:
            raise KitError(f"cell {name} appears twice")
        spans[name] = (line_of(text, first), line_of(text, last))
    return spans


# line-based views: a start line and an end line for each cell

def line_spans(lines, start_pattern, end_pattern):
    spans = {}
    open_name = None
    for number, line in enumerate(lines):
        if open_name is None:
            found = re.match(start_pattern, line)
            if found:
                open_name, first = found.group(1), number
        else:
            found = re.match(end_pattern, line)
            if found and (not found.lastindex or found.group(1) == open_name):
                if open_name in spans:
                    raise KitError(f"cell {open_name} appears twice")
                spans[open_name] = (first, number)
                open_name = None
            elif re.match(start_pattern, line):
                raise KitError(f"cell {open_name} has no end before line {number + 1}")
    if open_name is not None:
        raise KitError(f"cell {open_name} has no end")
    return spans


VIEWS = {
    "liberty": {
        "spans": liberty_spans,
        "comment": lambda line: line.lstrip().startswith(("/*", "*", "//")),
    },
    "lef": {
        "spans": lambda lines: line_spans(lines, r"\s*MACRO\s+(\S+)\s*$", r"\s*END\s+(\S+)\s*$"),
        "comment": lambda line: line.lstrip().startswith("#"),
    },
    "verilog": {
        "spans": lambda lines: line_spans(lines, r"\s*module\s+(\w+)\b", r"\s*endmodule\b"),
        "comment": lambda line: line.lstrip().startswith(("//", "`")),
    },
    "spice": {
        "spans": lambda lines: line_spans(lines, r"(?i)\.subckt\s+(\S+)", r"(?i)\.ends\b"),
        "comment": lambda line: line.lstrip().startswith("*") and not line.lstrip().startswith("*."),
    },
}


def removal_span(lines, name, span, is_comment):
    """Widen a cell's span to its own comment header and trailer."""
    first, last = span

    # header: the paragraph of comments just above, if it names the cell
    above = first
    while above > 0 and not lines[above - 1].strip():
        above -= 1
    top = above
    while top > 0 and lines[top - 1].strip() and is_comment(lines[top - 1]):
        top -= 1
    paragraph = lines[top:above]
    starts_clean = top == 0 or not lines[top - 1].strip()
    if paragraph and starts_clean and any(re.search(rf"\b{re.escape(name)}\b", line) for line in paragraph):
        first = top

    # trailer: comments right below, then blank lines
    while last + 1 < len(lines) and lines[last + 1].strip() and is_comment(lines[last + 1]):
        last += 1
    while last + 1 < len(lines) and not lines[last + 1].strip():
        last += 1
    return first, last


def restrict(source, target, kind, removed):
    view = VIEWS[kind]
    lines = Path(source).read_text().splitlines(keepends=True)
    spans = view["spans"](lines)
    missing = [name for name in removed if name not in spans]
    if missing:
        raise KitError(f"{source}: no cell {', '.join(missing)}")

    dropped = set()
    for name in removed:
        first, last = removal_span(lines, name, spans[name], view["comment"])
        dropped.update(range(first, last + 1))
    kept_lines = [line for number, line in enumerate(lines) if number not in dropped]
    Path(target).write_text("".join(kept_lines))

    # every other cell must come through unchanged
    written = view["spans"](kept_lines)
    expected = sorted(set(spans) - set(removed))
    if sorted(written) != expected:
        extra = sorted(set(written) - set(expected))
        lost = sorted(set(expected) - set(written))
        raise KitError(f"{target}: cells lost {lost}, cells left over {extra}")
    for name in expected:
        before = lines[spans[name][0]:spans[name][1] + 1]
        after = kept_lines[written[name][0]:written[name][1] + 1]
        if before != after:
            raise KitError(f"{target}: cell {name} changed")
    return len(spans), len(written)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="folder for the restricted views")
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", "/opt/pdk"))
    parser.add_argument("--cells", default=str(HERE / "removed_cells.txt"), help="list of barred cells")
    arguments = parser.parse_args()

    removed = read_list(arguments.cells)
    library = Path(arguments.pdk_root) / "ihp-sg13g2" / "libs.ref" / "sg13g2_stdcell"
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    jobs = [(path, "liberty") for path in sorted((library / "lib").glob("*.lib"))]
    if not jobs:
        raise KitError(f"no Liberty under {library / 'lib'}")
    jobs += [
        (library / "lef" / "sg13g2_stdcell.lef", "lef"),
        (library / "verilog" / "sg13g2_stdcell.v", "verilog"),
        (library / "cdl" / "sg13g2_stdcell.cdl", "spice"),
        (library / "spice" / "sg13g2_stdcell.spice", "spice"),
    ]
    unchanged = [library / "lef" / "sg13g2_tech.lef", library / "verilog" / "sg13g2_udp.v"]

    report = [f"removed {len(removed)} cells: {' '.join(removed)}"]
    for source, kind in jobs:
        target = out / source.name
        total, kept = restrict(source, target, kind, removed)
        report.append(f"{source.name}: {total} cells read, {total - kept} removed, {kept} kept unchanged")
    for source in unchanged:
        shutil.copyfile(source, out / source.name)
        report.append(f"{source.name}: copied")
    (out / "removed_cells.txt").write_text("".join(f"{name}\n" for name in removed))
    (out / "kit_report.txt").write_text("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    try:
        main()
    except KitError as error:
        print(f"restrict_kit: {error}", file=sys.stderr)
        sys.exit(1)
