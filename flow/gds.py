# GDS stream of the block

import re
import sys

import pya


def fail(message):
    print(f"gds: {message}")
    sys.exit(1)


# Read the routed design with the derived layer map
# Cells come in empty and take their shapes from the kit's GDS below, so the standard cells stay
# instances of the library's own layouts.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lefs.split()
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 2
layout = pya.Layout()
layout.read(design, options)
top = layout.top_cell()
print(f"gds: read {design}, top cell {top.name}")

# Merge the cell layouts into the empty cells of the same name
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.AddToCell
for path in cells.split():
    layout.read(path, merge)
    print(f"gds: merged {path}")

# Drop the library cells that the design does not use
used = set(top.called_cells()) | {top.cell_index()}
for cell in list(layout.each_cell()):
    if cell.cell_index() not in used and not cell.is_ghost_cell():
        layout.delete_cell(cell.cell_index())

# Fail on a used cell without a layout, but for the named black boxes
allowed = re.compile(empty)
missing = []
boxes = []
for index in top.called_cells():
    cell = layout.cell(index)
    if not cell.bbox().empty():
        continue
    if allowed.fullmatch(cell.name):
        boxes.append(cell.name)
    else:
        missing.append(cell.name)
if missing:
    fail(f"{len(missing)} cells have no layout, first: {sorted(missing)[0]}")
for name in sorted(set(boxes)):
    print(f"gds: {name} stays a black box")

layout.write(out)
print(f"gds: wrote {out}, {len(list(top.called_cells()))} cells under {top.name}")
