import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--tech", required=True, help="KLayout technology file of the platform")
parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then the cells' LEFs")
parser.add_argument("--cells", action="append", required=True, help="GDS files with the cells' layouts")
parser.add_argument("--allow-empty", default="", help="cells that may have no layout")
parser.add_argument("--top", required=True)
parser.add_argument("def_file")
parser.add_argument("gds_file")
args = parser.parse_args()

# The technology's own LEF paths count from the DEF's folder, so the LEFs are
# named here with their full paths; a missing one would drop vias silently.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = args.lef
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"{args.def_file} has no cell {args.top}")

# cells come from their GDS; the LEF's abstracts are cleared, vias kept
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for name in args.cells:
    layout.read(name)

merged = db.Layout()
merged.dbu = layout.dbu
merged.create_cell(args.top).copy_tree(top)

allowed = re.compile(args.allow_empty) if args.allow_empty else None
faults = []
for cell in merged.each_cell():
    if cell.is_empty() and not (allowed and allowed.fullmatch(cell.name)):
        faults.append(f"{cell.name} has no layout")
    if cell.name != args.top and cell.parent_cells() == 0:
        faults.append(f"{cell.name} is placed nowhere")
if faults:
    sys.exit("\n".join(faults))

merged.write(args.gds_file)
empty = sorted(cell.name for cell in merged.each_cell() if cell.is_empty())
print(f"{args.gds_file}: {merged.cells() - len(empty)} cells with layouts, without: {' '.join(empty) or 'none'}")
