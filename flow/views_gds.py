import sys

import pya

# klayout turns SystemExit with a message into exit status 0, so the message
# is printed and the status given
layout = pya.Layout()
layout.read(gds)
names = [cell.name for cell in layout.top_cells()]
if names != ["galeras_tsw"]:
    print(f"views: {gds} has the top cells {names}, not galeras_tsw")
    sys.exit(1)
box = layout.top_cell().dbbox()
print(f"views: {gds}, galeras_tsw of {box.width():.2f} by {box.height():.2f} um, {layout.cells()} cells")
