#!/usr/bin/env -S openroad -python -no_init -no_splash -exit
# ---------------------------------------------------------------------
# check_floorplan.py  Placed design against floorplan and scan targets
# ---------------------------------------------------------------------

"""Usage: scripts/check_floorplan.py LEVEL DATABASE [options]
       scripts/check_floorplan.py --level LEVEL --odb DATABASE [options]

LEVEL is pge_slice or pge_top. DATABASE is a placed or routed OpenROAD
database (.odb) or a DEF (.def, read with the ASAP7 LEFs and any --lef).

  --params FILE   floorplan parameters (default flow/floorplan.tcl)
  --config FILE   the level's ORFS configuration (default flow/LEVEL/config.mk)
  --lef FILE      another LEF for a DEF, such as the slice abstract at the top
  --pending FILE  open items; a row 'check_floorplan.LEVEL.CHECK reason'
                  turns that failure into an open item, and a row under
                  which nothing fails is itself a failure
  --stage STAGE   placed (default) or final; a row
                  'check_floorplan.LEVEL.STAGE.CHECK reason' holds for
                  that stage only

The exit status is 0 only when every check passes. A file that is missing or
cannot be read, or a parameter that is absent, fails the run.
"""

import fnmatch
import os
import re
import sys
import traceback

# =====================================================================
# Targets
# =====================================================================

LEVELS = {
    "pge_slice": {"utilization": "slice_utilization", "target_pct": 54.0,
                  "top_layer": "M5", "first_port": 0},
    "pge_top":   {"utilization": "top_utilization", "target_pct": 52.0,
                  "top_layer": "M7", "first_port": 32},
}
CHAIN_COUNT = 8
CHAIN_LIMIT = 800
KEEPOUT_UM = 25.0
KEEPOUT_FROM_NORTH_EAST = 0.40
KEEPOUT_LAYERS = {"M1", "M2", "M3", "M4"}

# The core is sized once from a synthesized netlist and the die is then
# fixed, while scan, port buffers and RTL changes move the cell area by a
# few percent. Three points of utilization (about 6% of the cell area)
# allow for that. A core sized against another netlist, or a missing macro
# halo or keep-out deduction (the keep-out alone is about 9% of the slice's
# free area), falls outside it.
UTILIZATION_TOLERANCE_PCT = 3.0

SYNCHRONIZER = "*u_reset_sync*"
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SCAN_FLOP = re.compile(r"^SDFH")
CLOCK_GATE = re.compile(r"^ICG")
REPEATER = re.compile(r"^(BUF|HB|INV|CKINV)")
RAM = re.compile(r"^fake(ram|regfile)")
PLAIN_ORIENTS = {"R0", "MX", "MY", "R180"}
# A RAM's pin edge must face placement rows this close, not a die edge or
# another macro.
PIN_REACH_UM = 10.0

# Top port sides by the plan's port groups; status_error has no side
TOP_PIN_SIDES = [
    ("pair_*", "W"), ("axi_*", "N"), ("payload_*", "E"), ("scan_*", "S"),
    ("bist_*", "S"), ("test_mode", "S"), ("rst_n", "S"), ("clk", "N"),
    ("status_error", None),
]
# Slice pins face the spine and the channel from every copy
SLICE_PIN_SIDES = {"E", "N"}
# Slice copies by quadrant of the die
SLICE_ORIENTS = {("W", "S"): "R0", ("W", "N"): "MX", ("E", "S"): "MY", ("E", "N"): "R180"}

PLATFORM_LEFS = [
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x64.lef",
    "fakeram7_64x256.lef",
    "fakeregfile_128x64.lef",
]


class CheckError(Exception):
    pass


# =====================================================================
# Inputs
# =====================================================================

