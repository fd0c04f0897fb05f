# ----------------------------------------------------------------------
# layout_picture.py
# PNG picture of placed instances, coloured by unit
# ----------------------------------------------------------------------

import argparse
import os
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--boxes", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=600)
arguments = parser.parse_args()

if not os.path.isfile(arguments.boxes):
    sys.exit(f"layout_picture: missing {arguments.boxes}")

# ---- Unit colours ----------------------------------------------------
COLOURS = [0x4e79a7, 0xf28e2b, 0xe15759, 0x76b7b2, 0x59a14f, 0xedc948,
           0xb07aa1, 0xff9da7, 0x9c755f, 0x86bcb6]
MACRO_COLOUR = 0x7f7f7f
OTHER_COLOUR = 0xc8c8c8

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {}
colours = {}

def layer_for(name, colour):
    if name not in layers:
        layers[name] = layout.layer(len(layers) + 1, 0, name)
        colours[name] = colour
    return layers[name]

# ---- Boxes -----------------------------------------------------------
units = {}
count = 0
with open(arguments.boxes) as boxes:
    for line in boxes:
        fields = line.split("\t")
        if len(fields) != 6:
            sys.exit(f"layout_picture: unreadable line: {line!r}")
        kind, unit = fields[0], fields[1]
        x0, y0, x1, y1 = (float(value) for value in fields[2:])
        if kind == "die":
            name, colour = "die", 0x000000
        elif kind == "macro":
            name, colour = "macros", MACRO_COLOUR
        elif kind == "physical":
            continue
        elif unit.startswith("u_") or unit.startswith("g_"):
            units.setdefault(unit, COLOURS[len(units) % len(COLOURS)])
            name, colour = unit, units[unit]
        else:
            name, colour = "other", OTHER_COLOUR
        top.shapes(layer_for(name, colour)).insert(db.DBox(x0, y0, x1, y1))
        count += 1

if count < 2:
    sys.exit("layout_picture: no instances")

# ---- Render ----------------------------------------------------------
staging = os.path.splitext(arguments.out)[0] + ".oas"
layout.write(staging)
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(staging, True)
view.max_hier()
by_number = {layout.get_info(layer).layer: name for name, layer in layers.items()}
node = view.begin_layers()
while not node.at_end():
    properties = node.current()
    name = by_number.get(properties.source_layer)
    if name is not None:
        properties.fill_color = colours[name]
        properties.frame_color = colours[name]
        properties.dither_pattern = 1 if name == "die" else 0
        properties.transparent = False
    node.next()
view.zoom_fit()

box = top.dbbox()
height = max(1, int(arguments.width * box.height() / box.width()))
view.save_image(arguments.out, arguments.width, height)
if not os.path.isfile(arguments.out) or os.path.getsize(arguments.out) == 0:
    sys.exit(f"layout_picture: no picture written to {arguments.out}")
os.remove(staging)
print(f"layout_picture: {arguments.out} {arguments.width} x {height}, units " + " ".join(sorted(units)))
