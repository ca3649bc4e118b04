# run as: klayout -b -r scripts/def2gds.py -rd design=D.def -rd out=D.gds -rd tech=T.lyt
#   -rd lefs="..." -rd gds="..." [-rd empty=REGEXP]
import os
import re
import sys

import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options.dup()
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.abspath(path) for path in lefs.split()]
lefdef.read_lef_with_def = False
options.lefdef_config = lefdef

layout = pya.Layout()
layout.read(design, options)
top = layout.top_cell()

# cells of the LEF macros are outlines only; their layouts come from the GDS files
macros = set()
for path in lefs.split():
    with open(path) as lef:
        macros.update(re.findall(r"^\s*MACRO\s+(\S+)", lef.read(), re.MULTILINE))
used = {}
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and cell.name in macros:
        used[cell.name] = cell.cell_index()
        cell.clear()

# A cell read again, such as a standard cell inside a block's GDS, replaces
# the earlier copy rather than doubling its shapes.
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in gds.split():
    layout.read(path, merge)

filled = {name for name, index in used.items() if not layout.cell(index).is_empty()}
allowed = re.compile(globals().get("empty", "^$"))
missing = sorted(name for name in used if name not in filled and not allowed.match(name))
if missing:
    print("no layout for: " + " ".join(missing[:20]))
    sys.exit(1)

# library cells that the design doesn't use
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

layout.write(out)
print(f"{out}: {len(filled)} cells with layouts, {len(used) - len(filled)} left empty")