def read_params(path):
    if not os.path.isfile(path):
        raise CheckError(f"parameter file {path} does not exist")
    params = {}
    with open(path, encoding="utf-8") as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.strip()
            if not line or line.startswith("#"):
                continue
            match = re.fullmatch(r"set\s+(\w+)\s+(\S+)", line)
            if not match:
                raise CheckError(f"{path}:{number}: not a plain set line: {line}")
            params[match.group(1)] = match.group(2)
    return params


def read_config(path):
    if not os.path.isfile(path):
        raise CheckError(f"flow configuration {path} does not exist")
    settings = {}
    with open(path, encoding="utf-8") as handle:
        for raw in handle:
            match = re.match(r"\s*(?:export\s+)?(\w+)\s*\??=\s*(.*?)\s*$", raw)
            if match:
                settings[match.group(1)] = match.group(2)
                continue
            # Stage files that the configuration includes from the flow folder
            match = re.match(r"\s*-?include\s+\$\(PGE_FLOW_DIR\)/(\S+)\s*$", raw)
            if match:
                flow_dir = os.path.dirname(os.path.dirname(os.path.abspath(path)))
                settings.update(read_config(os.path.join(flow_dir, match.group(1))))
    return settings


def number(params, name):
    if name not in params:
        raise CheckError(f"the floorplan parameters have no {name}")
    try:
        return float(params[name])
    except ValueError:
        raise CheckError(f"floorplan parameter {name} is not a number: {params[name]}")


def load_database(path, extra_lefs):
    import odb
    if not os.path.isfile(path):
        raise CheckError(f"database {path} does not exist")
    database = odb.dbDatabase.create()
    if path.endswith(".odb"):
        # odb aborts the process on a file that is not a database
        with open(path, "rb") as handle:
            if handle.read(8) != b"EHTABDAN":
                raise CheckError(f"{path} is not an OpenROAD database")
        odb.read_db(database, path)
    elif path.endswith(".def"):
        with open(path, encoding="utf-8", errors="replace") as handle:
            text = handle.read()
        if not re.search(r"^\s*END\s+DESIGN", text, flags=re.M):
            raise CheckError(f"{path} is not a complete DEF")
        platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
        for lef in [os.path.join(platform, name) for name in PLATFORM_LEFS] + extra_lefs:
            if not os.path.isfile(lef):
                raise CheckError(f"LEF {lef} does not exist")
            odb.read_lef(database, lef)
        odb.read_def(database.getTech(), path)
        declared = re.search(r"^\s*COMPONENTS\s+(\d+)", text, flags=re.M)
        block = database.getChip().getBlock() if database.getChip() else None
        if block is None or (declared and len(block.getInsts()) != int(declared.group(1))):
            raise CheckError(f"{path} could not be read completely")
    else:
        raise CheckError(f"{path} is neither an .odb nor a .def")
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise CheckError(f"{path} holds no design")
    return database, chip.getBlock()


# =====================================================================
# Geometry, in database units
# =====================================================================

def box_of(shape):
    return (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def clip(a, b):
    box = (max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3]))
    return box if box[0] < box[2] and box[1] < box[3] else None


def grow(box, by):
    return (box[0] - by, box[1] - by, box[2] + by, box[3] + by)


def uncovered(target, boxes):
    """Parts of target that no box covers, as elementary rectangles."""
    pieces = [b for b in (clip(target, box) for box in boxes) if b]
    xs = sorted({target[0], target[2], *[p[0] for p in pieces], *[p[2] for p in pieces]})
    ys = sorted({target[1], target[3], *[p[1] for p in pieces], *[p[3] for p in pieces]})
    holes = []
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            if not any(p[0] <= x0 and x1 <= p[2] and p[1] <= y0 and y1 <= p[3] for p in pieces):
                holes.append((x0, y0, x1, y1))
    return holes


def interval_length(spans):
    total = 0
    end = None
    for low, high in sorted(spans):
        if end is None or low > end:
            total += high - low
            end = high
        elif high > end:
            total += high - end
            end = high
    return total


