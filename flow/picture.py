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
placed = pya.Layout()
placed.read(database, options)
top = placed.top_cell()

# The picture is drawn afresh from the instance boxes, so that cells, flops,
# SRAMs, the corridor and the pins each get a colour of their own.
picture_layout = pya.Layout()
picture_layout.dbu = placed.dbu
canvas = picture_layout.create_cell("placed")
kinds = {
    "die": (0xf4f4f4, 0),
    "cells": (0x7fa8e0, 0),
    "flops": (0x2850a0, 0),
    "srams": (0x909090, 0),
    "corridor": (0xd03030, 1),
    "pins": (0xd03030, 0),
}
layers = {name: picture_layout.layer(index, 0) for index, name in enumerate(kinds)}

canvas.shapes(layers["die"]).insert(top.bbox())
for instance in top.each_inst():
    name = instance.cell.name
    if "tapvpwrvgnd" in name:
        continue
    if name.startswith("sky130_sram"):
        kind = "srams"
    elif "__s" in name and "df" in name:
        kind = "flops"
    else:
        kind = "cells"
    canvas.shapes(layers[kind]).insert(instance.bbox())
for layer_index in placed.layer_indexes():
    info = placed.get_info(layer_index)
    kind = {"REGIONS": "corridor", "met2.PIN": "pins", "met3.PIN": "pins"}.get(info.name)
    if kind:
        for shape in top.shapes(layer_index).each():
            canvas.shapes(layers[kind]).insert(shape.bbox())

view = pya.LayoutView()
view.show_layout(picture_layout, False)
view.max_hier()
for name, (color, pattern) in kinds.items():
    node = pya.LayerPropertiesNode()
    node.source = f"{list(kinds).index(name)}/0@1"
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = pattern
    view.insert_layer(view.end_layers(), node)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_fit()
view.save_image(picture, 1400, 1000)
