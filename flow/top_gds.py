#!/usr/bin/env python3
import argparse
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Stream the routed top to GDS with the kit's cells and the partitions' layouts.")
parser.add_argument("--tech", required=True, help="KLayout technology file with the LEF/DEF layer map")
parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cells, macros and partitions")
parser.add_argument("--cells", action="append", default=[], help="the kit's cell layouts")
parser.add_argument("--partition", action="append", default=[], help="a partition's final GDS")
parser.add_argument("--black-box", action="append", default=[], help="macro masters that have no layout")
parser.add_argument("def_file")
parser.add_argument("out")
args = parser.parse_args()

# LEF AND DEF
# The technology file names its LEFs relative to the DEF's folder, so they
# are given here in full, from the root. Every macro is read as an empty
# cell by name and takes its layout from the GDS files below.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(lef) for lef in args.lef]
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 2

layout = db.Layout()
layout.read(args.def_file, options)
design = layout.top_cell()
print(f"gds: {design.name} read from {args.def_file}")

# CELL AND PARTITION LAYOUTS
for gds in args.cells:
    layout.read(gds)

# A partition's GDS holds its own copies of the kit's cells and of its via
# cells. Any name that is already taken is renamed, so that each partition
# keeps exactly its own geometry.
partition_options = db.LoadLayoutOptions()
partition_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.RenameCell
for gds in args.partition:
    before = layout.cells()
    layout.read(gds, partition_options)
    print(f"gds: {gds} adds {layout.cells() - before} cells")

for index in [cell.cell_index() for cell in layout.top_cells() if cell.cell_index() != design.cell_index()]:
    layout.cell(index).prune_cell()

# CHECKS
failed = False
for cell in layout.each_cell():
    if cell.is_ghost_cell() or (cell.is_empty() and cell.cell_index() != design.cell_index()):
        if cell.name in args.black_box:
            print(f"gds: {cell.name} has no layout and stays a black box")
        else:
            print(f"gds: no layout for {cell.name}", file=sys.stderr)
            failed = True

if len(layout.top_cells()) != 1:
    print(f"gds: {len(layout.top_cells())} top cells", file=sys.stderr)
    failed = True

if failed:
    sys.exit(1)

# The stream carries no time stamps, so that two builds of one commit
# give the same bytes.
save = db.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
layout.write(args.out, save)
print(f"gds: {design.name} with {layout.cells() - 1} cells written to {args.out}")