# =====================================================================
# Checks
# =====================================================================

class Report:
    def __init__(self):
        self.failures = []

    def fail(self, check, message):
        self.failures.append(check)
        print(f"check_floorplan: FAIL {check}: {message}")

    def note(self, check, message):
        print(f"check_floorplan: {check}: {message}")


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def check_outline(report, block, level, params, dbu):
    die = box_of(block.getDieArea())
    if level == "pge_slice":
        expected = (0, 0, round(number(params, "slice_width") * dbu), round(number(params, "slice_height") * dbu))
    else:
        expected = (0, 0, round(number(params, "die_width") * dbu), round(number(params, "die_height") * dbu))
    if die != expected:
        report.fail("outline", f"die is {[microns(block, v) for v in die]} um, the parameters give "
                               f"{[microns(block, v) for v in expected]} um")
    else:
        report.note("outline", f"{microns(block, die[2]):.3f} x {microns(block, die[3]):.3f} um as set")
    return die


def keepout_box(report, level, params, dbu):
    size = number(params, "keepout_size")
    if abs(size - KEEPOUT_UM) > 1e-6:
        report.fail("keepout", f"keepout_size is {size} um, the specification's is {KEEPOUT_UM} um")
    width, height = number(params, "die_width"), number(params, "die_height")
    die_box = [number(params, f"keepout_{name}") for name in ("x_lo", "y_lo", "x_hi", "y_hi")]
    centre = ((die_box[0] + die_box[2]) / 2, (die_box[1] + die_box[3]) / 2)
    wanted = (width * (1 - KEEPOUT_FROM_NORTH_EAST), height * (1 - KEEPOUT_FROM_NORTH_EAST))
    if abs(centre[0] - wanted[0]) > 0.01 or abs(centre[1] - wanted[1]) > 0.01:
        report.fail("keepout", f"keep-out centre {centre} um is not 40% in from the north and east edges {wanted}")
    if abs(die_box[2] - die_box[0] - size) > 0.01 or abs(die_box[3] - die_box[1] - size) > 0.01:
        report.fail("keepout", f"keep-out {die_box} um is not {size} um square")

    # The slice's part is the keep-out within the NE copy, in its own frame.
    slice_width, slice_height = number(params, "slice_width"), number(params, "slice_height")
    slice_box = [number(params, f"slice_keepout_{name}") for name in ("x_lo", "y_lo", "x_hi", "y_hi")]
    derived = None
    for copy in range(4):
        x, y = number(params, f"slice{copy}_x"), number(params, f"slice{copy}_y")
        orient = params.get(f"slice{copy}_orient")
        part = clip(die_box, (x, y, x + slice_width, y + slice_height))
        if not part:
            continue
        if orient != "R180":
            report.fail("keepout", f"the keep-out falls on slice{copy} ({orient}), the plan puts it on the R180 copy")
            continue
        derived = [x + slice_width - part[2], y + slice_height - part[3],
                   x + slice_width - part[0], y + slice_height - part[1]]
    if derived and any(abs(a - b) > 0.01 for a, b in zip(derived, slice_box)):
        report.fail("keepout", f"slice_keepout {slice_box} um does not match the die keep-out in the NE copy, {derived} um")
    chosen = slice_box if level == "pge_slice" else die_box
    return tuple(round(value * dbu) for value in chosen)


