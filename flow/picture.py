import os
import re
import struct
import sys
import zlib

import numpy

# The picture is a density map drawn from the placed DEF: each pixel is
# coloured by the unit that owns most of the cell area in it, and shaded by
# how full it is. Standard cells are far below one pixel, so drawing their
# outlines would show nothing.

database = os.environ["PICTURE_SOURCE"]
picture = os.environ["PICTURE_FILE"]
width = 700
height = 500

units = [
    ("u_header_stage", (200, 90, 40)),
    ("u_queue_manager", (40, 120, 60)),
    ("u_tx_select", (150, 60, 150)),
    ("u_csr", (200, 160, 30)),
    ("u_reg_port", (200, 160, 30)),
    ("u_pass_through", (200, 40, 40)),
    ("g_rx_port", (30, 90, 200)),
    ("g_tx_port", (30, 160, 200)),
    ("g_port", (90, 90, 90)),
]
other = (150, 170, 200)
sram = (110, 110, 110)

text = open(database).read()
die = re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)
if not die:
    sys.exit("picture: no DIEAREA in " + database)
die_x, die_y = int(die.group(3)), int(die.group(4))
scale_x = width / die_x
scale_y = height / die_y

components = re.findall(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", text, re.M)
if not components:
    sys.exit("picture: no placed components in " + database)

fill = numpy.zeros((len(units) + 2, height, width))
macros = []
for name, master, x, y, orient in components:
    if master.startswith("sky130_sram"):
        macros.append((master, int(x), int(y), orient))
        continue
    if "tapvpwrvgnd" in master or "fill" in master or "decap" in master:
        continue
    column = min(int(int(x) * scale_x), width - 1)
    row = min(int(int(y) * scale_y), height - 1)
    kind = len(units)
    for index, (prefix, _) in enumerate(units):
        if name.startswith(prefix):
            kind = index
            break
    fill[kind, height - 1 - row, column] += 1

# macro outlines from their LEF sizes
sizes = {}
for lef in os.environ.get("PICTURE_LEFS", "").split():
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", open(lef).read())
    sizes[os.path.basename(lef)[:-4]] = (float(size.group(1)), float(size.group(2)))

# pool into blocks of a few pixels, about 25 um, so that density shows
block = 5
pooled = fill.reshape(fill.shape[0], height // block, block, width // block, block).sum(axis=(2, 4))
fill = pooled.repeat(block, axis=1).repeat(block, axis=2)
total = fill.sum(axis=0)
peak = max(numpy.percentile(total[total > 0], 90), 1.0)
named = fill[:len(units)]
owner = numpy.where(named.sum(axis=0) > 0, named.argmax(axis=0), len(units))
palette = numpy.array([color for _, color in units] + [other, other], dtype=float)
shade = numpy.clip(total / peak, 0.0, 1.0)[..., None]
image = (255 - shade * (255 - palette[owner])).astype(numpy.uint8)

for master, x, y, orient in macros:
    w, h = sizes.get(master, (0.0, 0.0))
    if orient in ("E", "W", "FE", "FW"):
        w, h = h, w
    x0 = int(x * scale_x)
    x1 = int((x + w * 1000) * scale_x)
    y0 = height - int((y + h * 1000) * scale_y)
    y1 = height - int(y * scale_y)
    image[max(y0, 0):y1, max(x0, 0):x1] = sram

rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


png = b"\x89PNG\r\n\x1a\n"
png += chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
png += chunk(b"IDAT", zlib.compress(rows, 9))
png += chunk(b"IEND", b"")
open(picture, "wb").write(png)
