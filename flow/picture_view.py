import os
import re

import klayout.db as db
import klayout.lay as lay

component_line = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def lef_files():
    return ([os.environ["FLOW_TECH_LEF"]] + os.environ["FLOW_CELL_LEFS"].split()
            + os.environ["FLOW_MACRO_LEFS"].split())


def read_lefs(paths):
    sizes = {}
    classes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and words == ["END", macro]:
                    macro = None
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
                elif macro and len(words) >= 2 and words[0] == "CLASS":
                    classes[macro] = words[1]
    return sizes, classes


def read_def(path, with_nets):
    die = None
    components = {}
    nets = []
    section = None
    statement = ""
    with open(path) as defs:
        for line in defs:
            words = line.split()
            if not words:
                continue
            if words[0] == "DIEAREA":
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = db.Box(numbers[0], numbers[1], numbers[2], numbers[3])
                continue
            if words[0] in ("COMPONENTS", "NETS"):
                section = words[0]
                statement = ""
                continue
            if words[0] == "END" and len(words) > 1:
                section = None
                continue
            if section is None or (section == "NETS" and not with_nets):
                continue
            statement += line
            if not line.rstrip().endswith(";"):
                continue
            if section == "COMPONENTS":
                found = component_line.match(statement)
                if found:
                    name, master, x, y, orient = found.groups()
                    components[name] = (master, int(x), int(y), orient)
            else:
                nets.append(connection.findall(statement))
            statement = ""
    if die is None:
        raise SystemExit("No DIEAREA in %s" % path)
    return die, components, nets


def box_of(component, sizes):
    master, x, y, orient = component
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.Box(x, y, x + width, y + height)


def add_key(top, text_layer, entries, left, top_y):
    pitch = 9000
    for index, (layer, label) in enumerate(entries):
        y = top_y - index * pitch
        if layer is not None:
            top.shapes(layer).insert(db.Box(left, y - 5000, left + 5000, y))
        top.shapes(text_layer).insert(db.Text(label, db.Trans(db.Point(left + 7500, y - 4800)), 4500, 0))


def save(layout, styles, target, resolution, output):
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "1")
    view.set_config("apply-text-trans", "true")
    view.set_config("text-color", "#000000")
    view.show_layout(layout, False)
    view.clear_layers()
    for layer, fill, frame, width, dither in styles:
        info = layout.get_info(layer)
        node = lay.LayerPropertiesNode()
        node.source = "%d/%d@1" % (info.layer, info.datatype)
        node.fill_color = int(fill[1:], 16)
        node.frame_color = int(frame[1:], 16)
        node.width = width
        node.dither_pattern = dither
        view.insert_layer(view.end_layers(), node)
    view.max_hier()

    # Oversampling blends the cells narrower than a pixel instead of
    # drawing each as a full pixel of its colour.
    width = round(target.width() / resolution)
    height = round(target.height() / resolution)
    view.save_image_with_options(output, width, height, 0, 2, 0, target, False)
    print("Wrote %s: %d x %d pixels, %d bytes" % (output, width, height, os.path.getsize(output)))
