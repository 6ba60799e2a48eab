# ============================================================================
# pad_ring_abut.py : one supply pad pair abutted, for a negative run
# ============================================================================

import sys

import klayout.db as db

# ---------------------------------------------------------------- arguments
# pad_ring_abut.py GDS OUTPUT
# The first IOVSS pad that stands one filler east of an IOVDD pad on the
# south edge moves west onto it, with its bond pad, and the filler goes.
gds, output = sys.argv[1:3]

layout = db.Layout()
layout.read(gds)
top = layout.top_cell()


def instances(cell_name):
    cell = layout.cell(cell_name)
    if cell is None:
        sys.exit(f"FAULT {gds} holds no cell {cell_name}")
    return [instance for instance in top.each_inst() if instance.cell_index == cell.cell_index()]


# ---------------------------------------------------------------- pair
# Pads abut at the kit's 80 um width, so a pitch of 81 um holds the filler.
PAD_WIDTH = 80.0
south = [instance for instance in instances("sg13g2_IOPadIOVdd") if instance.dbbox().top < 400.0]
pair = None
for vss in sorted(instances("sg13g2_IOPadIOVss"), key=lambda instance: instance.dbbox().left):
    for vdd in south:
        pitch = vss.dbbox().left - vdd.dbbox().left
        if abs(vdd.dbbox().bottom - vss.dbbox().bottom) < 0.001 and PAD_WIDTH + 0.001 < pitch < PAD_WIDTH + 1.001:
            pair = (vdd, vss, pitch - PAD_WIDTH)
            break
    if pair:
        break
if pair is None:
    sys.exit("FAULT no IOVSS pad stands one filler east of an IOVDD pad")
vdd, vss, gap = pair
west = vdd.dbbox().center().x
east = vss.dbbox().center().x

# ---------------------------------------------------------------- move
# The filler between the two goes, and the IOVSS pad moves west with its
# bond pad.
moved = [vss]
for instance in list(top.each_inst()):
    name = layout.cell(instance.cell_index).name
    centre = instance.dbbox().center().x
    if name.startswith("sg13g2_Filler") and instance.dbbox().top < 400.0 and west < centre < east:
        instance.delete()
    elif name.startswith("bondpad") and abs(centre - east) < 1.0:
        moved.append(instance)
for instance in moved:
    instance.transform(db.DTrans(db.DVector(-gap, 0.0)))
layout.write(output)
print(f"IOVSS pad at x = {east:.3f} um and its bond pad moved {gap:.3f} um west onto the IOVDD pad")
