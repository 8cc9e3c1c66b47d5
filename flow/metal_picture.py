import os
import re
import sys

import klayout.db as db

import picture_view

def_file = os.environ["FLOW_DEF"]
output = os.environ["FLOW_PICTURE"]
resolution = float(os.environ["FLOW_PICTURE_RESOLUTION"])
with open(os.environ["METAL_CHANGED_NETS"]) as handle:
    changed = [line.strip() for line in handle if line.strip()]
with open(os.environ["METAL_TAKEN_SPARES"]) as handle:
    taken = {line.split("#")[0].strip() for line in handle} - {""}
new_prefix = os.environ.get("METAL_NEW_NETS", "eco_cmd_")
base_label = os.environ.get("METAL_BASE_LABEL", "1.2 cells")

sizes, classes = picture_view.read_lefs(picture_view.lef_files())
die, components, _ = picture_view.read_def(def_file, False)

# ROUTES
# Only the changed nets' wires are read. A point written with * repeats the
# coordinate of the one before it.
routes = {}
pins = {}
with open(def_file) as defs:
    in_nets = False
    name = None
    statement = ""
    for line in defs:
        words = line.split()
        if words[:1] == ["NETS"]:
            in_nets = True
            continue
        if words[:2] == ["END", "NETS"]:
            break
        if not in_nets:
            continue
        statement += line
        if not line.rstrip().endswith(";"):
            continue
        found = re.match(r"\s*-\s+(\S+)", statement)
        if found and found.group(1) in changed:
            name = found.group(1)
            pins[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
            segments = []
            for part in re.split(r"\+ ROUTED|\bNEW\b", statement)[1:]:
                tokens = part.split()
                if not tokens:
                    continue
                layer = tokens[0]
                points = []
                last = None
                for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", part):
                    px = int(x) if x != "*" else last[0]
                    py = int(y) if y != "*" else last[1]
                    last = (px, py)
                    points.append(last)
                segments.append((layer, points))
            routes[name] = segments
        statement = ""
missing = [name for name in changed if name not in routes]
if missing:
    sys.exit("No route for %s in %s" % (" ".join(missing), def_file))

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("metal")
cell_layer = layout.layer(1, 0)
macro_layer = layout.layer(2, 0)
new_layer = layout.layer(3, 0)
refuse_layer = layout.layer(4, 0)
data_layer = layout.layer(5, 0)
spare_layer = layout.layer(6, 0)
outline_layer = layout.layer(200, 0)
text_layer = layout.layer(201, 0)


def physical(master):
    return master.startswith(("TAPCELL", "FILLER", "DECAP"))


logic = db.Region()
for name, component in components.items():
    master = component[0]
    if classes.get(master) == "BLOCK":
        top.shapes(macro_layer).insert(picture_view.box_of(component, sizes))
    elif not physical(master) and not name.startswith("spare_"):
        logic.insert(picture_view.box_of(component, sizes))
top.shapes(cell_layer).insert(logic.merged())

# Wires are drawn wider than drawn on silicon, so that they show at this
# scale, and each taken cell is marked by a ring.
length = {}
for name, segments in routes.items():
    if name.startswith(new_prefix):
        layer = new_layer
    elif "refuse" in name or any(pin == "Y" and cell.startswith("load_slew") for cell, pin in pins[name]):
        layer = refuse_layer
    else:
        layer = data_layer
    total = 0
    for _, points in segments:
        if len(points) < 2:
            continue
        path = db.Path([db.Point(x, y) for x, y in points], 900)
        top.shapes(layer).insert(path)
        total += sum(abs(a[0] - b[0]) + abs(a[1] - b[1]) for a, b in zip(points, points[1:]))
    length[name] = total / 1000.0


def ring(layer, centre, radius, width):
    outer = db.Region(db.Polygon.ellipse(db.Box(centre.x - radius, centre.y - radius,
                                                 centre.x + radius, centre.y + radius), 32))
    inner = db.Region(db.Polygon.ellipse(db.Box(centre.x - radius + width, centre.y - radius + width,
                                                 centre.x + radius - width, centre.y + radius - width), 32))
    top.shapes(layer).insert(outer - inner)


for name in sorted(taken):
    if name not in components:
        sys.exit("Taken spare %s is not in %s" % (name, def_file))
    ring(spare_layer, picture_view.box_of(components[name], sizes).center(), 2500, 900)
for name in sorted(routes):
    print("%-28s %7.1f um of drawn route" % (name, length[name]))

top.shapes(outline_layer).insert(db.Path([die.p1, db.Point(die.left, die.top), die.p2,
                                          db.Point(die.right, die.bottom), die.p1], 400))
key_left = die.right + 8000
entries = [(new_layer, "new nets"), (data_layer, "moved D nets"), (None, "and tie nets"), (refuse_layer, "refuse nets"),
           (spare_layer, "taken spares"), (cell_layer, base_label), (macro_layer, "SRAM macro")]
picture_view.add_key(top, text_layer, entries, key_left, die.top - 4000)

# PICTURE
styles = [(cell_layer, "#e3e3e3", "#e3e3e3", 0, 0), (macro_layer, "#ffffff", "#000000", 1, 0),
          (refuse_layer, "#1f4e9c", "#1f4e9c", 0, 0), (data_layer, "#2b8a3e", "#2b8a3e", 0, 0),
          (new_layer, "#d7191c", "#d7191c", 0, 0), (spare_layer, "#000000", "#000000", 0, 0),
          (outline_layer, "#404040", "#404040", 1, 0), (text_layer, "#000000", "#000000", 1, 0)]
target = db.DBox(die.left * 0.001 - 2, die.bottom * 0.001 - 2, key_left * 0.001 + 45, die.top * 0.001 + 2)
picture_view.save(layout, styles, target, resolution, output)
