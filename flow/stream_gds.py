import argparse
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the layouts of its cells.")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then the cells' LEFs")
parser.add_argument("--gds", action="append", required=True, help="layouts of the standard cells and macros")
parser.add_argument("--out", required=True)
args = parser.parse_args()

kit_tech = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech")

# LAYERS
# The kit's technology gives the layer map for DEF shapes. Its LEF list is empty
# and would count from the DEF's folder, so every LEF is named here by its full path.
technology = db.Technology()
technology.load(os.path.join(kit_tech, "sg13g2.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.map_file = os.path.join(kit_tech, "sg13g2.map")
config.lef_files = [os.path.abspath(path) for path in args.lef]
config.read_lef_with_def = False
# Cells from the LEFs stay empty here and take their layout from the GDS files.
config.macro_resolution_mode = 2

layout = db.Layout()
layout.read(args.def_file, options)
if not layout.has_cell(args.top):
    sys.exit(f"stream_gds: {args.def_file} has no cell {args.top}")

# CELL LAYOUTS
# Some of the SRAMs' own cells are empty in the kit's GDS; a cell counts as
# missing only where no GDS file defines it.
drawn = set()
for path in args.gds:
    library = db.Layout()
    library.read(path)
    drawn.update(cell.name for cell in library.each_cell())
    layout.read(path)

# TOP CELL ALONE
# Cells of the libraries that the design does not use are left out.
result = db.Layout()
result.dbu = layout.dbu
top = result.create_cell(args.top)
top.copy_tree(layout.cell(args.top))

missing = sorted(cell.name for cell in result.each_cell() if cell.is_empty() and cell.name not in drawn)
if missing:
    sys.exit(f"stream_gds: {len(missing)} cells have no layout, such as {', '.join(missing[:5])}")

result.write(args.out)
print(f"stream_gds: wrote {args.out} with {result.cells()} cells")
