#!/usr/bin/env python3
# Agreement of a level's Liberty view with its own timing at the ports
import argparse
import re
import sys
from collections import defaultdict

from listed_miss import verdict_line


class Unreadable(Exception):
    pass


def read_slacks(path):
    slacks = {}
    with open(path) as source:
        lines = source.read().splitlines()
    if not lines or not lines[0].startswith("reference "):
        raise Unreadable(f"{path} has no reference line")
    for number, line in enumerate(lines[1:], start=2):
        words = line.split()
        if len(words) != 4 or words[1] not in ("input", "output") or words[2] not in ("max", "min"):
            raise Unreadable(f"{path}:{number}: cannot read '{line}'")
        try:
            slacks[(words[0], words[2])] = (words[1], None if words[3] == "none" else float(words[3]))
        except ValueError:
            raise Unreadable(f"{path}:{number}: cannot read '{line}'")
    if not slacks:
        raise Unreadable(f"{path} has no port")
    return slacks


def compare(own_file, view_file, label, tolerance, pessimism):
    # Judge one run, giving its verdict, its worst optimism and whether every fault is an optimistic port
    try:
        own = read_slacks(own_file)
        view = read_slacks(view_file)
    except (OSError, Unreadable) as error:
        print(f"view agreement: FAIL: {error}")
        return False, None, False

    faults = []
    other_faults = 0
    groups = defaultdict(list)
    for key, (kind, slack) in sorted(own.items()):
        port, delay = key
        if key not in view:
            faults.append(f"{port} {delay}: not in the view's timing")
            other_faults += 1
            continue
        other = view[key][1]
        if (slack is None) != (other is None):
            faults.append(f"{port} {delay}: timed on one side only")
            other_faults += 1
            continue
        if slack is None:
            continue
        difference = other - slack
        groups[(re.sub(r"\[\d+\]$", "", port), kind, delay)].append((difference, port))

        # A view may read a little pessimistic: an output's arc takes the cell derate on its wires, and a
        # check arc is a table of the pin's slew
        if difference > tolerance or difference < -pessimism:
            faults.append(f"{port} {delay}: view {other:.2f} ps against own {slack:.2f} ps")
            other_faults += difference < -pessimism

    print(f"view agreement {label}: {len(own)} port slacks, view minus own, ps")
    for (group, kind, delay), values in sorted(groups.items()):
        values.sort()
        print(f"  {group:16s} {kind:6s} {'setup' if delay == 'max' else 'hold ':5s} {len(values):5d} ports "
              f"{values[0][0]:+7.2f} to {values[-1][0]:+7.2f}")
    if not groups:
        faults.append("no port was timed on both sides")
        other_faults += 1
    for fault in faults[:20]:
        print(f"view agreement: FAIL: {fault}")
    worst = max((values[-1][0] for values in groups.values()), default=None)
    if faults:
        print(f"view agreement {label}: FAIL, {len(faults)} faults")
        return False, worst, not other_faults
    print(f"view agreement {label}: PASS, every port from {pessimism} ps more pessimistic to "
          f"{tolerance} ps more optimistic in the view")
    return True, worst, True


def main():
    parser = argparse.ArgumentParser(description="Compare the port slacks of a view in a wrapper with the level's own")
    parser.add_argument("--own")
    parser.add_argument("--view")
    parser.add_argument("--label", default="")
    parser.add_argument("--run", nargs=3, action="append", metavar=("OWN", "VIEW", "LABEL"),
                        help="one run of several, instead of --own, --view and --label")
    parser.add_argument("--name", help="check that the runs make up, to end with its verdict line")
    parser.add_argument("--tolerance", type=float, default=2.0, help="ps that a port may read more optimistic")
    parser.add_argument("--pessimism", type=float, default=5.0, help="ps that a port may read more pessimistic")
    args = parser.parse_args()
    if bool(args.run) == bool(args.own or args.view):
        parser.error("give either --own and --view, or one --run or more")
    runs = args.run or [(args.own, args.view, args.label)]
    if None in runs[0]:
        parser.error("--own needs --view")

    results = [compare(own, view, label, args.tolerance, args.pessimism) for own, view, label in runs]

    # Give the most optimistic port of every run as the figure, when optimism is all that missed
    if args.name:
        if all(worst is not None and judged for _, worst, judged in results):
            print(verdict_line(args.name, all(passed for passed, _, _ in results),
                               max(worst for _, worst, _ in results), "ps", args.tolerance, False, 2))
        else:
            print(f"{args.name}: no verdict line, since a run could not be read or missed on more than "
                  f"optimism")
    return 0 if all(passed for passed, _, _ in results) else 1


if __name__ == "__main__":
    sys.exit(main())
