# openroad -python scripts/layout_picture.py DATABASE PICTURE
# draws the placed cells of the block, coloured by unit, as a small png
import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from png import write_png

UNITS = [
    ("u_seq/u_wmrf", (70, 130, 180)),
    ("u_seq/g_lane", (220, 120, 60)),
    ("u_seq", (240, 200, 80)),
    ("u_interp", (90, 170, 90)),
    ("u_out", (40, 110, 60)),
    ("u_ingest", (170, 100, 180)),
    ("u_cdc", (200, 60, 60)),
    ("u_ahb", (200, 60, 60)),
]
OTHER = (150, 150, 150)
MACRO = (60, 60, 60)
EMPTY = (255, 255, 255)
CORE = (235, 235, 235)
WIDTH = 640


def colour_of(name):
    for prefix, colour in UNITS:
        if name.startswith(prefix):
            return colour
    return OTHER


database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
die = block.getDieArea()
scale = WIDTH / die.dx()
height = int(die.dy() * scale) + 1
pixels = [[c for _ in range(WIDTH) for c in EMPTY] for _ in range(height)]


def paint(box, colour):
    x0 = int((box.xMin() - die.xMin()) * scale)
    x1 = max(x0 + 1, int((box.xMax() - die.xMin()) * scale))
    y0 = int((box.yMin() - die.yMin()) * scale)
    y1 = max(y0 + 1, int((box.yMax() - die.yMin()) * scale))
    for y in range(max(y0, 0), min(y1, height)):
        row = pixels[height - 1 - y]
        for x in range(max(x0, 0), min(x1, WIDTH)):
            row[3 * x:3 * x + 3] = colour


# rows show the core's l
for row in block.getRows():
    paint(row.getBBox(), CORE)

# cells, then macros on top
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or not inst.isPlaced():
        continue
    if master.getName().startswith(("TAPCELL", "FILLER", "DECAP")):
        continue
    paint(inst.getBBox(), colour_of(inst.getName()))
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        paint(inst.getBBox(), MACRO)

write_png(sys.argv[2], WIDTH, height, [list(row) for row in pixels])
print(f"picture: {sys.argv[2]}, {WIDTH} x {height} px")
