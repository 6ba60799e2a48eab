# ============================================================================
# check_tm2_wide_space.py : TopMetal2 space beside wide lines (TM2.bR)
# ============================================================================

import sys

import klayout.db as db

# ---------------------------------------------------------------- rule
# The kit's rule TM2.bR: TopMetal2 lines side by side over more than 50 um
# keep 5 um apart where one of them is wider than 5 um. The kit's deck
# writes it as a separation between the layer and its own wide parts, which
# the KLayout of this flow reports nothing for, so it is measured here as a
# space of the merged layer whose pairs touch a wide part.
SPACE = 5.0
WIDTH = 5.0
RUN = 50.0
TOP_METAL2 = (134, 0)
INDUCTOR = (27, 0)

gds = sys.argv[1]
layout = db.Layout()
layout.read(gds)
top = layout.top_cell()


def dbu(microns):
    return int(round(microns / layout.dbu))


def layer_region(pair):
    index = layout.find_layer(*pair)
    if index is None:
        return db.Region()
    region = db.Region(top.begin_shapes_rec(index))
    region.merge()
    return region


metal = layer_region(TOP_METAL2)
if metal.is_empty():
    sys.exit(f"FAULT {gds} holds no TopMetal2")
metal -= layer_region(INDUCTOR)
wide = metal.sized(-dbu(WIDTH / 2)).sized(dbu(WIDTH / 2))

# ---------------------------------------------------------------- pairs
pairs = metal.space_check(dbu(SPACE) - 1, False, db.Metrics.Euclidian, None, dbu(RUN) + 1, None)
faults = 0
for pair in pairs.each():
    beside_wide = any(not db.Edges(edge).interacting(wide).is_empty() for edge in (pair.first, pair.second))
    if not beside_wide:
        continue
    faults += 1
    centre = pair.bbox().center().to_dtype(layout.dbu)
    print(f"FAULT TM2.bR at ({centre.x:.3f}, {centre.y:.3f}) um, "
          f"{pair.distance() * layout.dbu:.3f} um over {pair.first.length() * layout.dbu:.1f} um")
print(f"{faults} TM2.bR pairs; {pairs.count()} pairs closer than {SPACE} um over {RUN} um, "
      f"{wide.count()} wide shapes of {metal.count()}")
sys.exit(1 if faults else 0)
