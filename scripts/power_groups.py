#!/usr/bin/env python3
# Power of registers and clock tree

import argparse
import csv
import re
import sys
import tomllib

# Registers, latches and clock gates by cell, clock tree buffers by the tree builder's instance names
REGISTER_CELL = re.compile(r"^(SDF|DFF|DHL|DLL|ICG)")
TREE_INSTANCE = re.compile(r"^(clkbuf_|clkload|clock_trunk|clock_tree_split)")
COLUMNS = ("instance", "cell", "total_w")


def main():
    parser = argparse.ArgumentParser(description="Share of a level's power in its registers and clock tree, "
                                                 "from sign-off's per-instance power table.")
    parser.add_argument("table", help="power/instances.tsv of a sign-off run")
    parser.add_argument("config", help="the level's sign-off configuration, whose [power] macro_mw sign-off adds "
                                           "for each SRAM")
    arguments = parser.parse_args()

    # Read the power that sign-off adds for each SRAM
    try:
        with open(arguments.config, "rb") as handle:
            macro_mw = tomllib.load(handle).get("power", {}).get("macro_mw", {})
    except (OSError, tomllib.TOMLDecodeError) as error:
        print(f"power: cannot read {arguments.config}: {error}")
        return 1
    added = 0.0

    groups = {"registers": [0, 0.0], "clock tree": [0, 0.0], "SRAMs": [0, 0.0], "other": [0, 0.0]}
    try:
        with open(arguments.table, newline="") as handle:
            reader = csv.DictReader(handle, delimiter="\t")
            if reader.fieldnames is None or not set(COLUMNS) <= set(reader.fieldnames):
                print(f"power: {arguments.table} has no columns {', '.join(COLUMNS)}")
                return 1
            for number, row in enumerate(reader, 2):
                try:
                    watts = float(row["total_w"])
                except (TypeError, ValueError):
                    print(f"power: unparsed line {number} of {arguments.table}")
                    return 1
                added += macro_mw.get(row["cell"], 0.0)
                if row["cell"] in macro_mw:
                    group = "SRAMs"
                elif REGISTER_CELL.match(row["cell"]):
                    group = "registers"
                elif TREE_INSTANCE.match(row["instance"]):
                    group = "clock tree"
                else:
                    group = "other"
                groups[group][0] += 1
                groups[group][1] += watts * 1e3
    except OSError as error:
        print(f"power: cannot read {arguments.table}: {error}")
        return 1

    # Report each group against the level's whole power
    total = sum(power for _, power in groups.values()) + added
    if groups["registers"][0] == 0 or total <= 0:
        print(f"power: {arguments.table} holds no registers or no power")
        return 1
    print(f"power: {total:.1f} mW in all, {added:.1f} mW of it added for the SRAMs")
    groups["SRAMs"][1] += added
    for name, (count, power) in groups.items():
        print(f"power: {name}: {count} instances, {power:.2f} mW, {100 * power / total:.1f}%")
    clocked = groups["registers"][1] + groups["clock tree"][1]
    print(f"power: registers and clock tree together {clocked:.2f} mW, {100 * clocked / total:.1f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
