#!/usr/bin/env python3
"""Cell counts and threshold mix of a netlist."""

import argparse
import collections
import json
import re
import sys

FLAVORS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
CELL = re.compile(r"^\s*(\w+)\s+(?:\\\S+|\w+)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}


def count(netlist):
    with open(netlist) as stream:
        text = re.sub(r"/\*.*?\*/|//[^\n]*", "", stream.read(), flags=re.S)
    return collections.Counter(master for master in CELL.findall(text) if master not in KEYWORDS)


def main():
    parser = argparse.ArgumentParser(description="Count the cells of a flat netlist and check the share of SLVT cells.")
    parser.add_argument("netlist")
    parser.add_argument("--max-slvt-pct", type=float, default=32.0)
    parser.add_argument("--json", help="also write the figures here")
    arguments = parser.parse_args()

    masters = count(arguments.netlist)
    flavors = collections.Counter()
    figures = collections.Counter()
    for master, number in masters.items():
        match = re.fullmatch(r"\w+_ASAP7_75t_(R|L|SL)", master)
        if not match:
            figures["macros"] += number
            continue
        flavors[FLAVORS[match[1]]] += number
        figures["cells"] += number
        if master.startswith(("BUF", "TIEHI", "TIELO")):
            figures["buffers_and_ties"] += number
        else:
            figures["logic_cells"] += number
        if master.startswith(("DFF", "SDF")):
            figures["registers"] += number
        if master.startswith("ICG"):
            figures["clock_gates"] += number

    # Report the counts
    print(f"cells: {arguments.netlist}")
    for name in ("cells", "logic_cells", "buffers_and_ties", "registers", "clock_gates", "macros"):
        print(f"  {name:18s} {figures[name]:8d}")
    for flavor in ("LVT", "RVT", "SLVT"):
        share = 100.0 * flavors[flavor] / max(figures["cells"], 1)
        figures[f"{flavor.lower()}_pct"] = round(share, 2)
        print(f"  {flavor:18s} {flavors[flavor]:8d}  {share:5.1f}%")
    if arguments.json:
        with open(arguments.json, "w") as stream:
            json.dump(dict(figures), stream, indent=1, sort_keys=True)

    # Hold the SLVT share to its limit
    if figures["cells"] == 0:
        sys.exit("cells: the netlist holds no standard cell")
    if figures["slvt_pct"] > arguments.max_slvt_pct:
        sys.exit(f"cells: SLVT is {figures['slvt_pct']}% of the cells, over {arguments.max_slvt_pct}%")
    print(f"cells: SLVT share {figures['slvt_pct']}% is within {arguments.max_slvt_pct}%")


if __name__ == "__main__":
    main()
