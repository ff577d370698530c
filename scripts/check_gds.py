import os
import sys

import pya

views = os.environ["VIEWS"]
layout = pya.Layout()
layout.read(os.path.join(views, "chest.gds"))
failed = False

top = layout.top_cells()
if [cell.name for cell in top] != ["chest"]:
    print("FAIL gds: top cells are %s, not chest" % [cell.name for cell in top])
    sys.exit(1)
box = top[0].dbbox()
print("gds: chest spans %.3f x %.3f um" % (box.width(), box.height()))

# the srams are abstract views without layout, which the readme states
for cell in layout.each_cell():
    if cell.name.startswith("fakeram"):
        shapes = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
        print("gds: %s has %d shapes and %d instances" % (cell.name, shapes, cell.child_instances()))
        if shapes or cell.child_instances():
            print("FAIL gds: %s has layout, which the readme denies" % cell.name)
            failed = True

# the lef's size is the layout's extent
with open(os.path.join(views, "chest.lef")) as lef:
    for line in lef:
        if line.strip().startswith("SIZE"):
            width, height = float(line.split()[1]), float(line.split()[3])
if abs(width - box.width()) > 0.001 or abs(height - box.height()) > 0.001:
    print("FAIL gds: the lef's SIZE %.3f x %.3f differs from the layout" % (width, height))
    failed = True

sys.exit(1 if failed else 0)
