"""GDS of a routed level: its DEF streamed with the kit's layer map, and the cells' own layouts merged in."""

import argparse
import re

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file, for the layer map")
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cells and macros")
parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells and macros")
parser.add_argument("--empty", default="", help="regular expression of macros that may have no layout")
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

# Read the DEF
# Cells come only from the GDS files, never from LEF shapes, so that the stream holds
# each cell as drawn in its library. Placement blockages and regions are no masks.
technology = db.Technology()
technology.load(arguments.tech)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = arguments.lef
config.read_lef_with_def = False
config.macro_resolution_mode = 2
config.macro_layout_files = arguments.gds
config.produce_placement_blockages = False
config.produce_regions = False
layout = db.Layout()
layout.read(arguments.def_file, options)

# Cells without a layout
# A macro that ships no GDS stays an empty cell, a black box; any other cell missing is
# a fault.
allowed = re.compile(arguments.empty) if arguments.empty else None
missing = []
for cell in layout.each_cell():
    if cell.is_ghost_cell():
        if allowed and allowed.fullmatch(cell.name):
            cell.ghost_cell = False
        else:
            missing.append(cell.name)
if missing:
    raise SystemExit(f"gds: no layout for {len(missing)} cells: {', '.join(sorted(missing)[:10])}")

top = layout.cell(arguments.top)
if top is None:
    raise SystemExit(f"gds: the DEF holds no cell {arguments.top}")
for other in layout.top_cells():
    if other.cell_index() != top.cell_index():
        raise SystemExit(f"gds: {other.name} is a second top cell")

save = db.SaveLayoutOptions()
save.format = "GDS2"
save.write_context_info = False
top.write(arguments.out, save)
print(f"gds: wrote {arguments.out}, {sum(1 for _ in top.each_inst())} instances in {arguments.top}")
