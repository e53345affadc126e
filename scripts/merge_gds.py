import argparse
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="stream a routed DEF to GDS with the cells' own layouts")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file with the platform's layer map")
parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cell and macro LEFs")
parser.add_argument("--gds", action="append", default=[], help="cell and macro layouts")
parser.add_argument("--black-box", action="append", default=[], help="macro that has no layout and stays an empty cell")
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# reader settings
# The technology file names its LEFs relative to the DEF's folder. The list is replaced here with absolute paths,
# so that the vias of the technology LEF are found wherever the DEF lies.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.abspath(path) for path in args.lef]
lefdef.macro_layout_files = [os.path.abspath(path) for path in args.gds]
lefdef.macro_resolution_mode = 0
lefdef.read_lef_with_def = False

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"merge: the DEF holds no cell {args.top}")

# every placed master must come from a layout, except the named black boxes
missing = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and cell.name not in args.black_box:
        missing.append(cell.name)
for name in args.black_box:
    cell = layout.cell(name)
    if cell is not None:
        cell.clear()
if missing:
    sys.exit(f"merge: {len(missing)} cells have no layout: {', '.join(sorted(missing)[:10])}")

# only the design's tree goes out
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

# no time stamps, so that the same DEF always gives the same bytes and a rebuild keeps the file that sign-off read
save = db.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
layout.write(args.out, save)
print(f"merge: {args.out} with {len(list(top.called_cells()))} cells under {args.top}")
