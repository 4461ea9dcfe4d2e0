import re
import sys

import pya

# INPUTS
# Given with -rd: design (the DEF), out, lyt, lefs and cell_gds (lists separated by spaces), and
# allow_empty, a pattern for macros that have no drawn layout.
technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()

masters = set()
for path in lefs.split():
    with open(path) as lef:
        masters.update(re.findall(r"^MACRO (\S+)", lef.read(), re.M))

# DESIGN
# The DEF is read with the platform's layer map from the technology file, so that wires, vias and pins
# land on the layers that the decks expect.
layout = pya.Layout()
layout.read(design, options)
top = layout.top_cell()

# CELL LAYOUTS
# Every cell stays an instance, and only its contents are replaced by the drawn layout.
drawn = set()
for path in cell_gds.split():
    library = pya.Layout()
    library.read(path)
    for source in library.each_cell():
        target = layout.cell(source.name)
        if target is None or target.cell_index() == top.cell_index():
            continue
        target.clear()
        target.copy_tree(source)
        drawn.add(source.name)

missing = []
for cell in layout.each_cell():
    if cell.name not in masters or cell.name in drawn or cell.cell_index() == top.cell_index():
        continue
    if re.fullmatch(allow_empty, cell.name):
        print(f"gds: {cell.name} has no drawn layout and keeps its abstract")
    else:
        missing.append(cell.name)
if missing:
    print("gds: no drawn layout for " + ", ".join(sorted(missing)))
    sys.exit(1)

layout.write(out)
print(f"gds: wrote {out}, {len(drawn)} cells drawn")
