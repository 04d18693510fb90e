# Willet-CDE layout picture

import pya

# Read the boxes that the report stage lists (kind and corners in um)
print(f"Reading {box_file}")
picture = pya.Layout()
picture.dbu = 0.001
canvas = picture.create_cell("cde")
regions = {}
with open(box_file) as boxes:
    for line in boxes:
        kind, *corners = line.split()
        x0, y0, x1, y1 = (round(float(value) / picture.dbu) for value in corners)
        regions.setdefault(kind, pya.Region()).insert(pya.Box(x0, y0, x1, y1))

# Draw each kind on a layer of its own
styles = {"die": ("#000000", 1), "cells": ("#9aa9bf", 0), "flops": ("#4f6fa0", 0), "macros": ("#c0504d", 0),
          "pins": ("#202020", 0)}
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(picture, False)
view.clear_layers()
for number, kind in enumerate(styles):
    if kind not in regions:
        continue
    canvas.shapes(picture.layer(number, 0, kind)).insert(regions[kind].merged())
    color, pattern = styles[kind]
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0@{index + 1}"
    properties.fill_color = int(color[1:], 16)
    properties.frame_color = int(color[1:], 16)
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)
view.update_content()
view.max_hier()
view.zoom_fit()

# Save a small PNG in the die's proportions
die = regions["die"].bbox()
size = int(width)
view.save_image(png_file, size, size * die.height() // die.width())
print(f"Wrote {png_file}")
