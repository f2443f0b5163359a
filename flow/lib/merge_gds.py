# ------------------------------------------------------------------
# merge_gds.py
# Routed DEF streamed to GDS with the kit's cells
# ------------------------------------------------------------------

import argparse
import os
import sys

import klayout.db as db


parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lyt", required=True)
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--gds", action="append", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--black-box", action="append", default=[])
parser.add_argument("--out", required=True)
args = parser.parse_args()

# ------------------------------------------------------------------
# Routed design
# ------------------------------------------------------------------

# The layer map and reader settings are the platform's. Its LEF paths
# count from the DEF's folder, so the LEFs are given here in full, and
# every cell comes in empty, to be filled from the kit's GDS below.
technology = db.Technology()
technology.load(args.lyt)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.abspath(lef) for lef in args.lef]
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 2

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"merge_gds: {args.def_file} has no cell {args.top}")

placed = {layout.cell(index).name for index in top.each_child_cell()}

# ------------------------------------------------------------------
# Cell layouts
# ------------------------------------------------------------------

# Each placed cell takes the kit's drawing under its own name, as an
# instance. Cells that the design does not use are dropped again.
cells = db.LoadLayoutOptions()
cells.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for gds in args.gds:
    layout.read(gds, cells)

for cell in list(layout.top_cells()):
    if cell.name != args.top:
        cell.prune_cell()

empty = sorted(name for name in placed if layout.cell(name).is_empty() and name not in args.black_box)
if empty:
    sys.exit(f"merge_gds: no layout for {', '.join(empty)}")
for name in args.black_box:
    if name in placed:
        print(f"merge_gds: {name} stays a black box with no layout")

# ------------------------------------------------------------------
# Write
# ------------------------------------------------------------------

writer = db.SaveLayoutOptions()
writer.format = "GDS2"
layout.write(args.out, writer)
print(f"merge_gds: {len(placed)} cells placed in {args.top}, written to {args.out}")
