import sys

import klayout.lay as lay

gds_file, image_file = sys.argv[1], sys.argv[2]

# One color for each signal metal from M3 up. The M2 rails fill the channels at this
# scale and the mesh on M8 and M9 covers everything, so both are left out, and the M7
# straps are hatched so that the routes show through.
layers = [
    ("M3", 30, 0x2CA02C, 0), ("M4", 40, 0xFF7F0E, 0), ("M5", 50, 0xD62728, 0),
    ("M6", 60, 0x9467BD, 0), ("M7", 70, 0x8C564B, 5),
]

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(gds_file, False)
view.clear_layers()
for name, number, color, pattern in layers:
    node = lay.LayerPropertiesNode()
    node.source = f"{number}/0@1"
    node.name = name
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = pattern
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(image_file, 800, 1000)
