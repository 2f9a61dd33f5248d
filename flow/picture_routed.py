# ----------------------------------------------------------------------------
# picture_routed.py: layout picture of the routed GDS
# ----------------------------------------------------------------------------

import os

import pya

gds_file = os.environ["PICTURE_GDS"]
png_file = os.environ["PICTURE_PNG"]

view = pya.LayoutView()
view.load_layout(gds_file, True)
view.max_hier()
view.clear_layers()

# Routing layers M2 to M7 and the M8 and M9 straps, lower layers underneath
colours = {
    (20, 0): 0x3050ff, (30, 0): 0x30c030, (40, 0): 0xe0a020,
    (50, 0): 0xd040d0, (60, 0): 0x30d0d0, (70, 0): 0xff4040,
    (80, 0): 0x808080, (90, 0): 0xc0c0c0,
}
for (layer, datatype), colour in colours.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layer}/{datatype}@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 1 if layer >= 80 else 0
    properties.transparent = layer >= 80
    view.insert_layer(view.end_layers(), properties)

view.zoom_fit()
view.save_image(png_file, 2000, 420)
