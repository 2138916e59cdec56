#!/usr/bin/env python3
"""Supply bump map of the top"""

import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
RAILS = ("VDD", "VSS")

# Die of the top floorplan
# Six 192-um lanes, five 10-um channels and two 5-um edges, snapped to 0.432 um; two 1.08-um margins, the
# 30-um and 20-um bands and the 185-um lane, snapped to 0.27 um.
DIE_WIDTH = 1211.76
DIE_HEIGHT = 237.06

# Bump array
# Columns stand 43.2 um apart over M9 strap pairs, and the rows are centred on the die, 39.6 um apart, so that
# the outer rows lie over the bands and their dense logic. The rails alternate like a checkerboard, so
# that each bump has its nearest neighbours on the other rail.
ROW_PITCH = 39.6
COLUMN_PITCH = 43.2
PAD_SIZE = 20.0
COLUMNS = 28
ROWS = 6
FEED_OFFSETS = (-8.0, -4.0, 0.0, 4.0, 8.0)


def read_grid():
    """Core margin and the top grid's straps by layer, from the floorplan and grid scripts

    Where the grid script lays a layer in two ways, the first, the final grid's, counts.
    """
    floorplan = (ROOT / "flow/floorplan_top.tcl").read_text()
    margin = float(re.search(r"^set margin ([\d.]+)", floorplan, re.MULTILINE).group(1))
    straps = {}
    for line in (ROOT / "flow/pdn_top.tcl").read_text().splitlines():
        match = re.match(r"add_pdn_stripe -grid top -layer (M\d+) (.*)", line.strip())
        if match:
            options = dict(re.findall(r"-(width|spacing|pitch|offset) ([\d.]+)", match.group(2)))
            straps.setdefault(match.group(1), {name: float(value) for name, value in options.items()})
    return margin, straps


def strap_centres(margin, strap):
    """Centre of the first strap of each rail; pdngen lays the ground strap of a pair first"""
    ground = margin + strap["offset"]
    return {"VSS": ground, "VDD": ground + strap["width"] + strap["spacing"]}


def bumps(margin, m9):
    """Bumps as (rail, column, row, x, y), column by column from the south-west corner"""
    centres = strap_centres(margin, m9)
    first_pair = (centres["VSS"] + centres["VDD"]) / 2.0 + COLUMN_PITCH / 2.0
    placed = []
    for column in range(COLUMNS):
        x = first_pair + column * COLUMN_PITCH
        for row in range(ROWS):
            y = (DIE_HEIGHT - (ROWS - 1) * ROW_PITCH) / 2.0 + row * ROW_PITCH
            rail = RAILS[(column + row) % 2]
            placed.append((rail, column, row, round(x, 3), round(y, 3)))
    return placed


def feed_points(margin, m9, rail, x, y):
    """Points on the rail's M9 strap under a pad"""
    centres = strap_centres(margin, m9)
    strap_x = x + centres[rail] - (centres["VSS"] + centres["VDD"]) / 2.0
    return [(round(strap_x, 3), round(y + offset, 3)) for offset in FEED_OFFSETS]


def check(margin, m9, placed):
    """Stop on a pad off the die or a feed point off the M9 straps"""
    half = PAD_SIZE / 2.0
    centres = strap_centres(margin, m9)
    for rail, column, row, x, y in placed:
        if x - half < 0 or x + half > DIE_WIDTH or y - half < 0 or y + half > DIE_HEIGHT:
            sys.exit(f"bump_map: pad of bump {column},{row} at ({x}, {y}) is off the die")
        for strap_x, _ in feed_points(margin, m9, rail, x, y):
            index = round((strap_x - centres[rail]) / m9["pitch"])
            if abs(centres[rail] + index * m9["pitch"] - strap_x) > 1e-6 or strap_x > DIE_WIDTH - margin:
                sys.exit(f"bump_map: feed point at x = {strap_x} is on no {rail} strap of M9")


def print_table(margin, m9, placed):
    count = {rail: sum(1 for bump in placed if bump[0] == rail) for rail in RAILS}
    first = {rail: next(bump for bump in placed if bump[0] == rail) for rail in RAILS}
    spacing = FEED_OFFSETS[1] - FEED_OFFSETS[0]
    rows = [
        ("Pitch", f"{COLUMN_PITCH:.1f} um in x, {ROW_PITCH:.1f} um in y"),
        ("Pad", f"{PAD_SIZE:.0f} x {PAD_SIZE:.0f} um, over M9"),
        ("Array", f"{COLUMNS} columns x {ROWS} rows"),
    ]
    for rail in RAILS:
        rows.append((f"{rail} bumps", f"{count[rail]}, the first at ({first[rail][3]:.2f}, {first[rail][4]:.2f}) um"))
    rows.append(("Feed points", f"{len(FEED_OFFSETS)} a bump, {spacing:.0f} um apart on the rail's M9 strap under the pad"))
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - Item")
    print("     - Value")
    for item, value in rows:
        print(f"   * - {item}")
        print(f"     - {value}")


def print_sources(margin, m9, placed):
    for rail in RAILS:
        print(f"sources.{rail} = [")
        for bump in placed:
            if bump[0] == rail:
                points = feed_points(margin, m9, rail, bump[3], bump[4])
                print("  " + ", ".join(f'["M9", {x:.3f}, {y:.3f}]' for x, y in points) + ",")
        print("]")


def main():
    parser = argparse.ArgumentParser(description="Supply bump map of the top")
    parser.add_argument("format", choices=["table", "sources"],
                        help="table for the specification, or sign-off sources")
    args = parser.parse_args()

    margin, straps = read_grid()
    placed = bumps(margin, straps["M9"])
    check(margin, straps["M9"], placed)
    if args.format == "table":
        print_table(margin, straps["M9"], placed)
    else:
        print_sources(margin, straps["M9"], placed)


if __name__ == "__main__":
    main()
