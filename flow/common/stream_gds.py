# GDS of a routed level

import re
import sys

import pya

lef_files = lefs.split()
gds_files = gds.split()
print(f"gds: {design} into {out}")

# Read the cells' layouts first
libraries = []
cell_names = set()
for path in gds_files:
    library = pya.Layout()
    library.read(path)
    libraries.append(library)
    cell_names.update(cell.name for cell in library.each_cell())
    print(f"gds: {library.cells()} cells from {path}")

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
config.macro_layouts = libraries
config.macro_resolution_mode = 2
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
