# Placement map of the chip as a PNG: standard-cell density in grey, macros in green, pads in red.
import os
import struct
import sys
import zlib

import odb
from openroad import Design, Tech

layout, picture = sys.argv[1], sys.argv[2]
size = 800

tech = Tech()
design = Design(tech)
design.readDb(layout)
block = design.getBlock()
die = block.getDieArea()
scale = size / max(die.dx(), die.dy())

# CELL DENSITY
density = [[0.0] * size for _ in range(size)]
pixel_area = (1.0 / scale) ** 2
shapes = []
for inst in block.getInsts():
    box = inst.getBBox()
    master = inst.getMaster()
    if master.isBlock() or master.isPad() or master.getType() in ("PAD", "PAD_SPACER", "PAD_AREAIO"):
        shapes.append((box, (120, 200, 80) if master.isBlock() else (220, 80, 110)))
        continue
    if master.isFiller():
        continue
    x = min(size - 1, int(((box.xMin() + box.xMax()) // 2 - die.xMin()) * scale))
    y = min(size - 1, int(((box.yMin() + box.yMax()) // 2 - die.yMin()) * scale))
    density[size - 1 - y][x] += (box.xMax() - box.xMin()) * (box.yMax() - box.yMin()) / pixel_area

rows = []
for line in density:
    rows.append([(min(255, int(40 + 215 * value)),) * 3 for value in line])

# MACROS AND PADS
for box, colour in shapes:
    x0 = int((box.xMin() - die.xMin()) * scale)
    x1 = int((box.xMax() - die.xMin()) * scale)
    y0 = int((box.yMin() - die.yMin()) * scale)
    y1 = int((box.yMax() - die.yMin()) * scale)
    for y in range(max(0, y0), min(size, y1)):
        for x in range(max(0, x0), min(size, x1)):
            rows[size - 1 - y][x] = colour

raw = b"".join(b"\x00" + bytes(channel for pixel in row for channel in pixel) for row in rows)
chunk = lambda kind, data: struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))
with open(picture, "wb") as file:
    file.write(b"\x89PNG\r\n\x1a\n")
    file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", size, size, 8, 2, 0, 0, 0)))
    file.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    file.write(chunk(b"IEND", b""))
