# Writes the bad case of flow/gds_merge.py into the folder given as out_dir
# (klayout -zz -r tests/cases/gds_merge_bad.py -rd out_dir=DIR).
# top.gds stands in for the top's DEF: cell merge_bad_top places the partitions
# part_a and part_b, a cell with no GDS (missing_cell), and a via of its own,
# VIA_V12, whose name part_a's via also has. part_a.gds and part_b.gds both
# hold VIA_V23, drawn with different enclosures.
# Expected: the top's VIA_V12 is kept apart (no error), VIA_V23 is refused as
# drawn differently, and missing_cell as having no GDS.
import os

import pya


def box_cell(layout, name, boxes):
    cell = layout.create_cell(name)
    for (layer, box) in boxes:
        cell.shapes(layout.layer(layer, 0)).insert(pya.Box(*box))
    return cell


def place(parent, child, x, y):
    parent.insert(pya.CellInstArray(child.cell_index(), pya.Trans(x, y)))


os.makedirs(out_dir, exist_ok=True)  # noqa: F821 (set by -rd)

top = pya.Layout()
top.dbu = 0.00025
cell = top.create_cell("merge_bad_top")
via12 = box_cell(top, "VIA_V12", [(19, (-100, -50, 100, 50)), (20, (-50, -100, 50, 100))])
place(cell, via12, 0, 0)
for name in ("part_a", "part_b", "missing_cell"):
    place(cell, box_cell(top, name, [(40, (0, 0, 4000, 4000))]), 10000 * len(list(cell.each_inst())), 0)
top.write(os.path.join(out_dir, "top.gds"))

for (part, enclosure) in (("part_a", 100), ("part_b", 140)):
    layout = pya.Layout()
    layout.dbu = 0.00025
    body = box_cell(layout, part, [(40, (0, 0, 4000, 4000))])
    if part == "part_a":
        place(body, box_cell(layout, "VIA_V12", [(19, (-60, -60, 60, 60))]), 1000, 1000)
    place(body, box_cell(layout, "VIA_V23", [(30, (-enclosure, -50, enclosure, 50))]), 2000, 2000)
    layout.write(os.path.join(out_dir, f"{part}.gds"))