def check_utilization(report, block, level, params, keepout, halo, stage):
    setting = number(params, LEVELS[level]["utilization"]) * 100
    target = LEVELS[level]["target_pct"]
    if abs(setting - target) > 1e-6:
        report.fail("utilization", f"{LEVELS[level]['utilization']} is {setting:g}%, the specification's target is {target:g}%")

    hard = [box_of(b.getBBox()) for b in block.getBlockages() if not b.isSoft()]
    hard.append(grow(keepout, halo))
    free = 0
    for row in block.getRows():
        box = box_of(row.getBBox())
        cut = [(max(box[0], b[0]), min(box[2], b[2])) for b in hard if overlaps(box, b)]
        free += (box[2] - box[0] - interval_length(cut)) * (box[3] - box[1])
    if free <= 0:
        report.fail("utilization", "the design has no free row area")
        return
    cells = 0
    unplaced = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or PHYSICAL.match(master.getName()):
            continue
        if not inst.isPlaced():
            unplaced += 1
        cells += master.getWidth() * master.getHeight()
    if unplaced:
        report.fail("utilization", f"{unplaced} cells are not placed")
    measured = 100.0 * cells / free
    scale = block.getDbUnitsPerMicron() ** 2
    message = (f"{measured:.1f}% ({cells / scale:.0f} um2 of cells on {free / scale:.0f} um2 of rows outside "
               f"macros, halos and the keep-out), target {setting:g}% within {UTILIZATION_TOLERANCE_PCT:g} points")
    # The target is the starting utilization. Hold buffers and repairs add
    # to it after placement, so a final database is only reported.
    if stage == "final":
        report.note("utilization", message + ", held at placement only")
    elif abs(measured - setting) > UTILIZATION_TOLERANCE_PCT:
        report.fail("utilization", message)
    else:
        report.note("utilization", message)


def slices_of(block):
    return [inst for inst in block.getInsts() if inst.getMaster().getName() == "pge_slice"]


def check_keepout(report, block, level, keepout, halo):
    die = box_of(block.getDieArea())
    # At the top the NE slice covers its own part of the keep-out.
    own = [box_of(inst.getBBox()) for inst in slices_of(block)] if level == "pge_top" else []

    intruders = []
    for inst in block.getInsts():
        if inst.getMaster().getName() == "pge_slice" or not inst.isPlaced():
            continue
        if overlaps(box_of(inst.getBBox()), keepout):
            intruders.append(inst.getName())
    if intruders:
        report.fail("keepout", f"{len(intruders)} instances lie in the keep-out, first {intruders[:5]}")

    blocked = clip(grow(keepout, halo), die)
    hard = [box_of(b.getBBox()) for b in block.getBlockages() if not b.isSoft()]
    if blocked and uncovered(blocked, hard + own):
        report.fail("keepout", "the hard placement blockages do not cover the keep-out and its "
                               f"{microns(block, halo):g} um halo")
    for name in sorted(KEEPOUT_LAYERS):
        boxes = [box_of(o.getBBox()) for o in block.getObstructions()
                 if o.getBBox().getTechLayer() and o.getBBox().getTechLayer().getName() == name]
        if uncovered(keepout, boxes + own):
            report.fail("keepout", f"no routing blockage on {name} covers the keep-out")

    wires = keepout_wires(block, keepout)
    if wires:
        report.fail("keepout", f"{len(wires)} nets have M1 to M4 wires in the keep-out, first {sorted(wires)[:5]}")
    if not any(f.startswith("keepout") for f in report.failures):
        report.note("keepout", "no cell, wire or gap in the blockages")


def keepout_wires(block, keepout):
    import odb
    found = set()
    for net in block.getNets():
        for swire in net.getSWires():
            for sbox in swire.getWires():
                if overlaps(box_of(sbox), keepout) and KEEPOUT_LAYERS.intersection(layers_of(sbox)):
                    found.add(net.getName())
        wire = net.getWire()
        if wire is None:
            continue
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        item = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(item):
                shape = item.shape
                if overlaps(box_of(shape), keepout) and KEEPOUT_LAYERS.intersection(layers_of(shape)):
                    found.add(net.getName())
    return found


def layers_of(shape):
    """Metal layer names of a wire or via shape."""
    if not shape.isVia():
        layer = shape.getTechLayer()
        return {layer.getName()} if layer else set()
    via = shape.getTechVia()
    if via is None:
        via = shape.getBlockVia() if hasattr(shape, "getBlockVia") else shape.getVia()
    if via is None:
        return set()
    return {via.getBottomLayer().getName(), via.getTopLayer().getName()}


