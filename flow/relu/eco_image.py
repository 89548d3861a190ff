import re
import sys

import klayout.db as db
import klayout.lay as lay

start_def, final_def, image_file = sys.argv[1], sys.argv[2], sys.argv[3]

# PLACED CELLS
# Each component's origin, by name, from the COMPONENTS section of a DEF. Fill is left
# out, since the ECO removes and places it again.
component = re.compile(r"^\s*- (\S+) (\S+) .*PLACED \( (-?\d+) (-?\d+) \)")


def read_def(path):
    cells = {}
    units = 1000
    die = None
    inside = False
    with open(path) as lines:
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = [value / units for value in numbers]
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = component.match(line)
                if match and not match.group(1).startswith("FILLER"):
                    name, master, x, y = match.groups()
                    cells[name] = (master, int(x) / units, int(y) / units)
    return cells, die


start_cells, die = read_def(start_def)
final_cells, _ = read_def(final_def)
added = [name for name in final_cells if name not in start_cells]
resized = [name for name in final_cells if name in start_cells and final_cells[name][0] != start_cells[name][0]]
print(f"eco image: {len(added)} cells added, {len(resized)} resized, of {len(final_cells)}")
if not added:
    sys.exit("eco image: no cell was added")

# DRAWING
# Every cell is a dot, the resized ones larger, the added ones larger again.
colors = {"cell": 0xC8C8C8, "resized": 0x1F77B4, "added": 0xD62728, "die": 0x000000}
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("eco")
layers = {kind: layout.layer(number + 1, 0, kind) for number, kind in enumerate(colors)}
x0, y0, x1, y1 = die[0], die[1], die[-2], die[-1]
top.shapes(layers["die"]).insert(db.DPath([db.DPoint(x0, y0), db.DPoint(x1, y0), db.DPoint(x1, y1),
                                           db.DPoint(x0, y1), db.DPoint(x0, y0)], 0.2))
sizes = {"cell": 0.15, "resized": 0.6, "added": 1.0}
for kind, names in (("cell", final_cells), ("resized", resized), ("added", added)):
    size = sizes[kind]
    for name in names:
        _, x, y = final_cells[name]
        top.shapes(layers[kind]).insert(db.DBox(x, y, x + size, y + size))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for kind, color in colors.items():
    node = lay.LayerPropertiesNode()
    node.source = f"{layout.get_info(layers[kind]).layer}/0@1"
    node.name = kind
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(image_file, 900, 900)
