# Willet-CDE top-level trial edge picture

import pya

# Load the merged GDS with the platform's layer colours
print(f"Reading {gds_file}")
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds_file, False)
view.load_layer_props(layer_file)
view.max_hier()

# Show the signal layers and the vias between them
colours = {"M1": 0x9e9e9e, "M2": 0x3b6fb6, "M3": 0x4caf50, "M4": 0xd9534f, "M5": 0xf0a030}
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    words = node.name.split()
    layer = words[3] if len(words) > 4 else ""
    if layer in colours and words[4] == "drawing":
        node.visible = True
        node.fill_color = colours[layer]
        node.frame_color = colours[layer]
        node.dither_pattern = 0
        node.transparent = True
    else:
        node.visible = False
    iterator.next()

# Zoom to the west edge around a group of snapshot pins
left, bottom, right, top = (float(value) for value in window.split(","))
view.zoom_box(pya.DBox(left, bottom, right, top))
view.save_image(png_file, int(width), int(int(width) * (top - bottom) / (right - left)))
print(f"Wrote {png_file}")
