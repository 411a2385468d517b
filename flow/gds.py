#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS and merge the cells' layouts.")
parser.add_argument("--tech", required=True, help="KLayout technology file with the LEF/DEF layer map")
parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cells and macros")
parser.add_argument("--gds", action="append", default=[], help="cell layouts to merge")
parser.add_argument("--black-box", action="append", default=[], help="macro masters that have no layout")
parser.add_argument("def_file")
parser.add_argument("out")
args = parser.parse_args()

# LEF AND DEF
# The technology file lists its LEFs relative to the DEF's folder, so they
# are given here in full. Cells are read as empty cells by name, so each
# stays an instance and takes its layout from the kit's GDS.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = args.lef
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 2

layout = db.Layout()
layout.read(args.def_file, options)
design = layout.top_cell()

# CELL LAYOUTS
for gds in args.gds:
    layout.read(gds)

for index in [cell.cell_index() for cell in layout.top_cells() if cell.cell_index() != design.cell_index()]:
    layout.cell(index).prune_cell()

missing = sorted(cell.name for cell in layout.each_cell() if cell.is_ghost_cell())
unexpected = [name for name in missing if name not in args.black_box]
for name in missing:
    if name in args.black_box:
        print(f"gds: {name} has no layout and stays a black box")
if unexpected:
    print(f"gds: no layout for {', '.join(unexpected)}", file=sys.stderr)
    sys.exit(1)

if len(layout.top_cells()) != 1:
    print(f"gds: {len(layout.top_cells())} top cells", file=sys.stderr)
    sys.exit(1)

# The stream carries no time stamps, so that two builds of one commit
# give the same bytes.
save = db.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
layout.write(args.out, save)
print(f"gds: {design.name} with {len(list(layout.each_cell())) - 1} cells written to {args.out}")
