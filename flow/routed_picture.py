# Willet-CDE routed layout picture

import pya

# Load the GDS with the platform's layer colours
print(f"Reading {gds_file}")
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(gds_file, False)
view.load_layer_props(layer_file)
view.max_hier()

# Show each signal layer in a strong colour of its own
colours = {"M2": 0x3b6fb6, "M3": 0x4caf50, "M4": 0xd9534f, "M5": 0xf0a030, "M6": 0x8e44ad, "M7": 0x16a0a0}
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
view.set_config("text-visible", "false")

# Write the picture at a fixed width, 3:2 as the die
view.zoom_fit()
height = int(int(width) * 2 / 3)
view.save_image(png_file, int(width), height)
print(f"Wrote {png_file}")
