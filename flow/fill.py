# ============================================================================
# fill.py : Activ and GatPoly fill beside the cells of the GDS
# ============================================================================

import klayout.db as db

ACTIV_FILL = db.LayerInfo(1, 22)
GATPOLY_FILL = db.LayerInfo(5, 22)
EDGE_SEAL = db.LayerInfo(39, 0)

layout = db.Layout()
layout.read(input)
top = layout.top_cell()


def dbu(microns):
    return int(round(microns / layout.dbu))


# ---------------------------------------------------------------- seal ring and metal fill
# The merge places the seal ring and the metal fill of the DEF in cells of
# their own. Their shapes are copied flat into the top cell and the cells
# removed, so that the GDS holds no cell that the database lacks.
extra_cells = [cell.cell_index() for cell in layout.each_cell()
               if cell.name == "sealring_top" or cell.name.endswith("_DEF_FILL")]
copied_cells = set(extra_cells)
for cell_index in extra_cells:
    copied_cells.update(layout.cell(cell_index).called_cells())


def extra_shapes(layer):
    shapes = top.begin_shapes_rec(layer)
    shapes.unselect_all_cells()
    shapes.select_cells(list(copied_cells))
    return shapes


for layer in layout.layer_indexes():
    top.shapes(layer).insert(db.Region(extra_shapes(layer)))
    top.shapes(layer).insert(db.Texts(extra_shapes(layer)))
for cell_index in extra_cells:
    layout.prune_cell(cell_index, -1)

# ---------------------------------------------------------------- free area
# Fill stays inside the seal ring and clear of every cell outline, because
# no device layer may lie over a cell. The margin covers the largest
# spacing of Activ fill to other layers (PWell:block, AFil.i).
margin = dbu(1.5)
outlines = db.Region()
for instance in top.each_inst():
    if not instance.cell.name.startswith("VIA_"):
        outlines.insert(instance.bbox())
outlines.merge()

seal = db.Region(top.begin_shapes_rec(layout.layer(EDGE_SEAL)))
seal.merge()
free = seal.holes().sized(-dbu(2.0)) - outlines.sized(margin)

# ---------------------------------------------------------------- tiles
# Each tile of 5.0 x 7.0 um holds an Activ square of 3.4 um and, 1.1 um above
# it, a GatPoly bar of 4.2 x 1.4 um, the kit's own fill sizes and spacings.
# That gives 33 % Activ and 17 % GatPoly wherever a whole tile fits.
tile_width = dbu(5.0)
tile_height = dbu(7.0)
activ = db.Box(0, 0, dbu(3.4), dbu(3.4))
gatpoly = db.Box(0, dbu(4.5), dbu(4.2), dbu(5.9))

area = free.bbox()
tiles = db.Region()
tiles.merged_semantics = False
for row in range(area.bottom // tile_height, area.top // tile_height + 1):
    for column in range(area.left // tile_width, area.right // tile_width + 1):
        tiles.insert(db.Box(0, 0, tile_width, tile_height).moved(column * tile_width, row * tile_height))
tiles = tiles.inside(free)

activ_shapes = top.shapes(layout.layer(ACTIV_FILL))
gatpoly_shapes = top.shapes(layout.layer(GATPOLY_FILL))
for tile in tiles.each():
    corner = tile.bbox().p1
    activ_shapes.insert(activ.moved(corner.x, corner.y))
    gatpoly_shapes.insert(gatpoly.moved(corner.x, corner.y))

fill_area = tiles.area() * layout.dbu ** 2 / 1e6
print(f"Fill: {tiles.count()} tiles over {fill_area:.3f} mm2")

layout.write(output)
