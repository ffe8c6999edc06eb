import os
import sys

import pya

# the technology's LEF/DEF reader settings, with the layer map and the LEF files given in full, since the
# technology file would look for them beside the DEF
technology = pya.Technology()
technology.load(os.environ["KLAYOUT_TECH"])
options = technology.load_layout_options
config = options.lefdef_config
config.map_file = os.path.join(os.path.dirname(os.environ["KLAYOUT_TECH"]), config.map_file)
config.lef_files = os.environ["LEF_FILES"].split()
config.read_lef_with_def = False

layout = pya.Layout()
layout.read(os.environ["INPUT_DEF"], options)
top = layout.top_cell()
used = {layout.cell(index).name for index in top.called_cells()}

# the cells' own layout takes the place of their LEF views
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
drawn = set()
for path in os.environ["GDS_FILES"].split():
    probe = pya.Layout()
    probe.read(path)
    drawn |= {cell.name for cell in probe.each_cell() if not cell.is_empty()}
    layout.read(path, merge)

# every cell placed in the design, other than the router's vias, must have a drawing
missing = sorted(name for name in used if not name.startswith("VIA_") and name not in drawn)
if missing:
    sys.exit("gds: no layout for " + ", ".join(missing))

# cells of the libraries that the design does not use
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

# layers that only the reader makes (outlines, blockages, regions) have no GDS number and are dropped
for index in list(layout.layer_indexes()):
    info = layout.get_info(index)
    if info.layer < 0:
        layout.delete_layer(index)

top.name = os.environ["DESIGN_NAME"]
layout.write(os.environ["OUTPUT_GDS"])
print(f"gds: {os.environ['OUTPUT_GDS']}, top cell {top.name}, {len(used)} cells below it")
