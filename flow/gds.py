# GDS of a routed DEF: klayout -zz -r flow/gds.py -rd tech=FILE.lyt -rd routed=FILE.def -rd lefs="..." -rd gds="..." -rd top=NAME -rd allow_empty=REGEX -rd out=FILE.gds
import re
import sys

import pya

# Reader setup
# The LEFs are given with absolute paths in place of the technology file's relative one, which KLayout
# would resolve from the DEF's folder and then drop every via without an error.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(routed, options)
top_index = layout.cell(top).cell_index()

# Cell layouts
# The abstracts that the DEF reader made from LEF are emptied and the kit's GDS fills them, except the
# vias and fill that the DEF itself defines.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_") and not cell.name.endswith("_DEF_FILL"):
        cell.clear()
for name in gds.split():
    layout.read(name)

merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(top).copy_tree(layout.cell(top))

# Cells without a layout
# The register files ship without GDS and stay empty, as black boxes.
errors = 0
allowed = re.compile(allow_empty)
for cell in merged.each_cell():
    if cell.is_empty():
        if allowed.match(cell.name):
            print("gds: %s has no layout and stays a black box" % cell.name)
        else:
            print("gds: error: %s has no layout" % cell.name)
            errors += 1
    elif cell.name != top and cell.parent_cells() == 0:
        print("gds: error: %s is not placed in %s" % (cell.name, top))
        errors += 1

if errors:
    sys.exit(1)
merged.write(out)
print("gds: wrote %s with %d cells" % (out, merged.cells()))
