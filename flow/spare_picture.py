import os
import re
import sys

import klayout.db as db

import picture_view

start_file = os.environ["ECO_START_DEF"]
def_file = os.environ["FLOW_DEF"]
output = os.environ["FLOW_PICTURE"]
resolution = float(os.environ["FLOW_PICTURE_RESOLUTION"])
flop_reach = float(os.environ["SPARE_FLOP_REACH"]) * 1000

sizes, classes = picture_view.read_lefs(picture_view.lef_files())
_, start, _ = picture_view.read_def(start_file, False)
die, components, _ = picture_view.read_def(def_file, False)


def physical(master):
    return master.startswith(("TAPCELL", "FILLER", "DECAP"))


groups = {}
for name, component in components.items():
    match = re.match(r"spare_g(\d+)_(\w+)$", name)
    if match:
        groups.setdefault(int(match.group(1)), {})[match.group(2)] = component
if not groups:
    sys.exit("No spare group in %s" % def_file)

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("spares")
cell_layer = layout.layer(1, 0)
macro_layer = layout.layer(2, 0)
group_layer = layout.layer(3, 0)
flop_layer = layout.layer(4, 0)
outline_layer = layout.layer(200, 0)
text_layer = layout.layer(201, 0)

# CELLS
# Start cells are drawn flat. Each group is a ring at the centre of its
# gates, and a flop that stands beside its chain link, away from its group,
# is a ring of its own, because at this scale a cell is under a pixel wide.
logic = db.Region()
for name, component in components.items():
    master = component[0]
    if classes.get(master) == "BLOCK":
        top.shapes(macro_layer).insert(picture_view.box_of(component, sizes))
    elif not physical(master) and name in start:
        logic.insert(picture_view.box_of(component, sizes))
top.shapes(cell_layer).insert(logic.merged())


def ring(layer, centre, radius, width):
    outer = db.Region(db.Polygon.ellipse(db.Box(centre.x - radius, centre.y - radius,
                                                 centre.x + radius, centre.y + radius), 32))
    inner = db.Region(db.Polygon.ellipse(db.Box(centre.x - radius + width, centre.y - radius + width,
                                                 centre.x + radius - width, centre.y + radius - width), 32))
    top.shapes(layer).insert(outer - inner)


apart = 0
for number, cells in sorted(groups.items()):
    gates = [picture_view.box_of(component, sizes).center() for function, component in cells.items() if function != "flop"]
    centre = db.Point(sum(p.x for p in gates) // len(gates), sum(p.y for p in gates) // len(gates))
    ring(group_layer, centre, 2500, 1000)
    for function, component in cells.items():
        top.shapes(group_layer).insert(picture_view.box_of(component, sizes))
    if "flop" in cells:
        flop = picture_view.box_of(cells["flop"], sizes).center()
        if flop.distance(centre) > flop_reach:
            ring(flop_layer, flop, 1800, 700)
            apart += 1
print("Spare groups: %d, flops beside their links: %d" % (len(groups), apart))

top.shapes(outline_layer).insert(db.Path([die.p1, db.Point(die.left, die.top), die.p2,
                                          db.Point(die.right, die.bottom), die.p1], 400))
key_left = die.right + 8000
entries = [(group_layer, "spare group"), (flop_layer, "spare flop at"), (None, "its chain link"),
           (cell_layer, "1.1 cells"), (macro_layer, "SRAM macro")]
picture_view.add_key(top, text_layer, entries, key_left, die.top - 4000)

# PICTURE
styles = [(cell_layer, "#d9d9d9", "#d9d9d9", 0, 0), (macro_layer, "#ffffff", "#000000", 1, 0),
          (group_layer, "#d7191c", "#d7191c", 0, 0), (flop_layer, "#1f4e9c", "#1f4e9c", 0, 0),
          (outline_layer, "#404040", "#404040", 1, 0), (text_layer, "#000000", "#000000", 1, 0)]
target = db.DBox(die.left * 0.001 - 2, die.bottom * 0.001 - 2, key_left * 0.001 + 45, die.top * 0.001 + 2)
picture_view.save(layout, styles, target, resolution, output)
