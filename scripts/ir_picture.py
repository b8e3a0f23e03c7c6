# ---------------------------------------------------------------------
# ir_picture.py  IR drop map of the top around the keep-out
# ---------------------------------------------------------------------
# Run as: klayout -zz -rd run=DIR -rd rects=FILE -rd bump_map=doc/bump_map.txt
#         -rd out=PNG -r scripts/ir_picture.py
# DIR is the top's full sign-off run, FILE the boxes that
# scripts/layout_rects.tcl writes from its layout. An optional
# -rd label=RUN names the run in the titles.

import csv
import os
import re
import sys
import tempfile

import pya

SCALE = 1.25
label = globals().get("label", "")
TILE = 2.0
WINDOW = (110.0, 40.0, 300.0, 210.6)
RAILS = ("VDD", "VSS")

# Drop at 1.25 times peak, % of the supply, from blue to red
STEPS = [0.5, 1.0, 1.5, 2.0, 2.5, 3.0]
COLOURS = [0x2040a0, 0x3080d0, 0x40b0b0, 0x80c040, 0xe0c020, 0xf08020, 0xd02020]


def fail(message):
    print(f"ir_picture: {message}")
    sys.exit(1)


def step_of(value):
    for index, bound in enumerate(STEPS):
        if value < bound:
            return index
    return len(STEPS)


# =====================================================================
# Inputs
# =====================================================================

# Supply of the run, from its VDD summary
supply = None
log = os.path.join(run, "ir", "VDD.log")
if not os.path.isfile(log):
    fail(f"{log} is missing")
with open(log) as handle:
    for line in handle:
        if line.startswith("Supply voltage"):
            supply = float(line.split(":")[1].split()[0])
if not supply:
    fail(f"{log} gives no supply voltage")

# Worst drop in each tile of the window, per rail, and the drop that the
# run gives each slice instance at its supply pins
tiles = {}
slices = {}
for net in RAILS:
    path = os.path.join(run, "ir", f"{net}.voltage.csv")
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    grid = {}
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        next(reader)
        for row in reader:
            try:
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
            except (IndexError, ValueError):
                fail(f"{path} line {reader.line_num}: cannot parse {row}")
            if not (WINDOW[0] <= x < WINDOW[2] and WINDOW[1] <= y < WINDOW[3]):
                continue
            drop = 100.0 * SCALE * (supply - volts if net == "VDD" else volts) / supply
            if row[0].startswith("u_slice"):
                slices[(net, row[0])] = (x, y, drop)
            key = (int((x - WINDOW[0]) // TILE), int((y - WINDOW[1]) // TILE))
            grid[key] = max(grid.get(key, 0.0), drop)
    if not grid:
        fail(f"{path} has no node in the window")
    tiles[net] = grid

macros = []
with open(rects) as handle:
    for line in handle:
        tag, *values = line.split()
        if tag == "MACRO":
            macros.append(tuple(map(float, values)))
if not macros:
    fail(f"{rects} has no macro")

# The whole keep-out, of which each level blocks only its own part
parameters = {}
root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
with open(os.path.join(root, "flow", "floorplan.tcl")) as handle:
    for line in handle:
        match = re.match(r"^set\s+(keepout_[xy]_(lo|hi))\s+(\S+)\s*$", line)
        if match:
            parameters[match.group(1)] = float(match.group(3))
if len(parameters) != 4:
    fail("flow/floorplan.tcl does not give the keep-out's four edges")
keepout = tuple(parameters[name] for name in ("keepout_x_lo", "keepout_y_lo", "keepout_x_hi", "keepout_y_hi"))

bumps = []
with open(bump_map) as handle:
    for line in handle:
        fields = line.split()
        if not fields or line.startswith("#") or fields[0] == "bump":
            continue
        bumps.append((fields[0], fields[1], float(fields[2]), float(fields[3]), fields[5]))

# =====================================================================
# Shapes
# =====================================================================

# One panel a rail, side by side, each clipped to the window
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("IR")
tags = [f"STEP{index}" for index in range(len(COLOURS))] + ["MACRO", "KEEPOUT", "BUMP", "TEXT"]


def layer(tag):
    return layout.layer(tags.index(tag) + 1, 0)


window = pya.DBox(*WINDOW)
gap = 20.0
for panel, net in enumerate(RAILS):
    shift = panel * (window.width() + gap) - WINDOW[0]

    def place(box):
        clipped = box & window
        return None if clipped.empty() else clipped.moved(shift, 0)

    for (column, row), drop in tiles[net].items():
        x = WINDOW[0] + column * TILE
        y = WINDOW[1] + row * TILE
        top.shapes(layer(f"STEP{step_of(drop)}")).insert(pya.DBox(x + shift, y, x + shift + TILE, y + TILE))
    for box in macros:
        shape = place(pya.DBox(*box))
        if shape:
            top.shapes(layer("MACRO")).insert(shape)
    top.shapes(layer("KEEPOUT")).insert(place(pya.DBox(*keepout)))
    for name, bump_net, x, y, pad in bumps:
        half = 7.0 if pad == "-" else float(pad) / 2
        shape = place(pya.DBox(x - half, y - half, x + half, y + half))
        if shape and bump_net in (net, "-"):
            top.shapes(layer("BUMP")).insert(shape)
    for (slice_net, name), (x, y, drop) in slices.items():
        if slice_net == net:
            top.shapes(layer("TEXT")).insert(pya.DText(f"{name} {drop:.2f}%", x + shift - 40, y + 4))
    worst = max(tiles[net].values())
    title = pya.DText(f"{net} at 1.25 x peak{', run ' + label if label else ''}, worst {worst:.2f}% in this window",
                      WINDOW[0] + shift, WINDOW[1] - 8)
    top.shapes(layer("TEXT")).insert(title)

# Legend below the panels
for index, colour in enumerate(COLOURS):
    x = index * 40.0
    low = 0.0 if index == 0 else STEPS[index - 1]
    label = f"{low:.1f}+ %" if index == len(STEPS) else f"{low:.1f}-{STEPS[index]:.1f} %"
    top.shapes(layer(f"STEP{index}")).insert(pya.DBox(x, WINDOW[1] - 30, x + 8, WINDOW[1] - 22))
    top.shapes(layer("TEXT")).insert(pya.DText(label, x + 10, WINDOW[1] - 30))

gds = os.path.join(tempfile.mkdtemp(), "ir.gds")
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
    tag = tags[properties.source_layer - 1]
    if tag.startswith("STEP"):
        colour, dither, hollow = COLOURS[int(tag[4:])], 0, False
    else:
        colour, dither, hollow = {"MACRO": (0x000000, 1, True), "KEEPOUT": (0xff00ff, 1, True),
                                  "BUMP": (0x000000, 1, True), "TEXT": (0x000000, 1, True)}[tag]
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = dither
    properties.transparent = hollow
    properties.width = 2 if tag in ("BUMP", "KEEPOUT") else 1
    view.set_layer_properties(layers, properties)
    layers.next()
view.max_hier_levels = 1
view.zoom_box(pya.DBox(-5, WINDOW[1] - 35, 2 * window.width() + gap + 5, WINDOW[3] + 3).moved(0, 0))
view.save_image(out, 1000, 520)
print(f"ir_picture: {out} written, worst VDD {max(tiles['VDD'].values()):.2f}%, "
      f"VSS {max(tiles['VSS'].values()):.2f}% at 1.25 x peak in the window")