def pin_side(die, box):
    sides = []
    if box[0] <= die[0]:
        sides.append("W")
    if box[2] >= die[2]:
        sides.append("E")
    if box[1] <= die[1]:
        sides.append("S")
    if box[3] >= die[3]:
        sides.append("N")
    return sides


def check_pins(report, block, level, die, keepout, halo, top_layer):
    wrong = []
    near = []
    high = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        boxes = [box for bpin in bterm.getBPins() if bpin.getPlacementStatus() != "NONE" for box in bpin.getBoxes()]
        if not boxes:
            wrong.append(f"{name} (not placed)")
            continue
        box = box_of(boxes[0])
        sides = pin_side(die, box)
        if level == "pge_top":
            wanted = next((side for pattern, side in TOP_PIN_SIDES if fnmatch.fnmatchcase(name, pattern)), "unlisted")
            if wanted == "unlisted" or not sides or (wanted and wanted not in sides):
                wrong.append(f"{name} on {''.join(sides) or 'no edge'}, wanted {wanted}")
        elif not SLICE_PIN_SIDES.intersection(sides):
            wrong.append(f"{name} on {''.join(sides) or 'no edge'}, wanted E or N")
        if any(boxes_layer.getTechLayer().getRoutingLevel() > top_layer for boxes_layer in boxes):
            high.append(name)
        # Pins along an edge beside the keep-out
        span = grow(keepout, halo)
        reach = round(KEEPOUT_UM * block.getDbUnitsPerMicron())
        for side in sides:
            if side in "WE":
                close = abs((die[0] if side == "W" else die[2]) - (span[0] if side == "W" else span[2])) <= reach
                inside = span[1] < box[3] and box[1] < span[3]
            else:
                close = abs((die[1] if side == "S" else die[3]) - (span[1] if side == "S" else span[3])) <= reach
                inside = span[0] < box[2] and box[0] < span[2]
            if close and inside:
                near.append(name)
    if wrong:
        report.fail("pins", f"{len(wrong)} pins off their side, first {wrong[:5]}")
    if near:
        report.fail("pins", f"{len(near)} pins beside the keep-out corner, first {near[:5]}")
    if high:
        report.fail("pins", f"{len(high)} pins above the top routing layer, first {high[:5]}")
    if not (wrong or near or high):
        report.note("pins", f"{len(block.getBTerms())} ports on their sides")


def pin_facing(inst):
    """Side of the placed macro that holds most of its signal pin shapes."""
    master = inst.getMaster()
    width, height = master.getWidth(), master.getHeight()
    counts = {"W": 0, "E": 0, "S": 0, "N": 0}
    for mterm in master.getMTerms():
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        for mpin in mterm.getMPins():
            for shape in mpin.getGeometry():
                gaps = {"W": shape.xMin(), "E": width - shape.xMax(), "S": shape.yMin(), "N": height - shape.yMax()}
                counts[min(gaps, key=gaps.get)] += 1
    side = max(counts, key=counts.get)
    flips = {"R0": {}, "MY": {"W": "E", "E": "W"}, "MX": {"S": "N", "N": "S"},
             "R180": {"W": "E", "E": "W", "S": "N", "N": "S"}}
    return flips[inst.getOrient()].get(side, side)


