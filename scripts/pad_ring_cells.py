# ============================================================================
# pad_ring_cells.py : the chip's I/O cells laid out one by one
# ============================================================================

import sys

import klayout.db as db

# ---------------------------------------------------------------- arguments
# pad_ring_cells.py GDS OUTPUT LIBRARY_GDS...
# Every cell of the libraries that the chip instances is placed once, alone,
# in a row of its own, so the decks report what each cell holds by itself.
gds, output = sys.argv[1:3]
libraries = sys.argv[3:]
if not libraries:
    sys.exit("FAULT no I/O library given")

library_cells = set()
for library in libraries:
    reference = db.Layout()
    reference.read(library)
    library_cells.update(cell.name for cell in reference.each_cell())

layout = db.Layout()
layout.read(gds)
top = layout.top_cell()
name = top.name
used = sorted({layout.cell(instance.cell_index).name for instance in top.each_inst()} & library_cells)
if not used:
    sys.exit(f"FAULT {gds} instances no cell of the I/O libraries")

# ---------------------------------------------------------------- row
# Cells stand 100 um apart, far beyond the reach of every rule.
GAP = 100.0
row = layout.create_cell(name + "_cells")
x = 0.0
for cell_name in used:
    cell = layout.cell(cell_name)
    box = cell.dbbox()
    offset = db.DVector(x - box.left, -box.bottom)
    row.insert(db.DCellInstArray(cell.cell_index(), db.DTrans(offset)))
    print(f"cell {cell_name} {offset.x + 0.0:.3f},{offset.y + 0.0:.3f}")
    x += box.width() + GAP

layout.delete_cell(top.cell_index())
for cell_index in list(layout.each_top_cell()):
    if cell_index != row.cell_index():
        layout.prune_cell(cell_index, -1)
row.name = name
layout.write(output)
