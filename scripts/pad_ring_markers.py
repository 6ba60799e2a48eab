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
parser.add_argument("--layout", required=True, help="pad ring layout from pad_ring_cut.py")
parser.add_argument("--cells", required=True, help="cell placements from pad_ring_cells.py")
parser.add_argument("--cell-reports", nargs="+", required=True, help="reports of the decks on the cells alone")
parser.add_argument("--ring-reports", nargs="+", required=True, help="reports of the decks on the pad ring")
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


def load_markers(report):
    if not os.path.isfile(report):
        sys.exit(f"FAULT no report {report}")
    database = rdb.ReportDatabase()
    database.load(report)
    categories = {category.rdb_id(): category.name() for category in database.each_category()}
    if not categories:
        sys.exit(f"FAULT {report} holds no rule")
    markers = []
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
            markers.append((rule, transform * local))
    return markers, len(categories)


def box_key(rule, box):
    return (rule, round(box.left, 3), round(box.bottom, 3), round(box.right, 3), round(box.top, 3))


# ---------------------------------------------------------------- markers of the cells alone
# The I/O cells are the kit's. A marker that a cell gives where it stands
# alone is the cell's own, and is counted apart at each place of that cell
# in the ring. Every other marker comes from the chip.
layout = db.Layout()
layout.read(args.layout)
cell_offsets = {}
with open(args.cells) as lines:
    for line in lines:
        _, cell_name, text = line.split()
        x, y = (float(value) for value in text.split(","))
        cell_offsets[cell_name] = db.DVector(x, y)
if not cell_offsets:
    sys.exit(f"FAULT {args.cells} places no cell")

own_local = {name: [] for name in cell_offsets}
for report in args.cell_reports:
    for rule, box in load_markers(report)[0]:
        centre = box.center()
        holder = None
        for cell_name, offset in cell_offsets.items():
            cell = layout.cell(cell_name)
            if cell is None:
                sys.exit(f"FAULT {args.layout} holds no cell {cell_name}")
            if cell.dbbox().moved(offset).contains(centre):
                holder = cell_name
        if holder is None:
            sys.exit(f"FAULT {report}: marker of {rule} at {centre} lies in no cell")
        own_local[holder].append((rule, box.moved(-cell_offsets[holder])))

own = {}
ring_top = layout.cell(layout.top_cell().cell_index())
for cell_name, markers in own_local.items():
    if not markers:
        continue
    found = ring_top.begin_instances_rec()
    found.targets = [layout.cell(cell_name).cell_index()]
    while not found.at_end():
        transform = found.dtrans() * found.current_inst_element().specific_cplx_trans().to_itrans(layout.dbu)
        for rule, box in markers:
            own[box_key(rule, transform * box)] = cell_name
        found.next()

# A marker that touches the edge of the inner box comes from the cut, which
# ends wires and cells there. A marker wholly inside the core belongs to the
# core, which the layout holds only as context. Every other marker counts.
CUT_MARGIN = 0.5
edge_band = db.Region(inner.to_itype(0.001).enlarged(int(CUT_MARGIN * 1000))) - \
    db.Region(inner.to_itype(0.001).enlarged(-int(CUT_MARGIN * 1000)))
faults = {}
own_count = {}
cut_count = 0
core_count = 0
rules = 0
for report in args.ring_reports:
    markers, report_rules = load_markers(report)
    rules += report_rules
    for rule, box in markers:
        # An edge marker has no area, so it is widened by one grid step.
        if not db.Region(box.enlarged(0.001, 0.001).to_itype(0.001)).interacting(edge_band).is_empty():
            cut_count += 1
            continue
        if core.contains(box.p1) and core.contains(box.p2):
            core_count += 1
            continue
        key = box_key(rule, box)
        if key in own:
            own_count[(rule, own[key])] = own_count.get((rule, own[key]), 0) + 1
            continue
        centre = box.center()
        faults.setdefault((rule, round(centre.x, 3), round(centre.y, 3)), os.path.basename(report))

# ---------------------------------------------------------------- result
for (rule, cell_name), count in sorted(own_count.items()):
    print(f"CELL {rule} {count} markers in {cell_name}, as the cell gives alone")
for (rule, x, y), report in sorted(faults.items()):
    print(f"FAULT {rule} at ({x:.3f}, {y:.3f}) um ({report})")
print(f"{len(faults)} markers in the pad ring; {sum(own_count.values())} of the I/O cells alone;"
      f" left out {cut_count} at the cut and {core_count} inside the core;"
      f" {rules} rules in {len(args.ring_reports)} reports")
sys.exit(1 if faults else 0)