def check_macros(report, block, level, params, die, dbu):
    wrong = []
    checked = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock():
            continue
        name = inst.getName()
        orient = inst.getOrient()
        if orient not in PLAIN_ORIENTS:
            wrong.append(f"{name} is turned ({orient})")
            continue
        if RAM.match(master.getName()):
            checked += 1
            box = box_of(inst.getBBox())
            side = pin_facing(inst)
            reach = round(PIN_REACH_UM * dbu)
            front = {"W": (box[0] - reach, box[1], box[0], box[3]), "E": (box[2], box[1], box[2] + reach, box[3]),
                     "S": (box[0], box[1] - reach, box[2], box[1]), "N": (box[0], box[3], box[2], box[3] + reach)}[side]
            if not any(overlaps(front, box_of(row.getBBox())) for row in block.getRows()):
                wrong.append(f"{name} ({orient}) has its pins on its {side} edge, where no row lies within "
                             f"{PIN_REACH_UM:g} um")
    if level == "pge_top":
        copies = {}
        for copy in range(4):
            location = (round(number(params, f"slice{copy}_x") * dbu), round(number(params, f"slice{copy}_y") * dbu))
            copies[location] = (copy, params.get(f"slice{copy}_orient"))
        found = slices_of(block)
        if len(found) != 4:
            wrong.append(f"{len(found)} slice instances, the plan has 4")
        for inst in found:
            box = box_of(inst.getBBox())
            quadrant = ("W" if box[0] + box[2] < die[0] + die[2] else "E",
                        "S" if box[1] + box[3] < die[1] + die[3] else "N")
            checked += 1
            if inst.getOrient() != SLICE_ORIENTS[quadrant]:
                wrong.append(f"{inst.getName()} in the {''.join(quadrant[::-1])} quadrant is "
                             f"{inst.getOrient()}, the plan has {SLICE_ORIENTS[quadrant]}")
            if (box[0], box[1]) not in copies:
                wrong.append(f"{inst.getName()} at {[microns(block, v) for v in box[:2]]} um is at no slice position of the parameters")
            elif copies[(box[0], box[1])][1] != inst.getOrient():
                wrong.append(f"{inst.getName()} is {inst.getOrient()}, the parameters give {copies[(box[0], box[1])][1]}")
    if wrong:
        report.fail("macros", f"{len(wrong)} misplaced or misoriented macros, first {wrong[:4]}")
    else:
        report.note("macros", f"{checked} macros checked, RAM pins facing rows")


def loads_through_repeaters(net, limit=5000):
    """Input pins and ports reached from a net through buffers and inverters."""
    pins = []
    ports = []
    frontier = [net]
    seen = set()
    while frontier:
        current = frontier.pop()
        if current.getId() in seen:
            continue
        seen.add(current.getId())
        if len(seen) > limit:
            raise CheckError(f"the repeater tree of net {net.getName()} is deeper than {limit} nets")
        ports.extend(current.getBTerms())
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if REPEATER.match(inst.getMaster().getName()):
                for other in inst.getITerms():
                    if other.isOutputSignal() and other.getNet() is not None:
                        frontier.append(other.getNet())
            else:
                pins.append(iterm)
    return pins, ports


def driver_through_repeaters(iterm, limit=64):
    """The port or non-repeater output that drives a pin through buffers."""
    net = iterm.getNet()
    for _ in range(limit):
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0]
        source = net.getFirstOutput()
        if source is None:
            return None
        inst = source.getInst()
        if not REPEATER.match(inst.getMaster().getName()) or inst.getMaster().getName().startswith(("INV", "CKINV")):
            return source
        inputs = [other for other in inst.getITerms() if other.isInputSignal()]
        net = inputs[0].getNet() if inputs else None
    return None


