#!/usr/bin/env python3
import argparse
import glob
import os
import re
import statistics

import klayout.db as db

parser = argparse.ArgumentParser(description="List the die windows that sign-off drc runs read, from their window GDS files.")
parser.add_argument("--columns", type=int, required=True)
parser.add_argument("--rows", type=int, required=True)
parser.add_argument("--def", dest="def_file", help="the routed DEF, to count the standard cells in each unchecked window")
parser.add_argument("runs", nargs="+", help="drc folders of sign-off runs")
args = parser.parse_args()

# WINDOW OF EACH CLIP
# A clip holds the shapes of one window and a small halo, so the median of
# its small shapes' centres lies inside the window.
covered = {}
for run in args.runs:
    files = sorted(glob.glob(os.path.join(run, "window*.gds")), key=lambda name: int(re.findall(r"\d+", os.path.basename(name))[0]))
    if not files:
        raise SystemExit(f"no window GDS in {run}")
    seen = set()
    for name in files:
        layout = db.Layout()
        layout.read(name)
        top = layout.top_cell()
        width = top.dbbox().width()
        height = top.dbbox().height()
        xs, ys = [], []
        for layer in layout.layer_indexes():
            shapes = top.begin_shapes_rec(layer)
            while not shapes.at_end():
                box = shapes.shape().bbox().transformed(shapes.trans())
                if box.width() < 2000 and box.height() < 2000:
                    xs.append(box.center().x * layout.dbu)
                    ys.append(box.center().y * layout.dbu)
                shapes.next()
        if not xs:
            raise SystemExit(f"{name}: no shapes")
        column = int(statistics.median(xs) / (width / args.columns))
        row = int(statistics.median(ys) / (height / args.rows))
        seen.add((column, row))
    covered[run] = seen
    print(f"{run}: {len(files)} windows read, {len(seen)} distinct")

every = {(column, row) for column in range(args.columns) for row in range(args.rows)}
union = set().union(*covered.values())
print(f"together: {len(union)} of {len(every)} windows")
missing = sorted(every - union, key=lambda window: (window[1], window[0]))
print("unchecked (column, row from the south-west corner): " + " ".join(f"{c},{r}" for c, r in missing))

# CELLS IN THE UNCHECKED WINDOWS
# Macros, taps, fill and decap are left out of the count.
if args.def_file:
    text = open(args.def_file).read()
    die = re.search(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", text)
    if not die:
        raise SystemExit(f"{args.def_file}: no DIEAREA")
    die_width, die_height = int(die.group(1)), int(die.group(2))
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    cells = {}
    for match in re.finditer(r"- \S+ (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (\d+) (\d+) \)", components):
        master = match.group(1)
        if master.startswith(("fakeram", "TAPCELL", "FILLER", "DECAP")):
            continue
        window = (int(int(match.group(2)) / (die_width / args.columns)), int(int(match.group(3)) / (die_height / args.rows)))
        cells[window] = cells.get(window, 0) + 1
    empty = [window for window in missing if not cells.get(window)]
    holding = [window for window in missing if cells.get(window)]
    print(f"unchecked windows without standard cells: {len(empty)}")
    print(f"unchecked windows with standard cells: {len(holding)}, " + " ".join(f"{c},{r} ({cells[(c, r)]})" for c, r in holding))
