#!/usr/bin/env python3
"""Picture of a GDS with the kit's layer colours, signal layers M2 to M7 only: gds_picture.py GDS LYP PNG [WIDTH] (klayout's Python)."""
import sys

import klayout.lay as lay

gds, layer_properties, picture = sys.argv[1:4]
width = int(sys.argv[4]) if len(sys.argv) > 4 else 1200

view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds, True)
view.load_layer_props(layer_properties)
view.max_hier()

# The M8 and M9 meshes would cover everything else.
shown = {"M2", "M3", "M4", "M5", "M6", "M7", "boundary"}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current().dup()
    words = properties.name.split()
    properties.visible = len(words) > 3 and words[3] in shown and words[4] == "drawing" or "oundary" in properties.name
    view.set_layer_properties(layer, properties)
    layer.next()
view.zoom_fit()
bbox = view.active_cellview().cell.dbbox()
height = int(width * bbox.height() / bbox.width())
view.save_image(picture, width, height)
print(f"gds picture: {picture} {width} x {height}")
