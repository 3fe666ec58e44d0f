import os
import re

import klayout.db as db
import klayout.lay as lay

# klayout -zz -r flow/placed_png.py -rd def_file=PLACED.def -rd out=PNG -rd width=PIXELS [-rd lefs="A.lef B.lef"] [-rd wires=1]

platform = os.environ["FLOW_HOME"] + "/platforms/asap7/lef/"
options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = [platform + name for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x128.lef",
)] + lefs.split()  # noqa: F821 (set by -rd)
options.lefdef_config.produce_cell_outlines = True
source = db.Layout()
source.read(def_file, options)  # noqa: F821
top = source.top_cell()

# the reader leaves macros empty, so their outlines come from the LEF sizes
sizes = {}
for lef in options.lefdef_config.lef_files:
    with open(lef) as text:
        for name, size_x, size_y in re.findall(r"^MACRO\s+(\S+)\s*$.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text.read(), re.S | re.M):
            sizes[name] = (round(float(size_x) / source.dbu), round(float(size_y) / source.dbu))

# registers keep their unit's name after synthesis; other cells are drawn grey
units = {}
picture = db.Layout()
picture.dbu = source.dbu
cell = picture.create_cell(top.name)
outline = picture.layer(1000, 0)
blocks = picture.layer(1001, 0)
logic = picture.layer(1002, 0)
labels = picture.layer(1003, 0)
centres = {}
register_masters = re.compile(r"^(SDF|DFF|ASYNC|ICG)")
unit_name = re.compile(r"^(?:u_lane\.)?(u_[A-Za-z0-9_]+)\.")

for instance in top.each_inst():
    child = instance.cell
    if child.name not in sizes or child.name.startswith(("TAPCELL", "FILLER")):
        continue
    box = db.Box(0, 0, *sizes[child.name]).transformed(instance.trans)
    if child.name.startswith(("fakeram", "lane_")):
        cell.shapes(blocks).insert(box)
        continue
    name = instance.property(1) or ""
    match = unit_name.match(name)
    if register_masters.match(child.name) and match:
        layer = units.setdefault(match.group(1), picture.layer(len(units) + 1, 0))
        centre = centres.setdefault(match.group(1), [0, 0, 0])
        centre[0] += box.center().x
        centre[1] += box.center().y
        centre[2] += 1
    else:
        layer = logic
    cell.shapes(layer).insert(box)

# routed signal wires of M2 to M5, drawn under the cells
routing = {}
if globals().get("wires") == "1":
    for index in source.layer_indexes():
        name = source.get_info(index).name
        if name in ("M2", "M3", "M4", "M5"):
            routing[name] = picture.layer(1010 + int(name[1]), 0)
            cell.shapes(routing[name]).insert(top.shapes(index))

with open(def_file) as text:  # noqa: F821
    die = re.search(r"DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text.read())
points = [db.Point(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
if len(points) == 2:
    cell.shapes(outline).insert(db.Box(points[0], points[1]))
else:
    cell.shapes(outline).insert(db.Polygon(points))

# units with a few dozen registers or more are named at their centre
for unit, (x, y, count) in centres.items():
    if count >= 40:
        label = db.Text(unit.replace("u_", "", 1), db.Trans(db.Point(x // count, y // count)))
        label.halign = db.HAlign.HAlignCenter
        label.valign = db.VAlign.VAlignCenter
        cell.shapes(labels).insert(label)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-font", "0")
view.set_config("text-color", "#000000")
index = view.show_layout(picture, True)
view.max_hier()
view.clear_layers()
palette = ["#e6194b", "#3cb44b", "#4363d8", "#f58231", "#911eb4", "#42d4f4", "#f032e6",
           "#bfef45", "#469990", "#9a6324", "#800000", "#808000", "#000075", "#ffe119",
           "#fabed4", "#dcbeff", "#aaffc3", "#ffd8b1", "#a9a9a9", "#000000"]


def show(layer, fill, frame, pattern=0):
    node = lay.LayerPropertiesNode()
    node.source = "%d/0@%d" % (picture.get_info(layer).layer, index + 1)
    node.fill_color = int(fill[1:], 16)
    node.frame_color = int(frame[1:], 16)
    node.dither_pattern = pattern
    view.insert_layer(view.end_layers(), node)


show(outline, "#ffffff", "#000000", 1)
show(logic, "#b0b0b0", "#b0b0b0")
show(blocks, "#d8d8d8", "#404040", 1)
show(labels, "#000000", "#000000")
for number, (unit, layer) in enumerate(sorted(units.items())):
    show(layer, palette[number % len(palette)], palette[number % len(palette)])
# wires are drawn last, stippled, so that the cells show through them
wire_colours = {"M2": "#1f4e9c", "M3": "#2e7d32", "M4": "#b35900", "M5": "#6a1b9a"}
for name in sorted(routing):
    show(routing[name], wire_colours[name], wire_colours[name], 5)
view.zoom_fit()
pixels = int(width)  # noqa: F821
bbox = cell.bbox()
view.save_image(out, pixels, max(1, int(pixels * bbox.height() / bbox.width())))  # noqa: F821
with open(os.path.splitext(out)[0] + "_legend.txt", "w") as legend:  # noqa: F821
    for number, unit in enumerate(sorted(units)):
        legend.write("%s %s\n" % (palette[number % len(palette)], unit))
