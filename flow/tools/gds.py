# GDS of a DEF, for klayout -zz -r gds.py -rd source=DEF -rd tech=LYT -rd lefs="LEF..." -rd gds="GDS..." -rd out=GDS
import os
import re
import sys

import pya

# SRAM macros ship without a layout
ALLOWED_EMPTY = re.compile(r"^fake")

technology = pya.Technology()
technology.load(tech)  # noqa: F821 (from -rd)
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs.split()]  # noqa: F821
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(source, options)  # noqa: F821
top = layout.top_cell()

# Cells stay instances. The DEF gives placement and wiring, and each cell
# takes its layout from the kit's GDS or from a partition's own.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds.split():  # noqa: F821
    layout.read(path)

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top.name).copy_tree(layout.cell(top.name))

errors = 0
for cell in result.each_cell():
    if cell.is_empty() and not ALLOWED_EMPTY.match(cell.name):
        print(f"gds: cell {cell.name} has no layout")
        errors += 1
    if cell.name != top.name and cell.parent_cells() == 0:
        print(f"gds: cell {cell.name} is not instantiated")
        errors += 1

os.makedirs(os.path.dirname(os.path.abspath(out)), exist_ok=True)  # noqa: F821
result.write(out)  # noqa: F821
print(f"gds: {out}, {errors} errors")
sys.exit(1 if errors else 0)
