import sys

import klayout.lay as lay

gds_file, image_file = sys.argv[1], sys.argv[-1]

# One color for each metal, from M1 up; the supply straps on M5 and M6 are hatched so
# that the signal routes show through.
layers = [
    ("M1", 19, 0xA0A0A0, 0), ("M2", 20, 0x1F77B4, 0), ("M3", 30, 0x2CA02C, 0),
    ("M4", 40, 0xFF7F0E, 0), ("M5", 50, 0xD62728, 5), ("M6", 60, 0x9467BD, 5),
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
view.save_image(image_file, 1200, 1200)
