# GDS of a routed level

import re
import sys

import pya

lef_files = lefs.split()
gds_files = gds.split()
print(f"gds: {design} into {out}")

# Read the cells' layouts into one library
# A partition's GDS holds its own copies of the kit's cells, and the RAMs'
# GDS files share their inner cells. A cell read once keeps its name, and
# later copies of it are skipped, so that no cell is renamed in the merge.
library = pya.Layout()
options = pya.LoadLayoutOptions()
options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for path in gds_files:
    before = library.cells()
    library.read(path, options)
    print(f"gds: {library.cells() - before} new cells from {path}")
cell_names = set(cell.name for cell in library.each_cell())

# Every master that the DEF places must have a layout
with open(design) as handle:
    text = handle.read()
components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
masters = set(re.findall(r"^\s*-\s+\S+\s+(\S+)", components, re.MULTILINE))
missing = sorted(masters - cell_names)
if missing:
    print(f"gds: FAIL no layout for {', '.join(missing)}")
    sys.exit(1)
print(f"gds: {len(masters)} masters, each with a layout")

# Read the DEF with the cells' layouts in place of their LEF views
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = map
config.lef_files = lef_files
config.read_lef_with_def = False
config.macro_layouts = [library]
config.macro_resolution_mode = 2

# Name the level's own via cells apart from those inside its partitions
if "via_prefix" in globals():
    config.via_cellname_prefix = via_prefix
layout = pya.Layout()
layout.read(design, options)
top = layout.top_cell()

# Check that no placed cell kept its abstract
empty = [layout.cell(index).name for index in top.each_child_cell()
         if layout.cell(index).name in masters and layout.cell(index).is_ghost_cell()]
if empty:
    print(f"gds: FAIL cells without layout: {', '.join(sorted(empty))}")
    sys.exit(1)

layout.write(out)
print(f"gds: wrote {out}, top cell {top.name}, {layout.cells()} cells")
