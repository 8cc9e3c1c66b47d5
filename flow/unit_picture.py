import collections
import os
import re
import sys

import klayout.db as db

import picture_view

def_file = os.environ["FLOW_DEF"]
output = os.environ["FLOW_PICTURE"]
resolution = float(os.environ["FLOW_PICTURE_RESOLUTION"])

# UNITS
# Name patterns on the flat netlist, first match wins. The egress registers
# sit inside the return buffer.
units = [
    ("ingress", r"u_ingress\.", "#1f4e9c"),
    ("egress", r"u_return_buffer\.(egress_|skid_|fab_rdata|u_egress_|u_skid_)", "#7fa7e0"),
    ("return buffer", r"u_return_buffer\.", "#7d4ea3"),
    ("write buffer", r"u_write_buffer\.", "#2b9348"),
    ("scheduler A", r"u_sched_a\.", "#e26a00"),
    ("scheduler B", r"u_sched_b\.", "#f6b26b"),
    ("register file", r"u_register_file\.", "#7f4f24"),
    ("TX strip A", r"u_tx_a\.", "#c81d25"),
    ("TX strip B", r"u_tx_b\.", "#f28482"),
    ("RX strip A", r"u_rx_a\.", "#00796b"),
    ("RX strip B", r"u_rx_b\.", "#4fd1c5"),
    ("crossing FIFO A", r"u_fifo_a\.", "#8a8a00"),
    ("crossing FIFO B", r"u_fifo_b\.", "#d9d56a"),
]
patterns = [re.compile(pattern) for _, pattern, _ in units]
other_color = "#cfcfcf"

sizes, classes = picture_view.read_lefs(picture_view.lef_files())
die, components, nets = picture_view.read_def(def_file, True)
logic = [name for name, component in components.items()
         if classes.get(component[0]) == "CORE" and not component[0].startswith(("TAPCELL", "FILLER", "DECAP"))]
macros = [name for name, component in components.items() if classes.get(component[0]) == "BLOCK"]
print("DEF %s: %d logic cells, %d macros" % (def_file, len(logic), len(macros)))
if len(macros) != 20:
    sys.exit("Expected 20 macros, found %d" % len(macros))

# UNIT OF EVERY CELL
# Registers and macros keep their hierarchy in the netlist, the synthesized
# logic does not. Each unnamed cell joins the unit that most of its nearest
# named neighbours belong to, stepping out through nets of small fanout.
# Clock, scan and wide select nets are left out, because they would carry
# a unit across the block.
unit_of = {}
for name in components:
    for index, pattern in enumerate(patterns):
        if pattern.match(name):
            unit_of[name] = index
            break

neighbours = collections.defaultdict(list)
for pins in nets:
    members = [instance for instance, pin in pins if instance != "PIN" and pin not in ("CLK", "SE", "SI")]
    if 2 <= len(members) <= 24:
        for member in members:
            neighbours[member].extend(other for other in members if other != member)

frontier = sorted(unit_of)
while frontier:
    votes = collections.defaultdict(collections.Counter)
    for name in frontier:
        for other in neighbours[name]:
            if other not in unit_of and classes.get(components[other][0]) == "CORE":
                votes[other][unit_of[name]] += 1
    for name, counts in votes.items():
        unit_of[name] = min(counts, key=lambda index: (-counts[index], index))
    frontier = sorted(votes)

for index, (label, _, _) in enumerate(units):
    members = [name for name in logic if unit_of.get(name) == index]
    named = sum(1 for name in members if patterns[index].match(name))
    print("Unit %-16s %6d cells by name, %6d by nets" % (label, named, len(members) - named))
    if named == 0:
        sys.exit("No cell of the %s matches %s" % (label, units[index][1]))
print("Unit %-16s %6d cells" % ("none", sum(1 for name in logic if name not in unit_of)))

# BOXES
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("units")
other_layer = layout.layer(100, 0)
unit_layers = [layout.layer(index + 1, 0) for index in range(len(units))]
macro_layers = [layout.layer(index + 1, 1) for index in range(len(units))]
outline_layer = layout.layer(200, 0)
text_layer = layout.layer(201, 0)

for name in logic:
    index = unit_of.get(name)
    top.shapes(other_layer if index is None else unit_layers[index]).insert(picture_view.box_of(components[name], sizes))
for name in macros:
    if name not in unit_of:
        sys.exit("Macro %s belongs to no unit" % name)
    top.shapes(macro_layers[unit_of[name]]).insert(picture_view.box_of(components[name], sizes))
top.shapes(outline_layer).insert(db.Path([die.p1, db.Point(die.left, die.top), die.p2,
                                          db.Point(die.right, die.bottom), die.p1], 400))

key_left = die.right + 8000
entries = [(unit_layers[index], label) for index, (label, _, _) in enumerate(units)]
entries += [(other_layer, "other logic"), (macro_layers[3], "SRAM macro")]
picture_view.add_key(top, text_layer, entries, key_left, die.top - 4000)

# PICTURE
styles = [(other_layer, other_color, other_color, 0, 0)]
styles += [(unit_layers[index], color, color, 0, 0) for index, (_, _, color) in enumerate(units)]
styles += [(macro_layers[index], color, "#000000", 2, 5) for index, (_, _, color) in enumerate(units)]
styles += [(outline_layer, "#404040", "#404040", 1, 0), (text_layer, "#000000", "#000000", 1, 0)]
target = db.DBox(die.left * 0.001 - 2, die.bottom * 0.001 - 2, key_left * 0.001 + 60, die.top * 0.001 + 2)
picture_view.save(layout, styles, target, resolution, output)
