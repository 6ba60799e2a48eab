# ============================================================================
# gds_picture.py : picture of the final GDS, whole or a corner
# ============================================================================

import pya

# ---------------------------------------------------------------- view
view = pya.LayoutView()
view.load_layout(input, True)
view.load_layer_props(layers)
view.max_hier()

# The whole die, or by default a window of 600 x 400 um at the south-west
# corner, which holds the seal ring, the corner and edge pads, the fill
# around the core and the first rows.
if globals().get("whole", "") == "1":
    die = view.active_cellview().cell.dbbox().enlarged(40.0, 40.0)
    view.set_config("text-visible", "false")
    view.zoom_box(die)
    width = 900
    height = int(width * die.height() / die.width())
else:
    view.zoom_box(pya.DBox(0.0, 0.0, 600.0, 400.0))
    width, height = 1800, 1200
view.save_image(output, width, height)
