#!/usr/bin/env python3
# Derated check arcs of a timing view
import argparse
import re
import sys

# Arcs that a reader of the view cannot derate, since derates reach only delay arcs
CHECK_TYPES = re.compile(r"^(setup|hold|recovery|removal|skew|nochange|non_seq)_\w+$|^(min_pulse_width|minimum_period)$")
NUMBER = re.compile(r"-?\d+(\.\d+)?([eE][-+]?\d+)?")
TIMING_TYPE = re.compile(r"^\s*timing_type\s*:\s*(\w+)\s*;")
GROUP_START = re.compile(r"^\s*timing\s*\(\s*\)\s*\{")


class Mismatch(Exception):
    pass


def shape(line):
    return NUMBER.sub("#", line)


def group_end(lines, start):
    depth = 0
    for index in range(start, len(lines)):
        depth += lines[index].count("{") - lines[index].count("}")
        if depth == 0:
            return index
    raise Mismatch(f"timing group at line {start + 1} is not closed")


def merge(plain, derated):
    if len(plain) != len(derated):
        raise Mismatch(f"the views differ in length ({len(plain)} and {len(derated)} lines)")
    merged = []
    counts = {"groups": 0, "checks": 0, "changed": 0}
    index = 0
    while index < len(plain):
        line = plain[index]
        if not GROUP_START.match(line):
            if line != derated[index]:
                raise Mismatch(f"line {index + 1} differs outside a timing group")
            merged.append(line)
            index += 1
            continue

        # Take one timing group from the view that its type belongs to
        end = group_end(plain, index)
        block, other = plain[index:end + 1], derated[index:end + 1]
        for offset, (left, right) in enumerate(zip(block, other)):
            if shape(left) != shape(right):
                raise Mismatch(f"line {index + offset + 1} differs in more than its numbers")
        types = [match.group(1) for match in map(TIMING_TYPE.match, block) if match]
        if len(types) != 1:
            raise Mismatch(f"timing group at line {index + 1} has {len(types)} timing types")
        counts["groups"] += 1
        if CHECK_TYPES.match(types[0]):
            counts["checks"] += 1
            counts["changed"] += block != other
            merged.extend(other)
        else:
            merged.extend(block)
        index = end + 1
    return merged, counts


def main():
    parser = argparse.ArgumentParser(description="Copy a timing view, with its check arcs from a view written "
                                     "with the mode's derates")
    parser.add_argument("--plain", required=True, help="view written without derates")
    parser.add_argument("--derated", required=True, help="the same view written with the mode's derates")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        with open(args.plain) as source:
            plain = source.read().splitlines()
        with open(args.derated) as source:
            derated = source.read().splitlines()
        merged, counts = merge(plain, derated)
    except (OSError, Mismatch) as error:
        print(f"view_checks: FAIL: {error}")
        return 1
    print(f"view_checks: {counts['checks']} check arcs of {counts['groups']} timing groups taken from "
          f"{args.derated}, {counts['changed']} of them changed by the derates")
    if not counts["checks"]:
        print("view_checks: FAIL: the view has no check arcs")
        return 1
    if not counts["changed"]:
        print("view_checks: FAIL: no check arc differs, so the derates were not applied")
        return 1
    with open(args.out, "w") as target:
        target.write("\n".join(merged) + "\n")
    print(f"view_checks: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
