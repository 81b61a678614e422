import os
import sys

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
view.zoom_fit()
view.save_image(picture, 1400, 1000)
