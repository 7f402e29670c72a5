# Read-back of a merged GDS

import pya

layout = pya.Layout()
layout.read(gds)
tops = layout.top_cells()
with open(out, "w") as handle:
    for top in tops:
        box = top.dbbox()
        handle.write(f"top\t{top.name}\t{box.left}\t{box.bottom}\t{box.right}\t{box.top}\n")
    for cell in layout.each_cell():
        handle.write(f"cell\t{cell.name}\n")
print(f"views: {gds}: top cells {', '.join(top.name for top in tops)}, {layout.cells()} cells")
