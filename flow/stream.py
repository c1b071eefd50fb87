import re
import sys

import klayout.db as db

options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.map_file = layer_map
lefdef.lef_files = lefs.split(",")
lefdef.read_lef_with_def = False
lefdef.produce_fills = True

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# the cells' own layouts replace the LEF abstracts
cell_options = db.LoadLayoutOptions()
cell_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in cells.split(","):
    layout.read(path, cell_options)

empty = [cell.name for cell in layout.each_cell()
         if cell.is_empty() and cell.cell_index() != top.cell_index()
         and not re.fullmatch(allow_empty, cell.name)]
if empty:
    print("stream: cells without layout: " + " ".join(sorted(empty)[:20]))
    sys.exit(1)

for cell in list(layout.each_cell()):
    if cell.cell_index() != top.cell_index() and cell.is_top():
        cell.prune_cell(-1)

layout.write(gds_out)
print(f"stream: wrote {gds_out}")
