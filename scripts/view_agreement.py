#!/usr/bin/env python3
# Agreement of a level's Liberty view with its own timing at the ports
import argparse
import re
import sys
from collections import defaultdict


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


def main():
    parser = argparse.ArgumentParser(description="Compare the port slacks of a view in a wrapper with the level's own")
    parser.add_argument("--own", required=True)
    parser.add_argument("--view", required=True)
    parser.add_argument("--tolerance", type=float, default=2.0, help="ps that a port may read more optimistic")
    parser.add_argument("--pessimism", type=float, default=5.0, help="ps that a port may read more pessimistic")
    parser.add_argument("--label", default="")
    args = parser.parse_args()

    try:
        own = read_slacks(args.own)
        view = read_slacks(args.view)
    except (OSError, Unreadable) as error:
        print(f"view agreement: FAIL: {error}")
        return 1

    faults = []
    groups = defaultdict(list)
    for key, (kind, slack) in sorted(own.items()):
        port, delay = key
        if key not in view:
            faults.append(f"{port} {delay}: not in the view's timing")
            continue
        other = view[key][1]
        if (slack is None) != (other is None):
            faults.append(f"{port} {delay}: timed on one side only")
            continue
        if slack is None:
            continue
        difference = other - slack
        groups[(re.sub(r"\[\d+\]$", "", port), kind, delay)].append((difference, port))

        # A view may read a little pessimistic: an output's arc takes the cell derate on its wires, and a
        # check arc is a table of the pin's slew
        if difference > args.tolerance or difference < -args.pessimism:
            faults.append(f"{port} {delay}: view {other:.2f} ps against own {slack:.2f} ps")

    print(f"view agreement {args.label}: {len(own)} port slacks, view minus own, ps")
    for (group, kind, delay), values in sorted(groups.items()):
        values.sort()
        print(f"  {group:16s} {kind:6s} {'setup' if delay == 'max' else 'hold ':5s} {len(values):5d} ports "
              f"{values[0][0]:+7.2f} to {values[-1][0]:+7.2f}")
    if not groups:
        faults.append("no port was timed on both sides")
    for fault in faults[:20]:
        print(f"view agreement: FAIL: {fault}")
    if faults:
        print(f"view agreement {args.label}: FAIL, {len(faults)} faults")
        return 1
    print(f"view agreement {args.label}: PASS, every port from {args.pessimism} ps more pessimistic to "
          f"{args.tolerance} ps more optimistic in the view")
    return 0


if __name__ == "__main__":
    sys.exit(main())
