# ---------------------------------------------------------------------
# bump_picture.py  Bump map over the die outline as a PNG
# ---------------------------------------------------------------------
# Run as: klayout -zz -rd bump_map=doc/bump_map.txt -rd out=PNG -r scripts/bump_picture.py

import os
import re
import sys
import tempfile

import pya

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

STYLE = {
    "DIE":     (0x000000, 1, True),
    "SLICE":   (0x808080, 1, True),
    "KEEPOUT": (0xff8000, 9, False),
    "VDD":     (0xd04040, 0, False),
    "VSS":     (0x4040d0, 0, False),
    "EMPTY":   (0x000000, 1, True),
    "TEXT":    (0x000000, 1, False),
}


def fail(message):
    print(f"bump_picture: {message}")
    sys.exit(1)


# =====================================================================
# Inputs
# =====================================================================

parameters = {}
with open(os.path.join(ROOT, "flow", "floorplan.tcl")) as handle:
    for line in handle:
        match = re.match(r"^set\s+(\w+)\s+(\S+)\s*$", line)
        if match:
            parameters[match.group(1)] = match.group(2)


def number(name):
    if name not in parameters:
        fail(f"flow/floorplan.tcl sets no {name}")
    return float(parameters[name])


bumps = []
with open(bump_map) as handle:
    for number_of_line, line in enumerate(handle, 1):
        if line.startswith("#") or line.startswith("bump ") or not line.strip():
            continue
        fields = line.split()
        if len(fields) < 7:
            fail(f"{bump_map} line {number_of_line}: cannot parse '{line.strip()}'")
        name, net, x, y, pitch, pad = fields[:6]
        bumps.append((name, net, float(x), float(y), None if pad == "-" else float(pad)))
if not bumps:
    fail(f"no bump in {bump_map}")

# =====================================================================
# Shapes
# =====================================================================

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("BUMPS")
names = list(STYLE)


def layer(tag):
    return layout.layer(names.index(tag) + 1, 0)


width, height = number("die_width"), number("die_height")
top.shapes(layer("DIE")).insert(pya.DBox(0, 0, width, height))
for index in range(4):
    x, y = number(f"slice{index}_x"), number(f"slice{index}_y")
    top.shapes(layer("SLICE")).insert(pya.DBox(x, y, x + number("slice_width"), y + number("slice_height")))
top.shapes(layer("KEEPOUT")).insert(pya.DBox(number("keepout_x_lo"), number("keepout_y_lo"),
                                             number("keepout_x_hi"), number("keepout_y_hi")))

# Depopulated sites are drawn as an empty pad of the array's size
pad_size = number("bump_pad_size")
for name, net, x, y, pad in bumps:
    half = (pad or pad_size) / 2
    box = pya.DBox(x - half, y - half, x + half, y + half)
    tag = net if pad else "EMPTY"
    top.shapes(layer(tag)).insert(box)
    label = pya.DText(f"{name} {net if pad else 'none'}", x - half, y - half - 10)
    label.size = 3.5
    top.shapes(layer("TEXT")).insert(label)

gds = os.path.join(tempfile.mkdtemp(), "bumps.gds")
layout.write(gds)

# =====================================================================
# Picture
# =====================================================================

view = pya.LayoutView()
view.load_layout(gds, True)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("default-text-size", "7")
view.add_missing_layers()
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current().dup()
    tag = names[properties.source_layer - 1]
    colour, dither, hollow = STYLE[tag]
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = dither
    properties.transparent = hollow
    properties.name = tag
    view.set_layer_properties(layers, properties)
    layers.next()
view.max_hier_levels = 1
view.zoom_box(pya.DBox(-5, -15, width + 5, height + 5))
view.save_image(out, 760, 480)
print(f"bump_picture: {len(bumps)} sites drawn to {out}")