def check_chains(report, block, level):
    import odb
    first = LEVELS[level]["first_port"]
    flops = {}
    synchronizer = set()
    plain = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not master.isSequential() or CLOCK_GATE.match(master.getName()):
            continue
        if fnmatch.fnmatchcase(inst.getName(), SYNCHRONIZER):
            synchronizer.add(inst.getName())
        elif SCAN_FLOP.match(master.getName()):
            flops[inst.getName()] = inst
        else:
            plain.append(inst.getName())
    if plain:
        report.fail("chains", f"{len(plain)} flops are not scan flops, first {plain[:5]}")
    if level == "pge_top" and not synchronizer:
        report.fail("chains", f"no reset synchronizer flop matches {SYNCHRONIZER}")

    chained = {}
    for chain in range(CHAIN_COUNT):
        port = first + chain
        start = block.findBTerm(f"scan_in[{port}]")
        end = f"scan_out[{port}]"
        if start is None or block.findBTerm(end) is None:
            report.fail("chains", f"port scan_in[{port}] or {end} is missing")
            continue
        net = start.getNet()
        length = 0
        while True:
            if net is None:
                report.fail("chains", f"chain {chain} is open after {length} flops")
                break
            pins, ports = loads_through_repeaters(net)
            followers = [pin for pin in pins if pin.getMTerm().getName() == "SI"
                         and SCAN_FLOP.match(pin.getInst().getMaster().getName())]
            into_synchronizer = [pin for pin in pins if pin.getInst().getName() in synchronizer]
            outputs = [bterm.getName() for bterm in ports if bterm.getName().startswith("scan_out")]
            if into_synchronizer:
                report.fail("chains", f"chain {chain} reaches the synchronizer flop {into_synchronizer[0].getInst().getName()}")
                break
            if len(followers) + len(outputs) != 1:
                report.fail("chains", f"chain {chain} forks or stops after {length} flops "
                                      f"({len(followers)} SI pins, ports {outputs})")
                break
            if outputs:
                if outputs[0] != end:
                    report.fail("chains", f"chain {chain} from scan_in[{port}] ends on {outputs[0]}")
                break
            inst = followers[0].getInst()
            name = inst.getName()
            if name in chained:
                report.fail("chains", f"chain {chain} meets {name} again (chain {chained[name]})")
                break
            chained[name] = chain
            length += 1
            net = inst.findITerm("QN").getNet()
        if length > CHAIN_LIMIT:
            report.fail("chains", f"chain {chain} holds {length} flops, more than {CHAIN_LIMIT}")
        report.note("chains", f"chain {chain} scan_in[{port}] to {end}: {length} flops")

    missing = sorted(set(flops) - set(chained))
    if missing:
        report.fail("chains", f"{len(missing)} scan flops are in no chain, first {missing[:5]}")
    astray = []
    for name, inst in flops.items():
        source = driver_through_repeaters(inst.findITerm("SE"))
        if not (isinstance(source, odb.dbBTerm) and source.getName() == "scan_en"):
            astray.append(name)
    if astray:
        report.fail("chains", f"{len(astray)} scan flops have SE from elsewhere than scan_en, first {astray[:5]}")
    if synchronizer:
        report.note("chains", f"{len(synchronizer)} synchronizer flops kept out of the chains")


def check_layers(report, block, level, config):
    tech = block.getDataBase().getTech()
    top_name = LEVELS[level]["top_layer"]
    top = tech.findLayer(top_name).getRoutingLevel()
    setting = config.get("MAX_ROUTING_LAYER")
    if not setting:
        report.fail("layers", "the flow configuration sets no MAX_ROUTING_LAYER")
        return top
    layer = tech.findLayer(setting)
    if layer is None or layer.getRoutingLevel() > top:
        report.fail("layers", f"MAX_ROUTING_LAYER is {setting}, signals of {level} stop at {top_name}")
    stored = block.getMaxRoutingLayer()
    if stored > 0 and layer is not None and stored != layer.getRoutingLevel():
        report.fail("layers", f"the database routes signals up to level {stored}, the configuration says {setting}")

    import odb
    high = set()
    for net in block.getNets():
        wire = net.getWire()
        if net.isSpecial() or wire is None:
            continue
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        item = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(item):
                layer_used = item.shape.getTechLayer()
                if layer_used is not None and layer_used.getRoutingLevel() > top:
                    high.add(net.getName())
    if high:
        report.fail("layers", f"{len(high)} signal nets are routed above {top_name}, first {sorted(high)[:5]}")
    else:
        report.note("layers", f"{setting} set, no signal wire above {top_name}")
    return top


