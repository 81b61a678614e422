# The DEF reader puts the block's pins on the pin datatype (16) alone. The
# DRC deck reads the drawing datatype (20), so the top cell's pin shapes are
# copied there.
import sys

import pya

layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()
copied = 0
for layer in (68, 69, 70, 71, 72):
    pin = layout.find_layer(layer, 16)
    if pin is None:
        continue
    drawing = layout.layer(layer, 20)
    for shape in top.shapes(pin).each():
        top.shapes(drawing).insert(shape)
        copied += 1
# KLayout exits with status 0 on SystemExit with a message, so the fault is
# printed and the status set by hand.
if copied == 0:
    print("pins.py: no pin shapes in the top cell", file=sys.stderr)
    sys.exit(1)
layout.write(gds)
print(f"pins.py: {copied} pin shapes copied to the drawing layers")
