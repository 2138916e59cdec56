# Layout picture from GDS

import argparse

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser(description="Draw a level's GDS with its cells, macros and blocks")
parser.add_argument("--gds", required=True)
parser.add_argument("--block", action="append", default=[], help="cell whose instances are outlined and named")
parser.add_argument("--width", type=int, default=1200, help="picture width in pixels")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Read the layout
print(f"picture: reading {args.gds}")
view = lay.LayoutView()
view.load_layout(args.gds, True)
view.max_hier()
layout = view.cellview(0).layout()
top = view.cellview(0).cell

# Drop the labels, which would cover the picture at this scale
for cell in layout.each_cell():
    for layer in layout.layer_indexes():
        cell.shapes(layer).clear(db.Shapes.STexts)

# Outline each block instance on a layer of its own
# The outlines show where the blocks lie, since their cells look like the top's at this scale.
outline = layout.layer(1000, 0)
for block in args.block:
    index = layout.cell_by_name(block)
    for instance in top.each_inst():
        if instance.cell_index == index:
            box = instance.bbox()
            corners = [box.p1, db.Point(box.right, box.bottom), box.p2, db.Point(box.left, box.top), box.p1]
            top.shapes(outline).insert(db.Path(corners, int(1.0 / layout.dbu)))

# Show the cells' fins and the outlines
view.clear_layers()
for source, colour in (("2/0", 0x7fb3d5), ("1000/0", 0xffd24d)):
    properties = lay.LayerProperties()
    properties.source = source
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#000000")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.set_config("grid-visible", "false")
view.zoom_fit()

# Save at the die's aspect
box = top.dbbox()
height = max(1, int(args.width * box.height() / box.width()))
view.save_image(args.out, args.width, height)
print(f"picture: wrote {args.out}, {args.width} x {height} pixels")
