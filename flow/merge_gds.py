"""GDS merge: the final DEF with the layouts of its cells and blocks."""

import argparse
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("def_file")
parser.add_argument("gds_file")
parser.add_argument("--map", required=True, help="layer map of the kit's LEF and DEF layers")
parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then the cells")
parser.add_argument("--cells", action="append", default=[], help="GDS files of the cells, SRAMs and blocks")
args = parser.parse_args()

# Read the DEF with every macro as an empty cell of its name
# The reader takes relative paths from the DEF's folder, so every path is made absolute.
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = os.path.abspath(args.map)
config.lef_files = [os.path.abspath(path) for path in args.lef]
config.read_lef_with_def = False
config.macro_resolution_mode = 2
layout = db.Layout()
print(f"reading {args.def_file}")
layout.read(args.def_file, options)
top = layout.top_cell()

# Fill the macros from the GDS files in order
# A cell that an earlier file gave is kept, so the kit's cells inside a block's
# GDS join the same cells of the kit instead of standing as copies.
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
for path in args.cells:
    print(f"reading {path}")
    layout.read(path, merge)

# Drop the cells of the libraries that the design does not use
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

# Fail on any placed cell that was left without a layout
missing = sorted({layout.cell(index).name for index in top.each_child_cell()
                  if layout.cell(index).is_empty() or layout.cell(index).is_ghost_cell()})
if missing:
    sys.exit(f"merge_gds: no layout for {', '.join(missing)}")

# Write the GDS without dates, so that the same layout gives the same file
# Sign-off trusts a block only on the very GDS file that its own run passed.
save = db.SaveLayoutOptions()
save.gds2_write_timestamps = False
print(f"writing {args.gds_file}: top cell {top.name}")
layout.write(args.gds_file, save)
