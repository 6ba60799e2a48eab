# ============================================================================
# pad_ring_markers.py : DRC markers of the pad ring layout
# ============================================================================

import argparse
import os
import sys

import klayout.db as db
import klayout.rdb as rdb

parser = argparse.ArgumentParser()
parser.add_argument("--boxes", required=True, help="die and inner box from pad_ring_cut.py")
parser.add_argument("--core", required=True, help="core box x0,y0,x1,y1 in um")
parser.add_argument("reports", nargs="+", help="reports of the decks")
args = parser.parse_args()


def box_of(text):
    x0, y0, x1, y1 = (float(value) for value in text.split(","))
    return db.DBox(x0, y0, x1, y1)


core = box_of(args.core)
boxes = {}
with open(args.boxes) as lines:
    for line in lines:
        name, text = line.split()
        boxes[name] = box_of(text)
if sorted(boxes) != ["die", "inner"]:
    sys.exit(f"FAULT {args.boxes} does not hold the die and the inner box")
inner = boxes["inner"]


# ---------------------------------------------------------------- marker boxes
def value_box(value):
    for test, shape in (("is_polygon", "polygon"), ("is_box", "box"), ("is_edge_pair", "edge_pair"),
                        ("is_edge", "edge"), ("is_path", "path")):
        if getattr(value, test)():
            return getattr(value, shape)().bbox()
    return None


# A marker in a cell is reported once in the cell's own coordinates, with
# the cell's references up to the top.
def placements(database, cell_id):
    cell = database.cell_by_id(cell_id)
    references = list(cell.each_reference())
    if not references:
        return [db.DCplxTrans()]
    found = []
    for reference in references:
        for parent in placements(database, reference.parent_cell_id):
            found.append(parent * reference.trans)
    return found


# A marker that touches the edge of the inner box comes from the cut, which
# ends wires and cells there. A marker wholly inside the core belongs to the
# core, which the layout holds only as context. Every other marker counts.
CUT_MARGIN = 0.5
edge_band = db.Region(inner.to_itype(0.001).enlarged(int(CUT_MARGIN * 1000))) - \
    db.Region(inner.to_itype(0.001).enlarged(-int(CUT_MARGIN * 1000)))
faults = {}
cut_count = 0
core_count = 0
rules = 0
for report in args.reports:
    if not os.path.isfile(report):
        sys.exit(f"FAULT no report {report}")
    database = rdb.ReportDatabase()
    database.load(report)
    categories = {category.rdb_id(): category.name() for category in database.each_category()}
    if not categories:
        sys.exit(f"FAULT {report} holds no rule")
    rules += len(categories)
    for item in database.each_item():
        rule = categories[item.category_id()]
        local = db.DBox()
        for value in item.each_value():
            part = value_box(value)
            if part is None:
                sys.exit(f"FAULT {report}: marker of {rule} without geometry")
            local += part
        if local.empty():
            sys.exit(f"FAULT {report}: marker of {rule} without geometry")
        for transform in placements(database, item.cell_id()):
            box = transform * local
            if not db.Region(box.to_itype(0.001)).interacting(edge_band).is_empty():
                cut_count += 1
                continue
            if core.contains(box.p1) and core.contains(box.p2):
                core_count += 1
                continue
            centre = box.center()
            faults.setdefault((rule, round(centre.x, 3), round(centre.y, 3)), os.path.basename(report))

# ---------------------------------------------------------------- result
for (rule, x, y), report in sorted(faults.items()):
    print(f"FAULT {rule} at ({x:.3f}, {y:.3f}) um ({report})")
print(f"{len(faults)} markers in the pad ring; left out {cut_count} at the cut"
      f" and {core_count} inside the core; {rules} rules in {len(args.reports)} reports")
sys.exit(1 if faults else 0)
