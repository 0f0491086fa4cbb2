# Draws a placed or routed database as a PNG, each cell coloured by the unit it belongs to.
# openroad -python scripts/layout_picture.py DATABASE PNG PIXELS_PER_UM [LEF ...]
import struct
import sys
import zlib

import numpy
import odb
from openroad import Design, Tech

database, picture, scale = sys.argv[1], sys.argv[2], float(sys.argv[3])

tech = Tech()
for lef in sys.argv[4:]:
    tech.readLef(lef)
design = Design(tech)
design.readDb(database)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()

# unit colours, first match wins
units = [
    ("u_loop", (200, 40, 40)),
    ("u_context", (230, 140, 30)),
    ("u_segment_table", (40, 150, 60)),
    ("u_rotate", (40, 90, 200)),
    ("u_input", (60, 180, 190)),
    ("u_output", (170, 60, 170)),
    ("u_ingress", (60, 180, 190)),
    ("u_dispatch", (40, 90, 200)),
    ("u_post", (230, 140, 30)),
    ("u_merge", (170, 60, 170)),
    ("u_egress", (40, 150, 60)),
    ("u_retire", (200, 40, 40)),
    ("u_regs", (120, 80, 40)),
    ("u_reset", (0, 0, 0)),
]
other = (150, 150, 150)
physical = (225, 225, 225)
macro = (70, 70, 70)

width = int((die.xMax() - die.xMin()) / dbu * scale) + 1
height = int((die.yMax() - die.yMin()) / dbu * scale) + 1
image = numpy.full((height, width, 3), 255, dtype=numpy.uint8)


def paint(box, colour):
    x0 = int((box.xMin() - die.xMin()) / dbu * scale)
    x1 = max(x0 + 1, int((box.xMax() - die.xMin()) / dbu * scale))
    y0 = int((box.yMin() - die.yMin()) / dbu * scale)
    y1 = max(y0 + 1, int((box.yMax() - die.yMin()) / dbu * scale))
    image[height - y1:height - y0, x0:x1] = colour


# keep-outs and blockages first, as light outlines
for blockage in block.getBlockages():
    paint(blockage.getBBox(), (255, 230, 230))

for inst in block.getInsts():
    if not inst.isPlaced():
        continue
    master = inst.getMaster()
    if master.isBlock():
        colour = macro
    elif master.isFiller() or master.getType() in ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP"):
        colour = physical
    else:
        name = inst.getName()
        colour = next((c for prefix, c in units if name.startswith(prefix)), other)
    paint(inst.getBBox(), colour)

raw = b"".join(b"\x00" + row.tobytes() for row in image)
chunk = lambda kind, data: struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
with open(picture, "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n")
    out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    out.write(chunk(b"IEND", b""))
print(f"wrote {picture}, {width} x {height}")
