import re
import sys

import pya

# Run as klayout -zz -r stream_gds.py -rd tech=... -rd lefs=... -rd gds=... -rd def_file=... -rd top=... -rd out=...

# TECHNOLOGY
# The LEF files are given by absolute path. The platform's .lyt names its LEF
# relative to the DEF's folder, and a via that is not found is dropped with
# only a warning.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

# DEF
layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(top).cell_index()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()

# CELL LAYOUTS
for path in gds.split():
    layout.read(path)

final = pya.Layout()
final.dbu = layout.dbu
final.create_cell(top).copy_tree(layout.cell(top))

# CHECKS
# The SRAM views of the kit have no layout, so they stay empty cells and are
# read as black boxes at sign-off. Any other empty cell is an error.
black_box = re.compile(r"^fake(ram|ram7|regfile)_")
errors = 0
for cell in final.each_cell():
    if cell.is_empty():
        if black_box.match(cell.name):
            print(f"stream: {cell.name} has no layout and stays a black box")
        else:
            print(f"stream: {cell.name} has no layout")
            errors += 1
    elif cell.name != top and cell.parent_cells() == 0:
        print(f"stream: {cell.name} is not placed in {top}")
        errors += 1

vias = sum(1 for cell in final.each_cell() if cell.name.startswith("VIA_"))
print(f"stream: {final.cells()} cells, {vias} via cells")
if vias == 0:
    print("stream: no via cells, so the LEF files were not read")
    errors += 1

if errors:
    sys.exit(1)
final.write(out)
