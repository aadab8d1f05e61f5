#!/usr/bin/env python3
# ==============================================================================
# picture.py : renders the placed floorplan as a PNG
# ==============================================================================

import sys

import klayout.db as kdb
import klayout.lay as klay

# Fill colours by outline kind, drawn in this order.
COLOURS = [
    ("die", 0xffffff),
    ("core", 0xf2f2f2),
    ("soft", 0xd9ead3),
    ("hard", 0xbfbfbf),
    ("pad", 0x7f7f7f),
    ("macro", 0x3465a4),
    ("other", 0x999999),
    ("u_capture", 0xe69138),
    ("u_lanes", 0xcc0000),
    ("u_corr", 0x6aa84f),
    ("u_demod", 0xf1c232),
    ("u_dec", 0x8e7cc3),
    ("u_pool", 0x45818e),
    ("u_host", 0xc27ba0),
]

shapes_path, image_path = sys.argv[1], sys.argv[2]

layout = kdb.Layout()
layout.dbu = 0.001
top = layout.create_cell("floorplan")
layers = {}
for index, (kind, _) in enumerate(COLOURS):
    layers[kind] = layout.layer(index + 1, 0, kind)

with open(shapes_path) as handle:
    for line in handle:
        kind, *numbers = line.split()
        layer = layers.get(kind, layers["other"])
        x0, y0, x1, y1 = (float(value) for value in numbers)
        top.shapes(layer).insert(kdb.DBox(x0, y0, x1, y1))

view = klay.LayoutView()
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
for kind, colour in COLOURS:
    properties = klay.LayerPropertiesNode()
    properties.source = f"{layers[kind] + 1}/0"
    properties.source_layer_index = layers[kind]
    properties.fill_color = colour
    properties.frame_color = colour if kind not in ("macro", "pad", "die") else 0x000000
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_fit()
view.save_image(image_path, 1920, 960)
