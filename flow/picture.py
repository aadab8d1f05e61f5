#!/usr/bin/env python3
# ==============================================================================
# picture.py : renders placed cells by unit, with a legend
# ==============================================================================

import sys

import klayout.db as kdb
import klayout.lay as klay

# Outline kinds, drawn in this order, with their colours and legend names
KINDS = [
    ("legend", 0x000000, None),
    ("die", 0xffffff, None),
    ("core", 0xf2f2f2, None),
    ("soft", 0xd9ead3, "soft blockage"),
    ("hard", 0xbfbfbf, "hard blockage"),
    ("pad", 0x7f7f7f, "pad"),
    ("macro", 0xa4c2f4, "SRAM macro"),
    ("u_capture", 0xe69138, "capture (u_capture)"),
    ("u_lanes", 0xcc0000, "lanes (u_lanes)"),
    ("u_corr", 0x6aa84f, "correlator (u_corr)"),
    ("u_demod", 0xf1c232, "demodulator (u_demod)"),
    ("u_dec", 0x8e7cc3, "decoder (u_dec)"),
    ("u_pool", 0x45818e, "bank pool (u_pool)"),
    ("u_host", 0xc27ba0, "host interface (u_host)"),
    ("other", 0x999999, "other logic"),
    ("clock", 0x000000, "clock tree cell"),
    ("wire", 0x808080, "clock tree net"),
    ("label", 0x000000, None),
]

shapes_path, image_path = sys.argv[1], sys.argv[2]

layout = kdb.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {kind: layout.layer(index + 1, 0, kind) for index, (kind, _, _) in enumerate(KINDS)}


# The viewer marks every text origin with a dot in the text colour. Each name
# therefore starts with spaces, and its origin is put where the dot is hidden
# (on a macro's black frame, or under a legend swatch drawn above it).
def write(text, x, y, height, layer):
    label = kdb.DText("  " + text, x, y)
    label.size = height
    label.valign = kdb.VAlign.VAlignCenter
    top.shapes(layer).insert(label)


# ------------------------------------------------------------------------------
# Outlines, clock wires and macro names
# ------------------------------------------------------------------------------

with open(shapes_path) as handle:
    die = kdb.DBox(*(float(value) for value in handle.readline().split()[1:]))

    # Legend rows and every name are scaled from the die height.
    pitch = die.height() / 16
    handle.seek(0)
    for line in handle:
        kind, *fields = line.split()
        x0, y0, x1, y1 = (float(value) for value in fields[:4])
        if kind == "label":
            write(fields[4], x0, (y0 + y1) / 2, min(pitch * 0.45, (y1 - y0) * 0.4), layers["label"])
        elif kind == "wire":
            top.shapes(layers["wire"]).insert(kdb.DEdge(x0, y0, x1, y1))
        else:
            top.shapes(layers.get(kind, layers["other"])).insert(kdb.DBox(x0, y0, x1, y1))

# ------------------------------------------------------------------------------
# Legend right of the die
# ------------------------------------------------------------------------------

x = die.right + pitch
y = die.top - pitch
for kind, _, name in KINDS:
    if name:
        half = pitch * (0.05 if kind == "wire" else 0.35)
        top.shapes(layers[kind]).insert(kdb.DBox(x, y - half, x + pitch * 1.5, y + half))
        write(name, x + pitch * 1.4, y, pitch * 0.45, layers["legend"])
        y -= pitch

# A character of the stick font is about 0.85 of the text height wide.
longest = max(len(name) for _, _, name in KINDS if name)
right = x + pitch * (2 + 0.45 * 0.85 * longest)
frame = kdb.DBox(die.left, die.bottom, right, die.top).enlarged(pitch / 2, pitch / 2)

# ------------------------------------------------------------------------------
# Image
# ------------------------------------------------------------------------------

view = klay.LayoutView()
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
for kind, colour, _ in KINDS:
    properties = klay.LayerPropertiesNode()
    properties.source = f"{layers[kind] + 1}/0"
    properties.source_layer_index = layers[kind]
    properties.fill_color = colour
    properties.frame_color = 0x000000 if kind in ("macro", "pad", "die") else colour
    properties.dither_pattern = 0
    properties.width = 2 if kind in ("legend", "label") else 1
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "2")
view.set_config("apply-text-trans", "true")
view.zoom_box(frame)
width = 1920
view.save_image(image_path, width, round(width * frame.height() / frame.width()))
