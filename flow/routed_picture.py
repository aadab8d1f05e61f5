#!/usr/bin/env python3
# ==============================================================================
# routed_picture.py : renders the routed layout as a PNG
# ==============================================================================

import sys

import klayout.db as kdb
import klayout.lay as klay

# Drawn layers and colours, lowest first. Fill (datatype 22) is left out.
LAYERS = [
    ("Metal2", 10, 0xd62728),
    ("Metal3", 30, 0x2ca02c),
    ("Metal4", 50, 0x1f77b4),
    ("Metal5", 67, 0xff7f0e),
    ("TopMetal1", 126, 0x9467bd),
    ("TopMetal2", 134, 0x8c564b),
]

gds_path, image_path = sys.argv[1], sys.argv[2]

view = klay.LayoutView()
view.load_layout(gds_path, False)
view.max_hier()
view.clear_layers()
for name, number, colour in LAYERS:
    properties = klay.LayerPropertiesNode()
    properties.source = f"{number}/0"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 1
    properties.name = name
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_fit()
view.save_image(image_path, 1920, 1140)
print(f"wrote {image_path}")
