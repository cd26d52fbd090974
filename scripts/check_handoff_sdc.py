#!/usr/bin/env python3
"""Compare the slack of the handed-off constraints with the sign-off record."""

import argparse
import hashlib
import json
import re
import sys
from pathlib import Path

CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
TOLERANCE_NS = 0.001


def record_of_layout(record, source, build):
    """The record's figures, if it was made on this layout."""
    report = json.loads(record.read_text())
    layout = f"build/{source}/backend/final.def"
    signed = report.get("inputs", {}).get(layout)
    current = hashlib.sha256((Path(build) / source / "backend" / "final.def").read_bytes()).hexdigest()
    if signed != current:
        raise ValueError(f"{record} was made on another {layout} than the one in {build}: sign off this layout first")
    return report["figures"]


def session(log):
    """Worst setup and hold of one timing session, and what went wrong in it."""
    if not log.is_file():
        return None, [f"{log} is missing"]
    text = log.read_text(errors="replace")
    problems = []
    reading = re.search(r"^constraints: .*?$(.*?)^constraints read$", text, re.M | re.S)
    if not reading:
        problems.append(f"{log}: the constraints were not read to the end")
    else:
        for line in reading.group(1).splitlines():
            if re.search(r"warning|error", line, re.I):
                problems.append(f"{log}: {line.strip()}")
    found = re.search(r"^handoff slack \S+ \S+ \S+: setup (\S+) ns, hold (\S+) ns$", text, re.M)
    if not found:
        problems.append(f"{log}: no slack line")
        return None, problems
    return (float(found.group(1)), float(found.group(2))), problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--grade", default="", help="the grade that the record and the constraints are of, for the messages")
    parser.add_argument("--record", type=Path, required=True, help="the level's report.json")
    parser.add_argument("--build", default="build")
    parser.add_argument("--logs", type=Path, help="folder of MODE_CORNER.log, one session on the handed-off files each")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=list(CORNERS))
    parser.add_argument("--source", help="the build folder that the level's layout comes from (default: the level)")
    arguments = parser.parse_args()

    try:
        figures = record_of_layout(arguments.record, arguments.source or arguments.level, arguments.build)
    except (OSError, KeyError, ValueError) as error:
        print(f"check_handoff_sdc: {error}", file=sys.stderr)
        return 1
    if arguments.logs is None:
        print(f"{arguments.record}: made on this layout of {arguments.level}")
        return 0
    label = f"{arguments.level} {arguments.grade}".strip()

    failures = []
    rows = []
    for mode in arguments.modes:
        for corner in arguments.corners:
            name = f"{mode}_{corner}"
            signed = [figures.get(f"{side}_slack_{mode}_{CORNERS[corner]}_ns") for side in ("setup", "hold")]
            if None in signed:
                failures.append(f"{arguments.record} holds no slack of {mode} at {CORNERS[corner]}")
                continue
            fresh, problems = session(arguments.logs / f"{name}.log")
            failures += problems
            if fresh is None:
                continue
            for side, before, after in zip(("setup", "hold"), signed, fresh):
                if abs(after - before) > TOLERANCE_NS:
                    failures.append(f"{label} {mode} {corner} {side}: {after:.6f} ns against {before:.6f} ns signed off")
            rows.append((mode, corner, signed[0], fresh[0], signed[1], fresh[1]))

    print(f"{label}: worst slack in ns, signed off against the handed-off files alone")
    print(f"{'mode':6} {'corner':6} {'setup':>9} {'fresh':>9} {'diff':>7} {'hold':>9} {'fresh':>9} {'diff':>7}")
    for mode, corner, setup, fresh_setup, hold, fresh_hold in rows:
        print(f"{mode:6} {corner:6} {setup:9.6f} {fresh_setup:9.6f} {fresh_setup - setup:+7.4f}"
              f" {hold:9.6f} {fresh_hold:9.6f} {fresh_hold - hold:+7.4f}")
    if failures:
        print("\n".join(f"check_handoff_sdc: {failure}" for failure in failures), file=sys.stderr)
        print(f"{label}: handed-off constraints FAIL ({len(failures)} problems)")
        return 1
    print(f"{label}: handed-off constraints pass, every slack within {TOLERANCE_NS * 1000:.0f} ps of the record")
    return 0


if __name__ == "__main__":
    sys.exit(main())
