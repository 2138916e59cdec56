#!/usr/bin/env python3
# Threshold voltage mix

import argparse
import re
import sys
from collections import Counter

from check_floorplan import Unreadable, def_statements, read_component, read_lef, run_check

# SLVT limit of the specification, the same at every level
SLVT_LIMIT_PCT = 32.0

THRESHOLD = re.compile(r"_ASAP7_75t_(R|L|SL)$")
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}

# Physical cells that carry no logic and are left out of the count
EXCLUDED_CLASSES = ("CORE SPACER", "CORE WELLTAP", "ENDCAP")
EXCLUDED_NAMES = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def main():
    parser = argparse.ArgumentParser(description="Hold the share of SLVT cells of a level to its limit.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the level")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--report", help="file to hold a copy of the report")
    return run_check("check_vt_share", check_level, parser.parse_args())


def check_level(arguments, report):
    report.line(f"check_vt_share: reading {arguments.def_file}")
    macros = read_lef(arguments.lef)

    # Count the cells of each flavour
    flavours = Counter()
    excluded = Counter()
    blocks = Counter()
    for section, words, line in def_statements(arguments.def_file, stop="COMPONENTS"):
        if section != "COMPONENTS":
            continue
        name, master, _ = read_component(words, f"{arguments.def_file}:{line}")
        if master not in macros:
            raise Unreadable(f"no LEF for {master} of {name}")
        kind = macros[master]["class"]
        if kind.startswith(("BLOCK", "PAD", "RING", "COVER")):
            blocks[master] += 1
        elif kind.startswith(EXCLUDED_CLASSES) or EXCLUDED_NAMES.match(master):
            excluded[re.match(r"[A-Z]*", master).group(0) or kind] += 1
        else:
            match = THRESHOLD.search(master)
            if not match:
                raise Unreadable(f"{master} of {name} has no threshold voltage in its name")
            flavours[FLAVOURS[match.group(1)]] += 1
    cells = sum(flavours.values())
    if not cells:
        raise Unreadable(f"{arguments.def_file} has no standard cells")

    # Report the shares
    report.line(f"check_vt_share: {cells} standard cells counted")
    report.note("left out: " + ", ".join(f"{count} {kind}" for kind, count in sorted(excluded.items()))
                + "".join(f", {count} {master}" for master, count in sorted(blocks.items())))
    for flavour in ("RVT", "LVT"):
        report.note(f"{flavour} {flavours[flavour]} cells, {100.0 * flavours[flavour] / cells:.1f}%")
    share = 100.0 * flavours["SLVT"] / cells
    report.check(share <= SLVT_LIMIT_PCT,
                 f"SLVT {flavours['SLVT']} cells, {share:.1f}%, at most {SLVT_LIMIT_PCT:g}%")
    report.line(f"check_vt_share: {arguments.level} " + ("failed" if report.failures else "passed"))
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
