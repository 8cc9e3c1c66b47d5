import os
import sys
import xml.etree.ElementTree as tree

import klayout.db as db

before_file, after_file = os.environ["DIFF_BEFORE"], os.environ["DIFF_AFTER"]

# LAYER NAMES
names = {}
for properties in tree.parse(os.environ["DIFF_LAYER_PROPERTIES"]).getroot().iter("properties"):
    source = properties.findtext("source", "")
    name = properties.findtext("name", "")
    if "/" in source and name:
        layer, datatype = source.split("@")[0].split("/")
        words = name.replace("/", " ").split()
        names[(int(layer), int(datatype))] = words[2] if len(words) > 2 else name


def read(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit("%s has %d top cells" % (path, len(tops)))
    return layout, tops[0]


before, before_top = read(before_file)
after, after_top = read(after_file)

# CELLS BELOW THE TOP
# Every cell must keep its content, so a change can only be in the top
# cell's own shapes and in its instances.
changed_cells = []
for cell in after.each_cell():
    if cell.cell_index() == after_top.cell_index():
        continue
    other = before.cell(cell.name)
    if other is None:
        changed_cells.append(cell.name + " (new)")
        continue
    for index in after.layer_indexes():
        info = after.get_info(index)
        before_index = before.find_layer(info)
        shapes = set(str(shape.polygon) for shape in cell.shapes(index).each())
        if before_index is None:
            old = set()
        else:
            old = set(str(shape.polygon) for shape in other.shapes(before_index).each())
        if shapes != old:
            changed_cells.append(cell.name)
            break
print("cells below the top with other content: %d %s" % (len(changed_cells), " ".join(changed_cells[:5])))

# TOP-CELL SHAPES
# Each layer's own shapes in the top cell are compared by XOR.
layers = sorted({(after.get_info(i).layer, after.get_info(i).datatype) for i in after.layer_indexes()} |
                {(before.get_info(i).layer, before.get_info(i).datatype) for i in before.layer_indexes()})
touched = []
for layer, datatype in layers:
    regions = []
    for layout, top in ((before, before_top), (after, after_top)):
        index = layout.find_layer(db.LayerInfo(layer, datatype))
        region = db.Region()
        if index is not None:
            region.insert(top.shapes(index))
        regions.append(region)
    difference = regions[0] ^ regions[1]
    if not difference.is_empty():
        name = names.get((layer, datatype), "%d/%d" % (layer, datatype))
        touched.append(name)
        print("layer %-8s %d/%d: %d polygons differ, %.3f um2" % (name, layer, datatype, difference.count(),
                                                                   difference.area() * after.dbu * after.dbu))

# TOP-CELL INSTANCES
# Vias are cells of their own, so a changed via is a changed instance.
def instances(layout, top):
    found = {}
    for instance in top.each_inst():
        key = (instance.cell.name, str(instance.cplx_trans))
        found[key] = found.get(key, 0) + 1
    return found


old = instances(before, before_top)
new = instances(after, after_top)
by_cell = {}
for key in set(old) | set(new):
    count = abs(old.get(key, 0) - new.get(key, 0))
    if count:
        by_cell[key[0]] = by_cell.get(key[0], 0) + count
for cell, count in sorted(by_cell.items()):
    layers_of_cell = sorted({names.get((after.get_info(i).layer, after.get_info(i).datatype), str(after.get_info(i)))
                             for i in after.layer_indexes() if not after.cell(cell).shapes(i).is_empty()})
    touched.extend(layers_of_cell)
    print("instances of %s that differ: %d, on %s" % (cell, count, " ".join(layers_of_cell)))
print("GDS LAYER DIFF: layers touched %s" % (" ".join(sorted(set(touched))) or "none"))
