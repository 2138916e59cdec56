#!/usr/bin/env python3
# Listed misses of the project checks

import argparse
import re
import sys

# Exit status of a miss that signoff/pending lists at its figure or better
LISTED = 3

UNITS = ("ps", "um")
VERDICT = re.compile(r"^(?P<name>\S+): (?P<verdict>PASS|MISS) (?P<figure>-?\d+(?:\.\d+)?) (?P<unit>ps|um), "
                     r"limit (?P<limit>-?\d+(?:\.\d+)?) (?P=unit), (?P<direction>lower|higher) is better$")
ROW_FIGURE = re.compile(r"^(-?\d+(?:\.\d+)?) (ps|um)\b")


def verdict_line(name, passed, figure, unit, limit, higher, digits):
    # Write the last line of a check that ran to its own verdict
    if unit not in UNITS:
        raise ValueError(f"no unit {unit}")
    figure = round(figure, digits) + 0.0
    return (f"{name}: {'PASS' if passed else 'MISS'} {figure:.{digits}f} {unit}, limit {limit:g} {unit}, "
            f"{'higher' if higher else 'lower'} is better")


def read_verdict(name, path):
    # Find the one verdict line of the check in its log
    with open(path, errors="replace") as log:
        lines = [line.rstrip("\n") for line in log]
    candidates = [line for line in lines if line.startswith((f"{name}: PASS ", f"{name}: MISS "))]
    if not candidates:
        return None, "no verdict line"
    if len(candidates) > 1:
        return None, f"{len(candidates)} verdict lines"
    match = VERDICT.match(candidates[0])
    if not match:
        return None, f"an unparsed verdict line '{candidates[0]}'"
    return match, None


def read_rows(name, path):
    rows = []
    with open(path) as pending:
        for number, line in enumerate(pending, 1):
            words = line.split(None, 1)
            if words and words[0] == name:
                rows.append((number, words[1].strip() if len(words) > 1 else ""))
    return rows


def judge(arguments):
    name = arguments.name
    try:
        verdict, problem = read_verdict(name, arguments.log)
    except OSError as error:
        print(f"ci: {name} left no log: {error}")
        return 1
    if verdict is None:
        print(f"ci: {name} ended with exit status {arguments.status} and {problem}"
              + (", so it did not run to its own verdict" if problem == "no verdict line" else ""))
        return 1
    figure = float(verdict["figure"])
    unit = verdict["unit"]
    higher = verdict["direction"] == "higher"
    reading = f"{verdict['figure']} {unit} (limit {verdict['limit']} {unit}, {verdict['direction']} is better)"

    # Hold the verdict to the exit status
    if (verdict["verdict"] == "PASS") != (arguments.status == 0):
        print(f"ci: {name} ended with exit status {arguments.status} but its verdict line reads "
              f"{verdict['verdict']} {reading}")
        return 1

    try:
        rows = read_rows(name, arguments.pending)
    except OSError as error:
        print(f"ci: cannot read {arguments.pending}: {error}")
        return 1
    if len(rows) > 1:
        print(f"ci: {name} has {len(rows)} rows in {arguments.pending} (lines "
              f"{', '.join(str(number) for number, _ in rows)})")
        return 1

    # Report a pass, and a row that no longer has a miss under it
    if verdict["verdict"] == "PASS":
        if rows:
            print(f"ci: {name} passed at {reading}, but {arguments.pending} still lists it on line {rows[0][0]}; "
                  f"the row is stale and must be removed")
        else:
            print(f"ci: {name} passed at {reading}")
        return 0

    # Compare the miss with its row
    if not rows:
        print(f"ci: {name} missed at {reading}, and {arguments.pending} has no row for it")
        return 1
    number, reason = rows[0]
    match = ROW_FIGURE.match(reason)
    if not match:
        print(f"ci: {name} missed at {reading}, and its row on line {number} of {arguments.pending} does not "
              f"begin with a figure in ps or um: '{reason[:60]}'")
        return 1
    listed, listed_unit = float(match.group(1)), match.group(2)
    if listed_unit != unit:
        print(f"ci: {name} missed at {reading}, and its row on line {number} of {arguments.pending} gives "
              f"{match.group(0)}, in another unit")
        return 1
    if (figure < listed) if higher else (figure > listed):
        print(f"ci: {name} missed at {reading}, worse than the {match.group(0)} that {arguments.pending} lists "
              f"on line {number}")
        return 1
    print(f"ci: {name} missed at {reading}, listed at {match.group(0)} in {arguments.pending}: {reason}")
    return LISTED


def main():
    parser = argparse.ArgumentParser(description="Compare a project check's verdict line with its row in "
                                                 "signoff/pending.")
    parser.add_argument("--name", required=True, help="check, as the row's key and the verdict line name it")
    parser.add_argument("--status", type=int, required=True, help="exit status of the check")
    parser.add_argument("--log", required=True)
    parser.add_argument("--pending", default="signoff/pending")
    return judge(parser.parse_args())


if __name__ == "__main__":
    sys.exit(main())
