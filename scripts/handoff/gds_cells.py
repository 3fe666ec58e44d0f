import fnmatch
import sys

import pya

layout = pya.Layout()
layout.read(gds)
top_cells = [cell.name for cell in layout.top_cells()]
if top_cells != [design]:
    print(f"FAIL {gds}: top cells {top_cells}, expected {design}")
    sys.exit(1)

# Every cell holds shapes or instances, save those allowed empty (the
# SRAMs, which have no layout in the kit).
allowed = allow_empty.split() if allow_empty else []
empty = []
for cell in layout.each_cell():
    shapes = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
    if shapes == 0 and cell.child_instances() == 0:
        if not any(fnmatch.fnmatch(cell.name, pattern) for pattern in allowed):
            empty.append(cell.name)
        else:
            print(f"note: {cell.name} is empty in {gds}")
for block in required.split() if required else []:
    cell = layout.cell(block)
    if cell is None:
        print(f"FAIL {gds} has no cell {block}")
        sys.exit(1)
    if cell.is_empty():
        print(f"FAIL {block} is empty in {gds}")
        sys.exit(1)
if empty:
    print(f"FAIL {gds}: {len(empty)} empty cells, for example {empty[:5]}")
    sys.exit(1)
box = layout.top_cell().dbbox()
print(f"gds of {design}: {layout.cells()} cells, no empty cell but those allowed, extent {box.width():.3f} x {box.height():.3f} um")
