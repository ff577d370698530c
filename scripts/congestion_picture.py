# python3 scripts/congestion_picture.py GUIDES DBU_PER_MICRON PICTURE
# draws the global routes' wire demand as a share of the tracks of M2 to M7, in squares of 4 x 4 routing
# cells, as a small png; via stacks (guides of one cell) and blockages are left out of the share
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from png import write_png

# track pitch (um) and the global router's adjustment of each layer, as flow/route.tcl sets them
LAYERS = {
    "M2": (0.036, 0.40),
    "M3": (0.036, 0.25),
    "M4": (0.048, 0.15),
    "M5": (0.048, 0.15),
    "M6": (0.064, 0.15),
    "M7": (0.064, 0.15),
}
WIDTH = 640
BIN = 4


def read_guides(path):
    boxes = []
    with open(path) as guides:
        for line in guides:
            fields = line.split()
            if len(fields) == 5 and fields[4] in LAYERS:
                x0, y0, x1, y1 = (int(value) for value in fields[:4])
                boxes.append((x0, y0, x1, y1, fields[4]))
    if not boxes:
        sys.exit(f"no guide on M2 to M7 in {path}")
    return boxes


def colour(share):
    # white below half of the tracks, through yellow to red at all of them, dark red over
    if share < 0.5:
        return (255, 255, 255)
    if share < 0.75:
        step = (share - 0.5) / 0.25
        return (255, 255, int(255 * (1 - step)))
    if share < 1.0:
        step = (share - 0.75) / 0.25
        return (255, int(255 - 200 * step), 0)
    return (150, 0, 0)


boxes = read_guides(sys.argv[1])
DBU = int(sys.argv[2])
cell = min(min(x1 - x0, y1 - y0) for x0, y0, x1, y1, _ in boxes)
x_min = min(box[0] for box in boxes)
y_min = min(box[1] for box in boxes)
columns = (max(box[2] for box in boxes) - x_min) // (cell * BIN) + 1
rows = (max(box[3] for box in boxes) - y_min) // (cell * BIN) + 1
demand = [[0.0] * columns for _ in range(rows)]
for x0, y0, x1, y1, layer in boxes:
    if x1 - x0 <= cell and y1 - y0 <= cell:
        continue
    for y in range((y0 - y_min) // cell, (y1 - y_min) // cell):
        for x in range((x0 - x_min) // cell, (x1 - x_min) // cell):
            demand[y // BIN][x // BIN] += 1
capacity = BIN * BIN * sum(cell / DBU / pitch * (1 - adjustment) for pitch, adjustment in LAYERS.values())

scale = WIDTH / columns
height = int(rows * scale) + 1
pixels = [[255] * (3 * WIDTH) for _ in range(height)]
shares = []
for row in range(rows):
    for column in range(columns):
        share = demand[row][column] / capacity
        if share > 0:
            shares.append(share)
        red, green, blue = colour(share)
        for y in range(int(row * scale), min(int((row + 1) * scale) + 1, height)):
            line = pixels[height - 1 - y]
            for x in range(int(column * scale), min(int((column + 1) * scale) + 1, WIDTH)):
                line[3 * x:3 * x + 3] = (red, green, blue)

write_png(sys.argv[3], WIDTH, height, pixels)
shares.sort()
print(f"picture: {sys.argv[3]}, {columns} x {rows} squares of {BIN * cell / DBU:.2f} um, "
      f"median share {shares[len(shares) // 2]:.2f}, 99th percentile {shares[len(shares) * 99 // 100]:.2f}, "
      f"over 1.0 in {sum(share > 1.0 for share in shares)} squares")
