import os
import re
import sys

import klayout.db as db

def_file = os.environ["GDS_DEF"]
output = os.environ["GDS_OUTPUT"]
lef_files = [os.path.abspath(path) for path in os.environ["GDS_LEFS"].split()]
cell_gds = os.environ["GDS_CELLS"].split()
allow_empty = re.compile(os.environ["GDS_ALLOW_EMPTY"])

# DEF WITH THE PLATFORM'S LAYER MAP
# The technology names its LEF files relative to the DEF's folder, which
# loses the vias of a DEF read from anywhere else, so the list is replaced
# by full paths. Cells come in empty, to be filled from their own GDS.
technology = db.Technology()
technology.load(os.environ["GDS_TECH"])
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lef_files
lefdef.macro_resolution_mode = 2

layout = db.Layout()
layout.read(def_file, options)
tops = layout.top_cells()
if len(tops) != 1:
    sys.exit("The DEF gave %d top cells" % len(tops))
top = tops[0]
print("DEF %s: top cell %s, %d cells below it" % (def_file, top.name, len(list(top.each_child_cell()))))

# CELL LAYOUTS
# Each GDS adds its shapes to the cells of the same name.
for path in cell_gds:
    layout.read(path)
    print("Read %s" % path)

used = set(top.called_cells())
unused = [cell.cell_index() for cell in layout.each_cell()
          if cell.cell_index() not in used and cell.cell_index() != top.cell_index()]
layout.delete_cells(unused)

# CHECK
empty = sorted(layout.cell(index).name for index in used if layout.cell(index).is_empty())
allowed = [name for name in empty if allow_empty.fullmatch(name)]
missing = [name for name in empty if not allow_empty.fullmatch(name)]
for name in allowed:
    print("Cell %s has no layout, as allowed" % name)
if missing:
    sys.exit("Cells without layout: %s" % " ".join(missing))

layout.write(output)
print("Wrote %s: %d cells, top %s" % (output, len(used) + 1, top.name))
