import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' and macros' own layout.")
parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then the cell and macro LEFs")
parser.add_argument("--gds", action="append", required=True, help="layout of the cells and macros")
parser.add_argument("--layer-map", required=True, help="map from LEF and DEF layers to GDS layers")
parser.add_argument("--top", default="mdu")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# LIBRARY LAYOUTS
# The SRAM libraries hold empty placeholder cells of their bit cell kit, which are no fault.
placeholder = re.compile(r"RM_IHPSG13_\dP_BITKIT_")
library_cells = set()
for path in args.gds:
    library = db.Layout()
    library.read(path)
    library_cells.update(cell.name for cell in library.each_cell())

macros = set()
for path in args.lef:
    with open(path) as lef:
        macros.update(re.findall(r"^MACRO\s+(\S+)", lef.read(), re.M))

# DEF WITH THE LEF VIEWS
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.read_lef_with_def = False
config.lef_files = args.lef
config.map_file = args.layer_map
config.dbu = 0.001
layout = db.Layout()
layout.dbu = 0.001
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"gds_merge: the DEF has no cell {args.top}")

# CELL VIEWS REPLACED BY THEIR LAYOUT
# Every cell placed in the top that came from a LEF macro is emptied, and the library layout of the same name then
# fills it. Via cells made from the DEF stay as they are.
used = {layout.cell(index).name for index in top.each_child_cell()}
views = sorted(used & macros)
missing = [name for name in views if name not in library_cells]
if missing:
    sys.exit(f"gds_merge: no layout for {len(missing)} cells, such as {', '.join(missing[:5])}")
for name in views:
    layout.cell(name).clear()
for path in args.gds:
    layout.read(path)

empty = [cell.name for cell in layout.each_cell()
         if cell.is_empty() and not placeholder.match(cell.name) and cell.name in used]
if empty:
    sys.exit(f"gds_merge: {len(empty)} placed cells have no shapes, such as {', '.join(empty[:5])}")

# The libraries bring every cell they hold; only the design's tree stays.
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

layout.write(args.out)
print(f"gds_merge: {args.out}, {len(views)} cell and macro views from {len(args.gds)} libraries, "
      f"{sum(1 for _ in top.each_inst())} instances")
