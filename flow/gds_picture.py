# ============================================================================
# gds_picture.py : picture of a die corner of the final GDS
# ============================================================================

import pya

# ---------------------------------------------------------------- view
view = pya.LayoutView()
view.load_layout(input, True)
view.load_layer_props(layers)
view.max_hier()

# A window of 600 x 400 um at the south-west corner holds the seal ring, the
# corner and edge pads, the fill around the core and the first rows.
view.zoom_box(pya.DBox(0.0, 0.0, 600.0, 400.0))
view.save_image(output, 1800, 1200)
