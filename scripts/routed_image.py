#!/usr/bin/env python3
# python3 scripts/routed_image.py GDS LYP PNG: the routed layout with the kit's layer colours
import sys

import klayout.lay as lay

gds_file, layer_file, png_file = sys.argv[1:4]

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds_file, True)
view.load_layer_props(layer_file)
view.max_hier()

# Cell internals below M2 and the supply straps on M8 and M9 hide the signal
# routing at this scale, so only M2 to M7 are shown.
shown = ("M2", "M3", "M4", "M5", "M6", "M7")
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    words = (properties.name or "").split()
    properties.visible = len(words) >= 2 and words[-2] in shown and words[-1] == "drawing"
    view.set_layer_properties(layer, properties)
    layer.next()

view.zoom_fit()
view.save_image(png_file, 1600, 820)
