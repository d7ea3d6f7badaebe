"""Placement picture of a database: cells coloured by the unit that holds them."""
import struct
import sys
import zlib

import odb

odb_path, image_path = sys.argv[1:3]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 1000

# unit colours, by instance name prefix, first match wins
units = [
    ("u_read_front.", (230, 120, 40)),
    ("u_read_back.u_engine0.", (200, 40, 40)),
    ("u_read_back.u_engine1.", (240, 90, 150)),
    ("u_read_back.", (60, 120, 220)),
    ("u_write_path.", (50, 170, 80)),
    ("u_bist.", (150, 90, 200)),
    ("u_ring_node.", (230, 200, 40)),
    ("u_codec", (170, 170, 170)),
    ("u_clamp", (240, 140, 40)),
    ("g_clamp", (240, 140, 40)),
    ("u_error_log.", (200, 40, 40)),
    ("u_sequencer.", (150, 90, 200)),
    ("u_ring_node", (230, 200, 40)),
]
other = (120, 120, 120)
background = (20, 20, 30)
macro_colour = (90, 90, 100)
band_colour = (70, 70, 120)

database = odb.read_db(odb.dbDatabase.create(), odb_path)
block = database.getChip().getBlock()
die = block.getDieArea()
scale = width / die.dx()
height = max(1, int(die.dy() * scale))
pixels = [bytearray(background * width) for _ in range(height)]


def fill(box, colour):
    x0 = max(0, int((box.xMin() - die.xMin()) * scale))
    x1 = min(width, max(x0 + 1, int((box.xMax() - die.xMin()) * scale)))
    y0 = max(0, int((box.yMin() - die.yMin()) * scale))
    y1 = min(height, max(y0 + 1, int((box.yMax() - die.yMin()) * scale)))
    for y in range(y0, y1):
        row = pixels[height - 1 - y]
        row[3 * x0:3 * x1] = bytes(colour) * (x1 - x0)


# reserved M6 bands, drawn under the cells
for blockage in block.getObstructions():
    if blockage.getBBox().getTechLayer().getName() == "M6":
        fill(blockage.getBBox(), band_colour)

for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        fill(inst.getBBox(), macro_colour)
        continue
    if master.getType() in ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP_PRE", "ENDCAP_POST"):
        continue
    name = inst.getName()
    colour = next((rgb for prefix, rgb in units if name.startswith(prefix)), other)
    fill(inst.getBBox(), colour)

raw = b"".join(b"\x00" + bytes(row) for row in pixels)


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


with open(image_path, "wb") as image:
    image.write(b"\x89PNG\r\n\x1a\n")
    image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    image.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    image.write(chunk(b"IEND", b""))
