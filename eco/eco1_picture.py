# ============================================================================
# eco1_picture.py : close-up of the ECO's new and removed wiring
# ============================================================================

import pya

# ---------------------------------------------------------------- view
# The final GDS shows its Metal1 to Metal3 dimmed. The shapes that the ECO
# added are drawn over it in full colour, and the removed ones in grey.
view = pya.LayoutView()
view.load_layout(input, True)
view.load_layer_props(layers)
view.max_hier()

shown = ('Metal1.drawing', 'Metal2.drawing', 'Metal3.drawing')
node = view.begin_layers()
while not node.at_end():
    properties = node.current().dup()
    properties.visible = properties.name.split(' ')[0] in shown
    if properties.visible:
        properties.dither_pattern = 1
        properties.frame_color = 0xa0a0a0
        properties.fill_color = 0xc0c0c0
    view.set_layer_properties(node, properties)
    node.next()

changes = view.load_layout(shapes, True)
colours = {8: 0x0050ff, 10: 0x00c000, 30: 0xff2020, 19: 0x000000, 29: 0x000000}
layout = view.cellview(changes).layout()
for index in layout.layer_indexes():
    info = layout.get_info(index)
    properties = pya.LayerPropertiesNode()
    properties.source = '%d/%d@%d' % (info.layer, info.datatype, changes + 1)
    colour = colours.get(info.layer, 0xff00ff) if info.datatype == 0 else 0xb0b0b0
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    properties.width = 2
    view.insert_layer(view.end_layers(), properties)

# ---------------------------------------------------------------- window
box = view.cellview(changes).cell.dbbox().enlarged(20.0, 20.0)
view.zoom_box(box)
view.set_config('background-color', '#ffffff')
width = 1800
height = max(300, int(width * box.height() / box.width()))
view.save_image(output, width, height)