# =====================================================================
# Main
# =====================================================================

def main(argv):
    args = argv[1:]
    options = {"--params": "flow/floorplan.tcl", "--config": None, "--level": None, "--odb": None, "--def": None,
               "--pending": None, "--stage": "placed"}
    extra_lefs = []
    positional = []
    while args:
        word = args.pop(0)
        if word in options or word == "--lef":
            if not args:
                raise CheckError(f"{word} needs a value")
            value = args.pop(0)
            if word == "--lef":
                extra_lefs.append(value)
            else:
                options[word] = value
        elif word.startswith("--"):
            raise CheckError(f"unknown option {word}")
        else:
            positional.append(word)
    for name in ("--level", "--odb", "--def"):
        if options[name]:
            positional.insert(0 if name == "--level" else len(positional), options[name])
    if len(positional) != 2:
        raise CheckError("usage: check_floorplan.py LEVEL DATABASE [--params FILE] [--config FILE] [--lef FILE]")
    level, path = positional
    if level not in LEVELS:
        raise CheckError(f"unknown level {level}, expected one of {' '.join(LEVELS)}")

    params = read_params(options["--params"])
    config = read_config(options["--config"] or f"flow/{level}/config.mk")
    database, block = load_database(path, extra_lefs)
    if block.getName() != level:
        raise CheckError(f"{path} holds design {block.getName()}, not {level}")
    dbu = block.getDbUnitsPerMicron()
    report = Report()

    die = check_outline(report, block, level, params, dbu)
    keepout = keepout_box(report, level, params, dbu)
    halo = round(number(params, "keepout_halo") * dbu)
    check_utilization(report, block, level, params, keepout, halo, options["--stage"])
    check_keepout(report, block, level, keepout, halo)
    top = check_layers(report, block, level, config)
    check_pins(report, block, level, die, keepout, halo, top)
    check_macros(report, block, level, params, die, dbu)
    check_chains(report, block, level)

    if options["--stage"] not in STAGES:
        raise CheckError(f"unknown stage {options['--stage']}, expected one of {' '.join(STAGES)}")
    pending = read_pending(options["--pending"], level, options["--stage"])
    open_items = [check for check in report.failures if check in pending]
    failures = [check for check in report.failures if check not in pending]
    for check in sorted(set(pending) - set(report.failures)):
        print(f"check_floorplan: FAIL pending row check_floorplan.{level}.{check}: nothing fails under it")
        failures.append(check)
    for check in open_items:
        print(f"check_floorplan: OPEN {check}: {pending[check]}")
    if failures:
        print(f"check_floorplan FAIL ({len(failures)} failures)")
        return 1
    if open_items:
        print(f"check_floorplan OPEN ({len(open_items)} open items)")
        return 0
    print("check_floorplan PASS")
    return 0


STAGES = ("placed", "final")


def read_pending(path, level, stage):
    """Rows of the pending list that belong to this check, level and stage."""
    rows = {}
    if path is None:
        return rows
    if not os.path.isfile(path):
        raise CheckError(f"pending list {path} is missing")
    prefix = f"check_floorplan.{level}."
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            key, _, reason = text.partition(" ")
            if key.startswith(prefix):
                if not reason.strip():
                    raise CheckError(f"pending row {key} gives no reason")
                check = key[len(prefix):]
                row_stage, _, rest = check.partition(".")
                if row_stage in STAGES:
                    if row_stage != stage:
                        continue
                    check = rest
                rows[check] = reason.strip()
    return rows


if __name__ == "__main__":
    try:
        status = main(sys.argv)
    except CheckError as error:
        print(f"check_floorplan: {error}")
        print("check_floorplan FAIL")
        status = 1
    except Exception:
        traceback.print_exc()
        print("check_floorplan: the check stopped on an error")
        print("check_floorplan FAIL")
        status = 1
    sys.exit(status)
