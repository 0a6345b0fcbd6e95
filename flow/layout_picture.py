#!/usr/bin/env python3
"""Draw a small placement picture from flow/layout_shapes.tcl's rectangles (run with klayout's Python)."""
import sys

import klayout.db as db
import klayout.lay as lay

shapes_file, picture, width = sys.argv[1], sys.argv[2], int(sys.argv[3]) if len(sys.argv) > 3 else 800
colors = {"die": 0x808080, "blockage": 0xff4040, "macro": 0x3060c0, "logic": 0x40a040,
          "flop": 0xe0a000, "buffer": 0xc040c0, "tap": 0x606060, "pin": 0xffffff}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("marg")
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(colors, start=1)}
for line in open(shapes_file):
    kind, *values = line.split()
    x0, y0, x1, y1 = (float(value) for value in values)
    box = db.DBox(x0, y0, x1, y1)
    if kind == "die":
        top.shapes(layers[kind]).insert(db.DPath([db.DPoint(x0, y0), db.DPoint(x1, y0), db.DPoint(x1, y1),
                                                  db.DPoint(x0, y1), db.DPoint(x0, y0)], 0.4))
    else:
        top.shapes(layers[kind]).insert(box)

view = lay.LayoutView()
view.set_config("background-color", "#101010")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.show_layout(layout, False)
view.max_hier()
for kind, color in colors.items():
    node = lay.LayerProperties()
    node.source = f"{list(colors).index(kind) + 1}/0@1"
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = 0 if kind in ("macro", "blockage", "pin") else 1
    node.width = 1
    view.insert_layer(view.end_layers(), node)
view.zoom_fit()
box = top.dbbox()
height = int(width * box.height() / box.width())
view.save_image(picture, width, height)
