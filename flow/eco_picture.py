import os
import sys

import klayout.db as db

import picture_view

start_file = os.environ["ECO_START_DEF"]
def_file = os.environ["FLOW_DEF"]
output = os.environ["FLOW_PICTURE"]
resolution = float(os.environ["FLOW_PICTURE_RESOLUTION"])

sizes, classes = picture_view.read_lefs(picture_view.lef_files())
_, start, _ = picture_view.read_def(start_file, False)
die, components, _ = picture_view.read_def(def_file, False)


def physical(master):
    return master.startswith(("TAPCELL", "FILLER", "DECAP"))


added = sorted(name for name, component in components.items()
               if name not in start and not physical(component[0]))
if not added:
    sys.exit("No cell of %s is missing from %s" % (def_file, start_file))
print("ECO cells: %d added" % len(added))

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("eco")
cell_layer = layout.layer(1, 0)
macro_layer = layout.layer(2, 0)
anchor_layer = layout.layer(3, 0)
added_layer = layout.layer(4, 0)
outline_layer = layout.layer(200, 0)
text_layer = layout.layer(201, 0)

# CELLS
# Start cells are drawn flat, and the cells that the ECO joins to (the lane
# clock gates, the tx_valid launch flops and the core reset synchronizer)
# and the added cells are marked with rings, because at this scale a cell
# is under a pixel wide.
logic = db.Region()
for name, component in components.items():
    master = component[0]
    if classes.get(master) == "BLOCK":
        top.shapes(macro_layer).insert(picture_view.box_of(component, sizes))
    elif not physical(master) and name not in added:
        logic.insert(picture_view.box_of(component, sizes))
top.shapes(cell_layer).insert(logic.merged())

anchors = ["u_tx_a.u_lane_clock_gate.u_cell", "u_tx_b.u_lane_clock_gate.u_cell",
           "u_tx_a.tx_valid$_DFF_P_", "u_tx_b.tx_valid$_DFF_P_", "u_core_reset.reset_stage$_DFF_P_"]


def ring(layer, component, radius, width):
    centre = picture_view.box_of(component, sizes).center()
    outer = db.Region(db.Polygon.ellipse(db.Box(centre.x - radius, centre.y - radius,
                                                 centre.x + radius, centre.y + radius), 32))
    inner = db.Region(db.Polygon.ellipse(db.Box(centre.x - radius + width, centre.y - radius + width,
                                                 centre.x + radius - width, centre.y + radius - width), 32))
    top.shapes(layer).insert(outer - inner)


for name in anchors:
    if name not in components:
        sys.exit("No instance %s in %s" % (name, def_file))
    ring(anchor_layer, components[name], 6000, 1000)
for name in added:
    ring(added_layer, components[name], 2500, 900)
    top.shapes(added_layer).insert(picture_view.box_of(components[name], sizes))

top.shapes(outline_layer).insert(db.Path([die.p1, db.Point(die.left, die.top), die.p2,
                                          db.Point(die.right, die.bottom), die.p1], 400))
key_left = die.right + 8000
entries = [(added_layer, "added cell"), (anchor_layer, "lane clock gate,"), (None, "tx_valid flop or"),
           (None, "reset synchronizer"), (cell_layer, "start cells"), (macro_layer, "SRAM macro")]
picture_view.add_key(top, text_layer, entries, key_left, die.top - 4000)

# PICTURE
styles = [(cell_layer, "#d9d9d9", "#d9d9d9", 0, 0), (macro_layer, "#ffffff", "#000000", 1, 0),
          (anchor_layer, "#1f4e9c", "#1f4e9c", 0, 0), (added_layer, "#d7191c", "#d7191c", 0, 0),
          (outline_layer, "#404040", "#404040", 1, 0), (text_layer, "#000000", "#000000", 1, 0)]
target = db.DBox(die.left * 0.001 - 2, die.bottom * 0.001 - 2, key_left * 0.001 + 45, die.top * 0.001 + 2)
picture_view.save(layout, styles, target, resolution, output)
