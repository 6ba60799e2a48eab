# ============================================================================
# eco1_masks.py : GDS layers that differ between two layouts
# ============================================================================

import re
import sys
import time

import klayout.db as db

# ---------------------------------------------------------------- settings
# before, after and report are GDS and TSV paths, layers the .lyp file that
# names the layers, allowed the layer names that may differ (comma list),
# and shapes, if given, a GDS of the shapes that differ.
allowed_names = set(name for name in allowed.split(',') if name)
shapes_path = globals().get('shapes', '')

names = {}
with open(layers) as lyp:
    for name, source in re.findall(r'<name>([^<]*)</name>.*?<source>([^<]*)</source>', lyp.read(), re.S):
        number, datatype = source.split('@')[0].split('/')
        names[(int(number), int(datatype))] = name.strip()


# ---------------------------------------------------------------- difference
# Cells are matched by name and shapes are compared cell by cell and layer
# by layer. Each shape of one side only is counted on its layer, with its
# area. A placement that differs is counted apart.
class Difference:

    def __init__(self):
        self.layers = {}
        self.cells = []
        self.key = None
        self.cell = None
        self.placed = []
        self.shapes = db.Layout()
        self.shapes.dbu = 0.001
        self.top = self.shapes.create_cell('eco1_changes')
        self.diff = db.LayoutDiff()
        for event in ('begin_cell', 'begin_layer', 'polygon_in_a_only', 'polygon_in_b_only',
                      'box_in_a_only', 'box_in_b_only', 'path_in_a_only', 'path_in_b_only',
                      'text_in_a_only', 'text_in_b_only', 'instance_in_a_only', 'instance_in_b_only',
                      'cell_in_a_only', 'cell_in_b_only'):
            setattr(self.diff, 'on_' + event, getattr(self, 'on_' + event))

    # New shapes go to datatype 0 of their layer number, removed ones to 1.
    def keep(self, shape, removed):
        index = self.shapes.layer(self.key[0], 1 if removed else 0)
        self.top.shapes(index).insert(shape)

    def count(self, area):
        entry = self.layers.setdefault(self.key, [0, 0.0, set()])
        entry[0] += 1
        entry[1] += area
        entry[2].add(self.cell)

    def on_begin_cell(self, cell_a, cell_b):
        self.cell = cell_a.name if cell_a else cell_b.name

    def on_begin_layer(self, layer, index_a, index_b):
        self.key = (layer.layer, layer.datatype)

    def on_polygon_in_a_only(self, polygon, property_id):
        self.keep(polygon, True)
        self.count(polygon.area())

    def on_polygon_in_b_only(self, polygon, property_id):
        self.keep(polygon, False)
        self.count(polygon.area())

    def on_box_in_a_only(self, box, property_id):
        self.keep(box, True)
        self.count(box.area())

    def on_box_in_b_only(self, box, property_id):
        self.keep(box, False)
        self.count(box.area())

    def on_path_in_a_only(self, path, property_id):
        self.keep(path, True)
        self.count(path.polygon().area())

    def on_path_in_b_only(self, path, property_id):
        self.keep(path, False)
        self.count(path.polygon().area())

    def on_text_in_a_only(self, text, property_id):
        self.count(0)

    def on_text_in_b_only(self, text, property_id):
        self.count(0)

    def on_instance_in_a_only(self, instance, property_id):
        self.placed.append((first, instance.cell_index, instance.trans.dup(), True))

    def on_instance_in_b_only(self, instance, property_id):
        self.placed.append((second, instance.cell_index, instance.trans.dup(), False))

    def on_cell_in_a_only(self, cell):
        self.cells.append(cell.name)

    def on_cell_in_b_only(self, cell):
        self.cells.append(cell.name)


start = time.time()
first = db.Layout()
first.read(before)
second = db.Layout()
second.read(after)

difference = Difference()
same = difference.diff.compare(first, second, db.LayoutDiff.Verbose | db.LayoutDiff.SmartCellMapping)

# A placement of a via cell of the router changes the layers of that cell.
# Any other placement that differs is a change of cells.
for layout, index, trans, removed in difference.placed:
    cell = layout.cell(index)
    if not re.match(r'^(VIA_)?[Vv]ia', cell.name) or cell.child_cells() > 0:
        difference.cells.append(cell.name)
        continue
    for layer in layout.layer_indexes():
        if cell.shapes(layer).is_empty():
            continue
        info = layout.get_info(layer)
        difference.key = (info.layer, info.datatype)
        difference.cell = '%s placements' % cell.name
        difference.count(0)
        for shape in cell.shapes(layer).each():
            difference.keep(shape.polygon.transformed(trans), removed)

# ---------------------------------------------------------------- masks
# A mask is the merged drawing of one layer number, fill and pins included,
# labels aside. Shapes can differ while the merged drawing stays the same,
# as where a new via's enclosure lies within a cell's pin, so each layer
# number is compared again, merged, in the window of its changed shapes.
label_types = {1, 25}
masks = {}
for number in sorted(set(key[0] for key in difference.layers)):
    window = db.Box()
    for datatype in (0, 1):
        index = difference.shapes.find_layer(number, datatype)
        if index is not None:
            window += difference.top.bbox_per_layer(index)
    window = window.enlarged(1000, 1000)
    merged = []
    for layout in (first, second):
        region = db.Region()
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if info.layer == number and info.datatype not in label_types:
                region.insert(layout.top_cell().begin_shapes_rec_touching(index, window))
        merged.append((region & db.Region(window)).merged())
    masks[number] = (merged[0] ^ merged[1]).area() * first.dbu * first.dbu

rows = []
unexpected = []
for key in sorted(difference.layers):
    count, area, cells = difference.layers[key]
    name = names.get(key, '%d/%d' % key)
    rows.append((name, key, count, area * first.dbu * first.dbu, sorted(cells), masks[key[0]]))
    if name not in allowed_names:
        unexpected.append(name)

with open(report, 'w') as out:
    out.write('layer\tgds\tshapes\tarea_um2\tmask_change_um2\tcells\n')
    for name, key, count, area, cells, mask in rows:
        out.write('%s\t%d/%d\t%d\t%.3f\t%.3f\t%s\n' % (name, key[0], key[1], count, area, mask, ','.join(cells)))

if shapes_path:
    difference.shapes.write(shapes_path)

# ---------------------------------------------------------------- verdict
print('layouts compared in %.0f s, %d layers differ' % (time.time() - start, len(rows)))
for name, key, count, area, cells, mask in rows:
    print('  %-22s %-7s %7d shapes %12.3f um2, mask %s, in %s'
          % (name, '%d/%d' % key, count, area, 'changed by %.3f um2' % mask if mask > 0 else 'unchanged',
             ','.join(cells)))
if difference.cells:
    print('cells or placements differ: %s' % ', '.join(sorted(set(difference.cells))[:10]))
    sys.exit(1)
if same or not rows:
    print('no layer changed')
    sys.exit(1)
if unexpected:
    print('layers changed outside %s: %s' % (','.join(sorted(allowed_names)) or 'none', ', '.join(unexpected)))
    sys.exit(1)
print('only allowed layers changed')
