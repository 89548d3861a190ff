import re
import sys

import klayout.db as db

def_file, tech_file, gds_file, top_name, tile_gds = sys.argv[1:6]
rest = sys.argv[6:]
split = rest.index("--gds")
lef_files, cell_gds_files = rest[:split], rest[split + 1:]

# DEF WITH THE PLATFORM'S LAYER MAP
# The .lyt names its LEF relative to the DEF's folder, and a DEF read from elsewhere
# loses its vias with only a warning, so the LEF files are given here by full path.
technology = db.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)

# CELLS
# The LEF abstracts are emptied. The tile's GDS fills the tile and the cells inside
# it, and the kit's GDS then overwrites every standard cell with the kit's own
# layout, so that each cell name has one definition.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
layout.read(tile_gds)
kit_options = db.LoadLayoutOptions()
kit_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for file in cell_gds_files:
    layout.read(file, kit_options)

stream = db.Layout()
stream.dbu = layout.dbu
stream_top = stream.create_cell(top_name)
stream_top.copy_tree(top)

errors = 0
for cell in stream.each_cell():
    if cell.is_empty():
        print(f"ERROR: cell {cell.name} has no layout")
        errors += 1
    elif cell.cell_index() != stream_top.cell_index() and cell.parent_cells() == 0:
        print(f"ERROR: cell {cell.name} is placed nowhere")
        errors += 1
tiles = sum(1 for instance in stream_top.each_inst() if instance.cell.name == "cgra_tile")
if tiles != 16:
    print(f"ERROR: {tiles} tile instances in the top, not 16")
    errors += 1
vias = sum(1 for cell in stream.each_cell() if re.match(r"VIA_", cell.name))
print(f"cells {stream.cells()}, tile instances {tiles}, via cells {vias}, errors {errors}")
if errors:
    sys.exit(1)
stream.write(gds_file)
