# ==============================================================================
# layout_image.py : picture of a placed layout, cells coloured by unit
# ==============================================================================

import os
import sys
import tempfile

import klayout.db as db
import klayout.lay as lay

boxes_file, image_file, width = sys.argv[1], sys.argv[2], int(sys.argv[3])

COLOURS = ["#e6194b", "#3cb44b", "#4363d8", "#f58231", "#911eb4", "#42d4f4",
           "#f032e6", "#bfef45", "#469990", "#9a6324", "#800000", "#808000",
           "#000075", "#ffe119", "#a9a9a9", "#dcbeff", "#aaffc3", "#fabed4"]

# ------------------------------------------------------------------------------
# Shapes by unit
# ------------------------------------------------------------------------------

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("placed")
names = {}


def layer(name):
    if name not in names:
        names[name] = len(names) + 1
    return layout.layer(names[name], 0)


die = None
counts = {}
with open(boxes_file) as boxes:
    for line in boxes:
        kind, unit, x0, y0, x1, y1 = line.split()
        box = db.DBox(float(x0), float(y0), float(x1), float(y1))
        if kind == "die":
            die = box
            continue
        if kind == "pin":
            # Pins are drawn larger than they are, to be seen at this scale.
            top.shapes(layer("pins")).insert(box.enlarged(0.8, 0.8))
        elif kind == "macro":
            top.shapes(layer("macros")).insert(box)
        else:
            top.shapes(layer(unit)).insert(box)
            counts[unit] = counts.get(unit, 0) + 1
top.shapes(layer("outline")).insert(die)

# Legend right of the die, units by cell count
units = sorted(counts, key=lambda unit: (unit == "logic", -counts[unit]))
step = die.height() / max(len(units) + 2, 20)
for row, unit in enumerate(units):
    y = die.top - (row + 1) * step
    x = die.right + 6
    top.shapes(layer(unit)).insert(db.DBox(x, y, x + step * 0.7, y + step * 0.7))
    top.shapes(layer("legend")).insert(db.DText(unit, x + step, y))

# ------------------------------------------------------------------------------
# Drawing
# ------------------------------------------------------------------------------

folder = tempfile.mkdtemp()
path = os.path.join(folder, "placed.oas")
layout.write(path)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("default-text-size", str(step * 0.6))
view.set_config("text-font", "0")
view.load_layout(path, True)
view.max_hier()

number_of = {number: name for name, number in names.items()}
unit_colour = {unit: COLOURS[index % len(COLOURS)] for index, unit in enumerate(units)}
node = view.begin_layers()
while not node.at_end():
    properties = node.current()
    name = number_of.get(properties.source_layer, "")
    if name == "macros":
        colour, dither = "#c8c8c8", 0
    elif name == "pins":
        colour, dither = "#000000", 0
    elif name in ("outline", "legend"):
        colour, dither = "#000000", 1
    elif name == "logic":
        colour, dither = "#e4e4e4", 0
    else:
        colour, dither = unit_colour.get(name, "#000000"), 0
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = dither
    node.next()

area = db.DBox(die.left - 4, die.bottom - 4, die.right + 95, die.top + 4)
view.zoom_box(area)
height = int(width * area.height() / area.width())
view.save_image(image_file, width, height)
