import sys

import klayout.db as db
import klayout.lay as lay

cells_file, image_file = sys.argv[1], sys.argv[2]

# One layer for each unit, in the order of the unit guides, and one for the rest
colors = {
    "regfile": 0xD62728, "memory0": 0x1F77B4, "memory1": 0x17BECF, "mac0": 0x2CA02C,
    "mac1": 0x98DF8A, "shifter": 0x9467BD, "alu0": 0xFF7F0E, "alu1": 0xFFBB78,
    "other": 0xB0B0B0, "tap": 0x606060, "die": 0x000000, "pin": 0x000000,
}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("cgra_tile")
layers = {}
for number, unit in enumerate(colors):
    layers[unit] = layout.layer(number + 1, 0, unit)

with open(cells_file) as cells:
    for line in cells:
        unit, *box = line.split()
        x0, y0, x1, y1 = (float(value) for value in box)
        if unit == "pin":
            x0, y0, x1, y1 = x0 - 0.25, y0 - 0.25, x1 + 0.25, y1 + 0.25
        shape = db.DBox(x0, y0, x1, y1)
        if unit == "die":
            top.shapes(layers[unit]).insert(db.DPath([db.DPoint(x0, y0), db.DPoint(x1, y0), db.DPoint(x1, y1),
                                                      db.DPoint(x0, y1), db.DPoint(x0, y0)], 0.2))
        else:
            top.shapes(layers.get(unit, layers["other"])).insert(shape)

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
view.save_image(image_file, 900, 900)
