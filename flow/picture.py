import os

import pya

database = os.environ["PICTURE_SOURCE"]
picture = os.environ["PICTURE_FILE"]
kit = os.environ["FLOW_HOME"] + "/platforms/sky130hd/lef/"
srams = os.environ["PDK_ROOT"] + "/sky130A/libs.ref/sky130_sram_macros/lef/"

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [
    kit + "sky130_fd_sc_hd.tlef",
    kit + "sky130_fd_sc_hd_merged.lef",
    srams + "sky130_sram_1kbyte_1rw1r_32x256_8.lef",
    srams + "sky130_sram_2kbyte_1rw1r_32x512_8.lef",
]
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"

view = pya.LayoutView()
view.load_layout(database, options, True)
view.max_hier()

# cell outlines, fences and pins only, so that the placement shows through the grid
shown = {"OUTLINE": (0x6090e0, 0), "REGIONS": (0xe04040, 1), "PLACEMENT_BLK": (0x808080, 1),
         "met2.PIN": (0xe04040, 0), "met3.PIN": (0xe04040, 0)}
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current()
    name = node.source.split(" ")[0]
    node.visible = name in shown
    if name in shown:
        color, pattern = shown[name]
        node.fill_color = color
        node.frame_color = color
        node.dither_pattern = pattern
    layers.next()

view.set_config("background-color", "#ffffff")
view.zoom_fit()
view.save_image(picture, 1400, 1000)
