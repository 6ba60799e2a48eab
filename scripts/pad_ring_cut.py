# ============================================================================
# pad_ring_cut.py : the pad ring and core edge cut from the GDS
# ============================================================================

import sys

import klayout.db as db

# ---------------------------------------------------------------- arguments
# pad_ring_cut.py GDS CORE_BOX MARGIN OUTPUT
# CORE_BOX is x0,y0,x1,y1 in um. The layout keeps everything outside a box
# MARGIN um inside the core, so the pads, the seal ring, the supply rings
# and the core's edge rows stay whole.
gds, core_text, margin_text, output = sys.argv[1:5]
core_x0, core_y0, core_x1, core_y1 = (float(value) for value in core_text.split(","))
margin = float(margin_text)

layout = db.Layout()
layout.read(gds)
top = layout.top_cell()
name = top.name
die = top.dbbox()
inner = db.DBox(core_x0 + margin, core_y0 + margin, core_x1 - margin, core_y1 - margin)

# ---------------------------------------------------------------- strips
# Four strips from the die edges to the inner box cover the ring. Each cuts
# the others' ends only where they overlap, so together they hold every
# shape outside the box, and cut shapes only along its edge.
strips = [
    db.DBox(die.left, die.bottom, die.right, inner.bottom),
    db.DBox(die.left, inner.top, die.right, die.top),
    db.DBox(die.left, die.bottom, inner.left, die.top),
    db.DBox(inner.right, die.bottom, die.right, die.top),
]
ring = layout.create_cell(name + "_ring")
for strip in strips:
    clip_index = layout.clip(top.cell_index(), strip)
    ring.insert(db.CellInstArray(clip_index, db.Trans()))
ring.flatten(1, True)

# ---------------------------------------------------------------- overlaps
# The strips overlap at the die's corners, and the decks report false
# markers where two copies of a cell stand on each other (pSD.d in the
# kit's fill cells). One copy of each instance is kept, and a cut copy
# ("name$n") gives way to the whole cell at the same place.
whole = set()
for instance in ring.each_inst():
    cell_name = layout.cell(instance.cell_index).name
    if "$" not in cell_name:
        whole.add((cell_name, str(instance.cplx_trans)))
kept = set()
for instance in list(ring.each_inst()):
    cell_name = layout.cell(instance.cell_index).name
    key = (cell_name, str(instance.cplx_trans), instance.na, instance.nb, str(instance.a), str(instance.b))
    if key in kept or (cell_name.split("$")[0], str(instance.cplx_trans)) in whole and "$" in cell_name:
        instance.delete()
        continue
    kept.add(key)

# Shapes of the chip's own cell are merged layer by layer, and labels kept once.
for layer_index in layout.layer_indexes():
    shapes = ring.shapes(layer_index)
    if shapes.is_empty():
        continue
    labels = {(shape.text_string, str(shape.text_trans)): shape.text for shape in shapes.each(db.Shapes.STexts)}
    region = db.Region(shapes)
    region.merge()
    shapes.clear()
    shapes.insert(region)
    for text in labels.values():
        shapes.insert(text)

# Cells that only the chip placed inside the box are left without a parent
# and go with it.
layout.delete_cell(top.cell_index())
for cell_index in list(layout.each_top_cell()):
    if cell_index != ring.cell_index():
        layout.prune_cell(cell_index, -1)
ring.name = name
layout.write(output)
print(f"die {die.left:.3f},{die.bottom:.3f},{die.right:.3f},{die.top:.3f}")
print(f"inner {inner.left:.3f},{inner.bottom:.3f},{inner.right:.3f},{inner.top:.3f}")
