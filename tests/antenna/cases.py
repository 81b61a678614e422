"""Writes the antenna check's own test layouts (generated; not committed).

Each layout is a sky130_fd_sc_hd__buf_1 driving the input of a
sky130_fd_sc_hd__inv_1 through a via stack and a met3 wire:

  short   20 um of met3                                        passes
  long    1,000 um of met3, ratio about 6,500 against 2,736    fails on met3
  joined  155 um of met3 joined to the driver through met3,
          ratio about 1,000 against 2,736                      passes
  above   the same 155 um of met3, joined to the driver only
          through met4, so no diffusion protects it: limit 400 fails on met3

usage: cases.py CELL_GDS OUT_DIR
"""
import os
import sys

import klayout.db as db

LAYERS = {"li1": (67, 20), "mcon": (67, 44), "met1": (68, 20), "via": (68, 44),
          "met2": (69, 20), "via2": (69, 44), "met3": (70, 20), "via3": (70, 44),
          "met4": (71, 20)}
STACK = ["li1", "mcon", "met1", "via", "met2", "via2", "met3", "via3", "met4"]
# driver output and sink input on li1, in the cells' own coordinates
DRIVER_PIN = (1.205, 1.2)
SINK_PIN = (0.485, 1.195)


def square(layout, cell, layer, x, y, half, name):
    shape = cell.shapes(layout.layer(*LAYERS[layer])).insert(
        db.DBox(x - half, y - half, x + half, y + half))
    shape.set_property(1, name)


def stack(layout, cell, x, y, top, name):
    """Pads and cuts from li1 up to the layer 'top' at one point."""
    for layer in STACK[:STACK.index(top) + 1]:
        half = 0.085 if layer in ("mcon", "via") else 0.1 if layer.startswith("via") else 0.2
        square(layout, cell, layer, x, y, half, name)


def wire(layout, cell, layer, x0, x1, y, name):
    shape = cell.shapes(layout.layer(*LAYERS[layer])).insert(
        db.DBox(min(x0, x1) - 0.15, y - 0.15, max(x0, x1) + 0.15, y + 0.15))
    shape.set_property(1, name)


def case(cell_gds, out_dir, name, length, above):
    layout = db.Layout()
    layout.dbu = 0.001
    layout.read(cell_gds)
    top = layout.create_cell(name)
    driver = layout.cell("sky130_fd_sc_hd__buf_1")
    sink = layout.cell("sky130_fd_sc_hd__inv_1")
    sink_x = length + 10.0
    top.insert(db.DCellInstArray(driver.cell_index(), db.DTrans(0, 0)))
    top.insert(db.DCellInstArray(sink.cell_index(), db.DTrans(sink_x, 0)))
    dx, dy = DRIVER_PIN
    sx, sy = sink_x + SINK_PIN[0], SINK_PIN[1]
    net = "wire"
    if above:
        # up to met4 at the driver, across 5 um of met4, down to met3
        stack(layout, top, dx, dy, "met4", net)
        wire(layout, top, "met4", dx, dx + 5.0, dy, net)
        square(layout, top, "via3", dx + 5.0, dy, 0.1, net)
        square(layout, top, "met3", dx + 5.0, dy, 0.2, net)
        wire(layout, top, "met3", dx + 5.0, sx, dy, net)
    else:
        stack(layout, top, dx, dy, "met3", net)
        wire(layout, top, "met3", dx, sx, dy, net)
    stack(layout, top, sx, sy, "met3", net)
    if sy != dy:
        square(layout, top, "met3", sx, (sy + dy) / 2, abs(sy - dy) / 2 + 0.2, net)
    options = db.SaveLayoutOptions()
    options.select_cell(top.cell_index())
    layout.write(os.path.join(out_dir, f"{name}.gds"), options)


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    cell_gds, out_dir = sys.argv[1:]
    os.makedirs(out_dir, exist_ok=True)
    case(cell_gds, out_dir, "short", 20.0, False)
    case(cell_gds, out_dir, "long", 1000.0, False)
    case(cell_gds, out_dir, "joined", 155.0, False)
    case(cell_gds, out_dir, "above", 155.0, True)


if __name__ == "__main__":
    main()
