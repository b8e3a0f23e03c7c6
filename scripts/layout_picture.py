# ---------------------------------------------------------------------
# layout_picture.py  Draws the boxes of layout_rects.tcl as a PNG
# ---------------------------------------------------------------------
# Run as: RECTS=FILE OUT=PNG klayout -zz -r scripts/layout_picture.py

import os
import tempfile

import pya

STYLE = {
    "DIE":   (0x000000, 1),
    "MACRO": (0x3050c0, 5),
    "CELL":  (0x30a030, 0),
    "TAP":   (0xb0b0b0, 0),
    "PBLK":  (0xff8000, 9),
    "OBS":   (0xff00ff, 1),
    "PIN":   (0xe00000, 0),
    "VDD":   (0xd04040, 1),
    "VSS":   (0x4040d0, 1),
}

# Cell groups take these colours in order of appearance
PALETTE = [0x30a030, 0xe07000, 0x8030c0, 0x00a0a0, 0xc0a000, 0xd03070,
           0x406080, 0x70c040, 0xa05030, 0x3070e0, 0x909090, 0x602060]

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("PICTURE")
names = []

# Boxes by tag
with open(os.environ["RECTS"]) as handle:
    for line in handle:
        tag, *values = line.split()
        x0, y0, x1, y1 = map(float, values)
        if tag not in names:
            names.append(tag)
        layer = layout.layer(names.index(tag) + 1, 0)
        top.shapes(layer).insert(pya.DBox(x0, y0, x1, y1))
        if tag == "DIE":
            die = pya.DBox(x0, y0, x1, y1)

# Legend of the cell groups, right of the die
groups = [name for name in names if name.startswith("CELL:")]
for index, name in enumerate(groups):
    layer = layout.layer(names.index(name) + 1, 0)
    y = die.top - (index + 1) * die.height() / 16
    top.shapes(layer).insert(pya.DBox(die.right + 8, y, die.right + 16, y + die.height() / 24))
    text = pya.DText(name[5:], die.right + 20, y)
    text.size = die.height() / 30
    top.shapes(layer).insert(text)

# A hidden frame wide enough for the legend's names, so that the view
# takes them in
if groups:
    if "LEGEND" not in names:
        names.append("LEGEND")
    width = max(len(name) for name in groups) * die.height() / 45
    top.shapes(layout.layer(names.index("LEGEND") + 1, 0)).insert(
        pya.DBox(die.right, die.bottom, die.right + 24 + width, die.top))

gds = os.path.join(tempfile.mkdtemp(), "picture.gds")
layout.write(gds)

# View with one colour a tag
view = pya.LayoutView()
view.load_layout(gds, True)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.add_missing_layers()
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current().dup()
    name = names[properties.source_layer - 1]
    if name.startswith("CELL:"):
        colour, dither = PALETTE[groups.index(name) % len(PALETTE)], 0
    else:
        colour, dither = STYLE.get(name, (0x808080, 1))
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = dither
    properties.name = name
    properties.visible = name != "LEGEND"
    view.set_layer_properties(layers, properties)
    layers.next()
view.set_config("text-visible", "true")
view.set_config("default-text-size", "8")
view.max_hier_levels = 1
view.zoom_fit()
view.save_image(os.environ["OUT"], int(os.environ.get("WIDTH", "900")), int(os.environ.get("HEIGHT", "640")))
