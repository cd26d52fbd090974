#!/usr/bin/env python3
"""Check a hand-off folder against its level's build and write its manifest."""

import argparse
import hashlib
import itertools
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
GRADES = {"": "standard grade, clk_core 7.272 ns", "_160": "fast grade, clk_core 6.25 ns"}


def level_views(level, build, record, source, extraction):
    backend = f"{build}/{source}/backend"
    abstract = f"{build}/{source}/abstract"
    views = [
        (f"{level}.gds", "GDS merge of the final DEF", f"{backend}/final.gds", "copy"),
        (f"{level}.lef", "abstract views, slow session", f"{abstract}/{level}.lef", "copy"),
    ]
    handoff_views = f"{build}/handoff_views/{level}"
    for corner in CORNERS:
        views.append((f"{level}_{corner}.lib", f"timing view, func at {corner}, on sign-off's extraction",
                      f"{handoff_views}/{level}_{corner}.lib", "copy"))
        views.append((f"{level}_shift_{corner}.lib", f"timing view, shift at {corner}, on sign-off's extraction",
                      f"{handoff_views}/{level}_shift_{corner}.lib", "copy"))
    views.append((f"{level}.v", "finish, with scan", f"{backend}/final.v", "copy"))
    for corner, name in CORNERS.items():
        views.append((f"{level}_{corner}.spef", f"sign-off's extraction at {name}", f"{record}/{extraction}/parasitics/{name}.spef", "record"))
    for suffix, grade in GRADES.items():
        for corner in CORNERS:
            for mode in ("func", "shift"):
                name = f"{level}{suffix}_{corner}.{mode}.sdc"
                views.append((name, f"constraints, mode {mode} at {corner}, {grade}, on sign-off's extraction",
                              f"{build}/handoff_sdc/{level}/{name}", "copy"))
    return views


def same_extraction(record, extraction, others):
    """Problems where another grade's record holds another extraction than the handed-off one."""
    problems = []
    for other in others:
        for name in CORNERS.values():
            paths = [ROOT / record / folder / "parasitics" / f"{name}.spef" for folder in (extraction, other)]
            missing = [str(path) for path in paths if not path.is_file()]
            if missing:
                problems += [f"{path} is missing" for path in missing]
                continue
            with open(paths[0], "rb") as first, open(paths[1], "rb") as second:
                # each run stamps its extraction with the date of the run, so that line is left out
                lines = itertools.zip_longest((line for line in first if not line.startswith(b"*DATE ")),
                                              (line for line in second if not line.startswith(b"*DATE ")))
                if any(left != right for left, right in lines):
                    problems.append(f"{paths[1]} differs from {paths[0]}: the grades were not timed on one extraction")
    return problems


def kit_views():
    return [(name, "kit restriction", f"scripts/{name}", "input") for name in ("restrict_kit.py", "removed_cells.txt")]


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def commit():
    def git(*arguments):
        return subprocess.run(["git", *arguments], cwd=ROOT, capture_output=True, text=True, check=True).stdout.strip()
    head = git("rev-parse", "--short", "HEAD")
    if git("status", "--porcelain", "--untracked-files=no"):
        return f"{head} (tree with local changes)"
    return head


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path)
    parser.add_argument("--level", required=True, help="band_correlator, vendome_corr or kit")
    parser.add_argument("--build", default="build")
    parser.add_argument("--record", default="build/signoff", help="sign-off's output folders, one a level")
    parser.add_argument("--source", help="the build folder that the level comes from (default: the level)")
    parser.add_argument("--extraction", help="the sign-off record that the SPEF is handed off from (default: the source)")
    parser.add_argument("--same-extraction", nargs="*", default=[], metavar="RECORD",
                        help="records of the other grades, whose extraction must equal the handed-off one")
    arguments = parser.parse_args()
    source = arguments.source or arguments.level
    extraction = arguments.extraction or source

    if arguments.level == "kit":
        views = kit_views()
    else:
        views = level_views(arguments.level, arguments.build, arguments.record, source, extraction)
        database = ROOT / arguments.build / source / "backend" / "final.odb"
        if not database.is_file():
            print(f"handoff_manifest: {database} is missing", file=sys.stderr)
            return 1
        database_time = database.stat().st_mtime

    errors = [] if arguments.level == "kit" else same_extraction(arguments.record, extraction, arguments.same_extraction)
    rows = []
    for name, stage, source, kind in views:
        view = arguments.folder / name
        source_path = ROOT / source
        if not view.is_file():
            errors.append(f"{view} is missing")
            continue
        if not source_path.is_file():
            errors.append(f"{source} is missing")
            continue
        sha = digest(view)

        # Views of the build must not be older than the final database. Sign-off's
        # record is checked against the layout by content before the hand-off.
        if kind == "copy":
            for path in (view, source_path):
                if path.stat().st_mtime < database_time:
                    errors.append(f"{path} is older than {database}")
        if sha != digest(source_path):
            errors.append(f"{view} differs from {source}")
        rows.append(f"{name}\t{stage}\t{source}\t{sha}")

    manifest = arguments.folder / "manifest.tsv"
    if errors:
        manifest.unlink(missing_ok=True)
        errors.append(f"{arguments.folder}: {len(errors)} problems, no manifest written")
        print("\n".join(f"handoff_manifest: {error}" for error in errors), file=sys.stderr)
        return 1

    lines = [
        f"# generated by scripts/handoff_manifest.py for {arguments.level}",
        f"# commit {commit()}",
        "file\tstage\tsource\tsha256",
        *rows,
    ]
    manifest.write_text("\n".join(lines) + "\n")
    print(f"{manifest}: {len(rows)} files")
    return 0


if __name__ == "__main__":
    sys.exit(main())
