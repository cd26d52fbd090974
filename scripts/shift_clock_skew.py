#!/usr/bin/env python3
import argparse
import re
import sys

CLOCKS = ("clk_core", "clk_adc", "clk_reg")
DIRECTIONS = ("later", "earlier")

LIMIT = re.compile(r"limit (\S+) (\S+) +(later|earlier) +(-?[\d.]+) +(-?[\d.]+)  (setup|hold) (\S+) to (\S+), (.+)$")
NO_PATH = re.compile(r"limit (\S+) (\S+) +(later|earlier) +none +none  no path crosses$")
ALLOWANCE = re.compile(r"allowance (\S+) (\S+) +(later|earlier) +([\d.]+) ns: slack +(-?[\d.]+) ns (pass|FAIL)$")
VERDICT = re.compile(r"shift clock skew (\S+) (\S+): .*: (pass|FAIL.*)$")


def read_log(path, grade):
    limits = {}
    allowances = []
    verdicts = []
    errors = []
    try:
        with open(path) as log:
            lines = log.read().splitlines()
    except OSError as error:
        return None, [], [], [f"{path}: {error.strerror}"]
    for line in lines:
        if line.startswith("limit "):
            match = LIMIT.match(line) or NO_PATH.match(line)
            if not match:
                errors.append(f"{path}: unparsed line: {line}")
                continue
            corner, clock, direction = match.group(1, 2, 3)
            if clock not in CLOCKS or (clock, direction) in limits:
                errors.append(f"{path}: unexpected row: {line}")
                continue
            if match.re is NO_PATH:
                limits[clock, direction] = (None, "no path crosses")
            else:
                binding = f"{match.group(6)} {match.group(7)} to {match.group(8)}, {match.group(9)}"
                limits[clock, direction] = (float(match.group(4)), binding)
        elif line.startswith("allowance "):
            match = ALLOWANCE.match(line)
            if not match:
                errors.append(f"{path}: unparsed line: {line}")
                continue
            allowances.append(match.groups())
        elif line.startswith("shift clock skew "):
            match = VERDICT.match(line)
            if not match:
                errors.append(f"{path}: unparsed line: {line}")
                continue
            if match.group(1) != grade:
                errors.append(f"{path}: timed at the {match.group(1)} grade, not the {grade}")
            verdicts.append(match.group(3))
        elif line.startswith(("Error", "Warning: unknown")):
            errors.append(f"{path}: {line}")
    if len(verdicts) != 1:
        errors.append(f"{path}: {len(verdicts)} verdict lines, the session did not finish")
    elif verdicts[0] != "pass":
        errors.append(f"{path}: {verdicts[0]}")
    missing = [f"{clock} {direction}" for clock in CLOCKS for direction in DIRECTIONS if (clock, direction) not in limits]
    if missing:
        errors.append(f"{path}: no limit for {', '.join(missing)}")
    return limits, allowances, verdicts, errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("logs", nargs="+", metavar="CORNER=LOG")
    parser.add_argument("--grade", required=True, help="standard or fast, as the logs name it")
    parser.add_argument("--allowances", type=int, default=6, help="allowance rows each log must hold")
    args = parser.parse_args()

    corners = []
    results = {}
    errors = []
    for item in args.logs:
        corner, _, path = item.partition("=")
        if not path:
            sys.exit(f"shift_clock_skew: give CORNER=LOG, not {item}")
        limits, allowances, _, found = read_log(path, args.grade)
        errors += found
        if limits is not None and len(allowances) != args.allowances:
            errors.append(f"{path}: {len(allowances)} allowance rows, not {args.allowances}")
        corners.append(corner)
        results[corner] = (limits or {}, allowances)

    print(f"largest clock pin skew that shift holds at the {args.grade} grade, one pin moved against the other two (ns)")
    print(f"{'clock':<9} {'moved':<8} " + " ".join(f"{corner:>7}" for corner in corners) + "  binding path")
    for clock in CLOCKS:
        for direction in DIRECTIONS:
            cells = []
            bindings = []
            for corner in corners:
                limit, binding = results[corner][0].get((clock, direction), (None, "missing"))
                cells.append(f"{limit:7.3f}" if limit is not None else f"{'none':>7}")
                bindings.append(f"{corner}: {binding}")
            print(f"{clock:<9} {direction:<8} " + " ".join(cells) + "  " + bindings[0])
            for binding in bindings[1:]:
                print(" " * (20 + 8 * len(corners)) + binding)

    print()
    for corner in corners:
        for _, clock, direction, skew, slack, verdict in results[corner][1]:
            print(f"allowance {corner} {clock} {direction} {skew} ns: slack {slack} ns {verdict}")

    for error in errors:
        print(f"shift_clock_skew: {error}")
    print(f"shift clock skew {args.grade}:", "FAIL" if errors else "pass")
    sys.exit(1 if errors else 0)


if __name__ == "__main__":
    main()
