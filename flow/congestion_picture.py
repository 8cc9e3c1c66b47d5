import csv
import os
import sys

import klayout.db as db

import picture_view

def_file = os.environ["FLOW_DEF"]
heatmap_file = os.environ["FLOW_HEATMAP"]
output = os.environ["FLOW_PICTURE"]
resolution = float(os.environ["FLOW_PICTURE_RESOLUTION"])

# LEVELS
# Usage of each gcell in steps of 10%, the last step up to full.
colors = ["#eef3f8", "#d3e3f0", "#a6c8e0", "#6fa8d0", "#9fd39a",
          "#e6f29a", "#fee38b", "#fdae61", "#f16a3f", "#b2182b"]

sizes, classes = picture_view.read_lefs(picture_view.lef_files())
die, components, _ = picture_view.read_def(def_file, False)
macros = [name for name, component in components.items() if classes.get(component[0]) == "BLOCK"]
if len(macros) != 20:
    sys.exit("Expected 20 macros, found %d" % len(macros))

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("congestion")
level_layers = [layout.layer(index + 1, 0) for index in range(len(colors))]
macro_layer = layout.layer(100, 0)
outline_layer = layout.layer(200, 0)
text_layer = layout.layer(201, 0)

# GCELLS
# A gcell over an SRAM reads 90 to 100% because the macro's obstruction
# takes most of its capacity, not because nets crowd it, so it is drawn
# apart from the usage scale.
macro_boxes = [picture_view.box_of(components[name], sizes) for name in macros]
blocked = db.Region()
regions = [db.Region() for _ in colors]
values = []
with open(heatmap_file) as table:
    rows = csv.reader(table)
    header = next(rows)
    if len(header) != 5 or not header[4].startswith("value"):
        sys.exit("Unexpected heat map header in %s: %s" % (heatmap_file, ",".join(header)))
    for row in rows:
        x0, y0, x1, y1, value = (float(field) for field in row)
        box = db.Box(round(x0 * 1000), round(y0 * 1000), round(x1 * 1000), round(y1 * 1000))
        if any(macro.contains(box.center()) for macro in macro_boxes):
            blocked.insert(box)
            continue
        values.append(value)
        level = min(int(value // 10), len(colors) - 1)
        regions[level].insert(box)
if not values:
    sys.exit("No gcells in %s" % heatmap_file)
for level, region in enumerate(regions):
    top.shapes(level_layers[level]).insert(region.merged())
blocked_layer = layout.layer(99, 0)
top.shapes(blocked_layer).insert(blocked.merged())
print("Heat map %s: %d gcells outside the SRAMs, highest %.1f%%, %.1f%% of them at 90%% or more; %d gcells over SRAMs"
      % (heatmap_file, len(values), max(values), 100.0 * sum(1 for value in values if value >= 90) / len(values),
         blocked.count()))

for box in macro_boxes:
    top.shapes(macro_layer).insert(box)
top.shapes(outline_layer).insert(db.Path([die.p1, db.Point(die.left, die.top), die.p2,
                                          db.Point(die.right, die.bottom), die.p1], 400))

key_left = die.right + 8000
entries = [(None, "gcell usage")]
entries += [(level_layers[level], "%d to %d%%" % (10 * level, 10 * level + 10))
            for level in reversed(range(len(colors)))]
entries += [(blocked_layer, "over SRAM, blocked"), (None, "not routing demand"), (macro_layer, "SRAM macro outline")]
picture_view.add_key(top, text_layer, entries, key_left, die.top - 4000)

# PICTURE
styles = [(level_layers[level], color, color, 0, 0) for level, color in enumerate(colors)]
styles += [(blocked_layer, "#b8b8b8", "#b8b8b8", 0, 0), (macro_layer, "#000000", "#000000", 2, 1),
           (outline_layer, "#404040", "#404040", 1, 0), (text_layer, "#000000", "#000000", 1, 0)]
target = db.DBox(die.left * 0.001 - 2, die.bottom * 0.001 - 2, key_left * 0.001 + 45, die.top * 0.001 + 2)
picture_view.save(layout, styles, target, resolution, output)
