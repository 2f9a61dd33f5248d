# ----------------------------------------------------------------------------
# picture.py: layout picture of the placed design
# ----------------------------------------------------------------------------

import os

import pya

def_file = os.environ["PICTURE_DEF"]
png_file = os.environ["PICTURE_PNG"]
lef_dir = os.environ["FLOW_HOME"] + "/platforms/asap7/lef/"

# Views
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = [
    lef_dir + "asap7_tech_1x_201209.lef",
    lef_dir + "asap7sc7p5t_28_L_1x_220121a.lef",
    lef_dir + "asap7sc7p5t_28_SL_1x_220121a.lef",
    lef_dir + "fakeram_256x128.lef",
    lef_dir + "fakeram_256x64.lef",
    lef_dir + "fakeram7_64x21.lef",
]
options.lefdef_config.produce_cell_outlines = True

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()

# Cell and macro outlines, pins and the fence only
shown = {"M1", "M4.PIN", "M5.PIN"}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    properties.visible = properties.source.split()[0].split("@")[0] in shown or \
        properties.source.split(" ")[0] in shown
    layer.next()

view.save_image(png_file, 1600, 340)
