# Streams a routed DEF to GDS with the kit's cell layouts in place of their LEF views.
# Run as: klayout -zz -r flow/common/gds.py -rd design_def=DEF -rd lefs="A.lef B.lef" -rd cells="A.gds B.gds"
#   -rd tech=ASAP7.lyt -rd top=NAME -rd empty=REGEX -rd out=OUT.gds
import re
import sys

import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(design_def, options)
# Via cells are drawn from the LEF and need no library layout.
placed = {cell.name for cell in layout.each_cell() if cell.name != top and not cell.name.startswith("VIA_")}

# CELL LAYOUTS
# Each kit library is read on top of the DEF's cells, and its layout replaces the LEF view of the same name.
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
replaced = set()
for path in cells.split():
    library = pya.Layout()
    library.read(path)
    replaced |= {cell.name for cell in library.each_cell()}
    layout.read(path, merge)

# Cells that no library holds keep their LEF view; only those that the pattern allows may do so.
missing = sorted(name for name in placed if name not in replaced and not re.fullmatch(empty, name))
if missing:
    print("GDS no layout for: " + " ".join(missing))
    sys.exit(1)

# Library cells that the design does not use are dropped.
design = layout.cell(top)
for cell in list(layout.top_cells()):
    if cell.cell_index() != design.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

layout.write(out)
print("GDS wrote %s: %d cells, %d from the libraries" % (out, layout.cells(), len(placed & replaced)))
