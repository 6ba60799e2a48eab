# ============================================================================
# check_views_gds.py : top cell, seal ring, fill and bond pads of the GDS
# ============================================================================

import sys

import klayout.db as db

layout = db.Layout()
layout.read(input)
faults = []

with open(manifest) as lines:
    rows = [line.rstrip("\n").split("\t") for line in lines]
die = [float(value) for row in rows if row[0] == "die" for value in row[1:3]]
bond_pads = sorted(tuple(round(float(value), 3) for value in row[2:6]) for row in rows if row[0] == "bond_pad")

# ---------------------------------------------------------------- top cell
tops = [cell.name for cell in layout.top_cells()]
if tops != ["narmada_chip"]:
    faults.append(f"top cells {tops}, not narmada_chip alone")
top = layout.cell("narmada_chip")
box = top.dbbox()
print(f"top cell {tops}, outline {box.width():.3f} x {box.height():.3f} um")
if abs(box.left) > 0.001 or abs(box.bottom) > 0.001 or \
        abs(box.width() - die[0]) > 0.001 or abs(box.height() - die[1]) > 0.001:
    faults.append(f"outline {box} differs from the die {die[0]} x {die[1]} um")

# ---------------------------------------------------------------- seal ring and fill
# The seal ring and the metal fill are flattened into the top cell. Fill
# shapes are drawn on datatype 22 of each layer.
LAYERS = {"EdgeSeal": (39, 0), "Activ fill": (1, 22), "GatPoly fill": (5, 22),
          "Metal1 fill": (8, 22), "Metal2 fill": (10, 22), "Metal3 fill": (30, 22),
          "Metal4 fill": (50, 22), "Metal5 fill": (67, 22), "TopMetal1 fill": (126, 22),
          "TopMetal2 fill": (134, 22)}
for name, (layer, datatype) in LAYERS.items():
    index = layout.find_layer(layer, datatype)
    count = 0 if index is None else top.shapes(index).size()
    print(f"{name:<16} {f'{layer}/{datatype}':<7} {count:>9} shapes")
    if count == 0:
        faults.append(f"no {name} shapes on {layer}/{datatype}")

# ---------------------------------------------------------------- bond pads
placed = []
for instance in top.each_inst():
    if instance.cell.name == "bondpad_70x70":
        placed.append(tuple(round(value, 3) for value in
                            (instance.dbbox().left, instance.dbbox().bottom,
                             instance.dbbox().right, instance.dbbox().top)))
placed.sort()
print(f"bond pads: {len(placed)} in the GDS, {len(bond_pads)} in the layout")
for pad in sorted(set(placed) ^ set(bond_pads)):
    where = "GDS" if pad in placed else "layout"
    faults.append(f"bond pad at {pad} only in the {where}")

# ---------------------------------------------------------------- verdict
for fault in faults:
    print(f"FAULT {fault}")
if faults:
    print(f"GDS view check failed: {len(faults)} faults")
    sys.exit(1)
print("GDS view check passed")
