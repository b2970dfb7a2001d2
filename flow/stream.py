# ==============================================================================
# stream.py
# GDS merge of the final DEF
# ==============================================================================

import os
import sys

import klayout.db as db

results = os.environ["RESULTS_DIR"]
top_name = os.environ["DESIGN_TOP"]
def_file = os.path.join(results, "6_final.def")
gds_file = os.path.join(results, "6_final.gds")

# ------------------------------------------------------------------------------
# DEF with the kit's layer map
# ------------------------------------------------------------------------------

# LEF paths are given in full, because the technology file counts its own
# from the DEF's folder. Every cell is read as an empty shell that its GDS
# fills in.
technology = db.Technology()
technology.load(os.environ["KLAYOUT_TECH"])
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.environ["TECH_LEF"]] + os.environ["SC_LEFS"].split() + [os.environ["MACRO_LEF"]]
config.read_lef_with_def = False
config.macro_resolution_mode = 2

layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"stream: no cell {top_name} in {def_file}")

# ------------------------------------------------------------------------------
# Cell layouts
# ------------------------------------------------------------------------------

for gds in os.environ["GDS_FILES"].split():
    layout.read(gds)

allowed_empty = os.environ["GDS_ALLOW_EMPTY"].split()
missing = []
for cell_index in top.called_cells():
    cell = layout.cell(cell_index)
    if cell.is_ghost_cell() or cell.is_empty():
        if cell.name not in allowed_empty:
            missing.append(cell.name)
if missing:
    sys.exit(f"stream: {len(missing)} cells have no layout: {' '.join(sorted(missing)[:10])}")

# Cells of the libraries that the design does not use are dropped
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)
used = top.called_cells()

layout.write(gds_file)
print(f"stream: {gds_file} with {len(used)} cell layouts, empty: {' '.join(allowed_empty)}")
