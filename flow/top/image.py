import sys

import klayout.db as db
import klayout.lay as lay

cells_file, image_file = sys.argv[1], sys.argv[2]

# One layer for each guided unit, drawn in this order
colors = {
    "tile": 0xDCE6F0, "notch": 0x8C8C8C, "tap": 0xB0B0B0, "other": 0x606060,
    "hub": 0xD62728, "bank": 0xFF7F0E, "inbound": 0x1F77B4, "outbound": 0x2CA02C,
    "register_port": 0x9467BD, "scan": 0x000000, "die": 0x000000,
}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("cgra_top")
layers = {unit: layout.layer(number + 1, 0, unit) for number, unit in enumerate(colors)}

with open(cells_file) as cells:
    for line in cells:
        unit, *box = line.split()
        x0, y0, x1, y1 = (float(value) for value in box)
        if unit == "die":
            outline = [db.DPoint(x0, y0), db.DPoint(x1, y0), db.DPoint(x1, y1), db.DPoint(x0, y1), db.DPoint(x0, y0)]
            top.shapes(layers[unit]).insert(db.DPath(outline, 0.8))
            continue
        # Small cells are drawn a little larger, so that they show at this scale.
        if unit not in ("tile", "notch", "tap") and x1 - x0 < 0.6:
            middle = (x0 + x1) / 2
            x0, x1 = middle - 0.3, middle + 0.3
        top.shapes(layers[unit]).insert(db.DBox(x0, y0, x1, y1))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for unit, color in colors.items():
    node = lay.LayerPropertiesNode()
    node.source = f"{layout.get_info(layers[unit]).layer}/0@1"
    node.name = unit
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(image_file, 800, 1000)
