# Streams a level's DEF to GDS and fills its cells from their own GDS files.
#
# Run as: klayout -zz -r flow/gds_merge.py -rd design_name=TOP -rd in_def=DEF
#   -rd tech_file=LYT -rd in_files="A.gds B.gds" -rd out_file=OUT.gds [-rd allow_empty=REGEX]
#
# KLayout names the vias of a DEF VIA_<name>, and so does every partition's own
# GDS, whose vias the partition's router and grid generator defined for
# themselves. A cell of the same name read twice is merged shape by shape, so a
# partition drawn with the top's via of the same name, and a different
# enclosure, gets the top's extra metal (seen as M4 width and spacing markers
# and as a partition "not drawn as in its library"). The top's own via cells are
# therefore renamed <design>_VIA_... before any GDS is read, each cell is taken
# from the first file that holds it, and a cell that a later file draws
# differently stops the merge with an error.
import re
import sys

import pya


def shapes_of(layout, cell):
    """The cell's own shapes and instances, in layer numbers and cell names."""
    out = []
    for li in layout.layer_indexes():
        info = layout.get_info(li)
        for s in cell.shapes(li).each():
            out.append(("S", info.layer, info.datatype, str(s)))
    for inst in cell.each_inst():
        out.append(("I", layout.cell(inst.cell_index).name, str(inst.cell_inst.trans),
                    inst.cell_inst.a.to_s(), inst.cell_inst.b.to_s(), inst.cell_inst.na, inst.cell_inst.nb))
    return sorted(out)


def merge(design, in_def, tech_file, in_files, out_file, allow_empty):
    errors = []
    tech = pya.Technology()
    tech.load(tech_file)
    layout = pya.Layout()
    layout.read(in_def, tech.load_layout_options)
    top = layout.cell(design)
    if top is None:
        print(f"[ERROR] the DEF has no cell {design}")
        return 1

    # The top keeps its own vias and fill under names of its own; every other
    # cell is an abstract from a LEF and waits for its GDS.
    for cell in list(layout.each_cell()):
        if cell.cell_index() == top.cell_index():
            continue
        if cell.name.startswith("VIA_") or cell.name.endswith("_DEF_FILL"):
            cell.name = f"{design}_{cell.name}"
        else:
            cell.clear()
            cell.ghost_cell = True

    source = {}
    options = pya.LoadLayoutOptions()
    options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
    for path in in_files.split():
        incoming = pya.Layout()
        incoming.read(path)
        if abs(incoming.dbu - layout.dbu) > 1e-12:
            errors.append(f"{path} has a database unit of {incoming.dbu}, the DEF {layout.dbu}")
            continue
        for cell in incoming.each_cell():
            held = layout.cell(cell.name)
            if held is None or held.ghost_cell:
                continue
            if cell.name not in source:
                errors.append(f"cell {cell.name} of {path} has the name of one of {design}'s own cells")
            elif shapes_of(incoming, cell) != shapes_of(layout, held):
                errors.append(f"cell {cell.name} is drawn differently in {source[cell.name]} and {path}")
        for cell in incoming.each_cell():
            held = layout.cell(cell.name)
            if cell.name not in source and (held is None or held.ghost_cell):
                source[cell.name] = path
        layout.read(path, options)
        print(f"[INFO] read {path}")

    pattern = re.compile(allow_empty) if allow_empty else None
    used = set(top.called_cells())
    for index in used:
        cell = layout.cell(index)
        if cell.ghost_cell or cell.is_empty():
            if pattern is not None and pattern.match(cell.name):
                print(f"[WARNING] cell {cell.name} has no GDS and stays empty (allowed by {allow_empty})")
                cell.ghost_cell = False
            else:
                errors.append(f"cell {cell.name} has no GDS")

    for message in errors:
        print(f"[ERROR] {message}")
    if errors:
        return 1

    save = pya.SaveLayoutOptions()
    save.select_cell(top.cell_index())
    layout.write(out_file, save)
    print(f"[INFO] wrote {out_file}: {len(used) + 1} cells")
    return 0


sys.exit(merge(design_name, in_def, tech_file, in_files, out_file,  # noqa: F821 (set by -rd)
               globals().get("allow_empty", "")))
