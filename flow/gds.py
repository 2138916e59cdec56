# GDS merge

import argparse
import fnmatch
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells and macros")
parser.add_argument("--tech", required=True, help="KLayout technology file of the kit")
parser.add_argument("--empty", nargs="*", default=[], help="macros that have no layout")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Read the routed DEF with the kit's layer map
# Cells come from their GDS, never from LEF, so that a cell missing from every GDS stands out below.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
config = options.lefdef_config
# KLayout takes relative LEF paths from the DEF's folder, so every path is made absolute.
config.lef_files = [os.path.abspath(path) for path in args.lef]
config.macro_layout_files = [os.path.abspath(path) for path in args.gds]
config.macro_resolution_mode = 2
config.read_lef_with_def = False
layout = db.Layout()
print(f"gds: reading {args.def_file}")
layout.read(args.def_file, options)

# Check that every placed cell has a layout
top = layout.top_cells()
if len(top) != 1:
    sys.exit(f"gds: expected one top cell, found {[cell.name for cell in top]}")
top = top[0]
empty = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() or cell.is_ghost_cell():
        empty.append(cell.name)
unexpected = sorted(name for name in set(empty) if not any(fnmatch.fnmatch(name, pattern) for pattern in args.empty))
if unexpected:
    sys.exit(f"gds: {len(unexpected)} cells have no layout: {' '.join(unexpected[:20])}")
print(f"gds: {len(set(empty))} macros without layout allowed: {' '.join(sorted(set(empty)))}")

# Write without dates, so that the same layout gives the same file
save = db.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(args.out, save)
shapes = sum(1 for _ in top.begin_shapes_rec(layout.layer(19, 0)))
print(f"gds: wrote {args.out}, top cell {top.name}, {len(list(top.each_inst()))} instances, {shapes} M1 shapes")
