#!/usr/bin/env python3
# Copy of a timing view with faster delay arcs, a bad input for the view agreement check
import argparse
import re
import sys

GROUP_START = re.compile(r"^\s*timing\s*\(\s*\)\s*\{")
TIMING_TYPE = re.compile(r"^\s*timing_type\s*:\s*(\w+)\s*;")
DELAY_TABLE = re.compile(r"^\s*cell_(rise|fall)\s*\(")


def faster(line, step):
    return re.sub(r"-?\d+(\.\d+)?", lambda match: f"{float(match.group(0)) - step:.2f}", line)


def main():
    parser = argparse.ArgumentParser(description="Take a number of ps off every clock-to-output delay table")
    parser.add_argument("--view", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--ps", type=float, required=True)
    args = parser.parse_args()

    with open(args.view) as source:
        lines = source.read().splitlines()
    changed = 0
    index = 0
    while index < len(lines):
        if not GROUP_START.match(lines[index]):
            index += 1
            continue
        depth, end = 0, index
        for end in range(index, len(lines)):
            depth += lines[end].count("{") - lines[end].count("}")
            if depth == 0:
                break
        types = [match.group(1) for match in map(TIMING_TYPE.match, lines[index:end + 1]) if match]
        if types == ["rising_edge"]:
            in_table = False
            for row in range(index, end + 1):
                if DELAY_TABLE.match(lines[row]):
                    in_table = True
                elif in_table and "values" in lines[row] or in_table and lines[row].lstrip().startswith('"'):
                    lines[row] = faster(lines[row], args.ps)
                    changed += 1
                if in_table and lines[row].strip() == "}":
                    in_table = False
        index = end + 1
    if not changed:
        print(f"fast_view: FAIL: {args.view} has no clock-to-output table")
        return 1
    with open(args.out, "w") as target:
        target.write("\n".join(lines) + "\n")
    print(f"fast_view: {changed} table rows of {args.view} made {args.ps} ps faster into {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
