# ============================================================================
# check_keepout.py -- PLL keep-out clear of cells and foreign nets
# ============================================================================
#
# Run under OpenROAD's Python, on a database or on a DEF with its LEFs:
#   openroad -python -exit scripts/check_keepout.py --db build/sdd_strip/4_place.odb
#   openroad -python -exit scripts/check_keepout.py --def X.def --lef TECH.lef CELLS.lef ...
#
# The keep-out is the PLL's outline grown by the keep-out width. Inside it
# there may be no cell but the PLL, and no wire, via or strap of any net that
# does not connect to the PLL. Its blockages must be in place: a hard
# placement blockage over all of it, and routing blockages on every signal
# layer that leave open only the corridor: on the PLL's pin layer and the
# layer below it, between its pin edge and the keep-out's edge, over the
# pins' span and the corridor margin beyond the outer pins' centres. With --routed the layout
# must hold signal wires, so that one written before routing cannot pass.

import argparse
import os
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--db")
parser.add_argument("--def", dest="def_path")
parser.add_argument("--lef", nargs="*", default=[])
parser.add_argument("--master", default="core_pll")
parser.add_argument("--width", type=float, default=8.0)
parser.add_argument("--signal-layers", default="M1 M2 M3 M4 M5 M6 M7")
parser.add_argument("--corridor-margin", type=float, default=0.6)
parser.add_argument("--routed", action="store_true")
args = parser.parse_args()

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
db = odb.dbDatabase.create()
for path in [args.db, args.def_path] + args.lef:
    if path and not os.path.isfile(path):
        sys.exit(f"FAIL check_keepout: missing input {path}")
if args.db:
    odb.read_db(db, args.db)
elif args.def_path and args.lef:
    odb.read_lef(db, args.lef[0])
    for path in args.lef[1:]:
        odb.read_lef(db, path)
    odb.read_def(db.getTech(), args.def_path)
else:
    sys.exit("error: give --db, or --def with --lef")
chip = db.getChip()
if chip is None or chip.getBlock() is None:
    sys.exit("error: no design was read")
block = chip.getBlock()
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()


def um(value):
    return value / dbu


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def rect(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def show(box):
    return "({:.3f} {:.3f}) ({:.3f} {:.3f})".format(*(um(v) for v in box))


plls = [inst for inst in block.getInsts() if inst.getMaster().getName() == args.master]
if len(plls) != 1:
    sys.exit(f"error: expected one {args.master}, found {len(plls)}")
pll = plls[0]
if not pll.isPlaced():
    sys.exit(f"error: {pll.getName()} is not placed")
pll_box = rect(pll.getBBox())
grow = int(round(args.width * dbu))
keepout = (pll_box[0] - grow, pll_box[1] - grow, pll_box[2] + grow, pll_box[3] + grow)
print(f"keep-out of {pll.getName()}: {show(keepout)}")

own_nets = set()
signal_pins = []
pin_layers = set()
for iterm in pll.getITerms():
    net = iterm.getNet()
    if net is not None:
        own_nets.add(net.getName())
    if iterm.getMTerm().getSigType() not in ("POWER", "GROUND"):
        signal_pins.append(rect(iterm.getBBox()))
        for mpin in iterm.getMTerm().getMPins():
            for box in mpin.getGeometry():
                pin_layers.add(box.getTechLayer().getName())
if not signal_pins:
    sys.exit(f"error: {pll.getName()} has no signal pins")
if len(pin_layers) != 1:
    sys.exit(f"error: the PLL's signal pins lie on {sorted(pin_layers)}, not on one layer")
pin_layer = pin_layers.pop()
print(f"PLL nets: {' '.join(sorted(own_nets))}")

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------
cells = 0
for inst in block.getInsts():
    if inst == pll or not inst.isPlaced():
        continue
    if overlaps(rect(inst.getBBox()), keepout):
        cells += 1
        fail(f"cell {inst.getName()} ({inst.getMaster().getName()}) at {show(rect(inst.getBBox()))}")
unplaced = sum(1 for inst in block.getInsts() if not inst.isPlaced())
if unplaced:
    fail(f"{unplaced} cells are not placed, so the keep-out cannot be judged")

# ----------------------------------------------------------------------------
# Blockages
# ----------------------------------------------------------------------------
covered = False
for blockage in block.getBlockages():
    box = rect(blockage.getBBox())
    if not blockage.isSoft() and box[0] <= keepout[0] and box[1] <= keepout[1] and \
       box[2] >= keepout[2] and box[3] >= keepout[3]:
        covered = True
if not covered:
    fail("no hard placement blockage covers the keep-out")


def uncovered(area, boxes):
    pieces = [area]
    for cut in boxes:
        remaining = []
        for piece in pieces:
            if not overlaps(piece, cut):
                remaining.append(piece)
                continue
            x1, y1, x2, y2 = piece
            if cut[0] > x1:
                remaining.append((x1, y1, cut[0], y2))
            if cut[2] < x2:
                remaining.append((cut[2], y1, x2, y2))
            middle_x1, middle_x2 = max(x1, cut[0]), min(x2, cut[2])
            if cut[1] > y1:
                remaining.append((middle_x1, y1, middle_x2, cut[1]))
            if cut[3] < y2:
                remaining.append((middle_x1, cut[3], middle_x2, y2))
        pieces = remaining
    return pieces


# The PLL's own obstructions count too. They are read in its frame, so the
# PLL must be unrotated, as the floorplan places it.
if pll.getOrient() != "R0":
    fail(f"{pll.getName()} is placed {pll.getOrient()}, not R0")
origin_x, origin_y = pll.getLocation()
# An opening is allowed only in the corridor: on the pin layer and the layer
# below it, from the pins up to the keep-out's edge, over the pins' span and
# the margin beyond the outer pins' centres.
margin = int(round(args.corridor_margin * dbu))
centres = [(pin[0] + pin[2]) // 2 for pin in signal_pins]
corridor = (min(centres) - margin, min(pin[1] for pin in signal_pins) - dbu,
            max(centres) + margin, keepout[3])
below = [layer for layer in tech.getLayers()
         if layer.getType() == "ROUTING"
         and layer.getRoutingLevel() == tech.findLayer(pin_layer).getRoutingLevel() - 1]
corridor_layers = {pin_layer} | {layer.getName() for layer in below}
print(f"corridor on {' '.join(sorted(corridor_layers))}: {show(corridor)}")
open_pieces = 0
for layer_name in args.signal_layers.split():
    layer = tech.findLayer(layer_name)
    if layer is None:
        fail(f"layer {layer_name} is not in the technology")
        continue
    boxes = [rect(obstruction.getBBox()) for obstruction in block.getObstructions()
             if obstruction.getBBox().getTechLayer() == layer]
    for box in pll.getMaster().getObstructions():
        if box.getTechLayer() == layer:
            boxes.append((origin_x + box.xMin(), origin_y + box.yMin(),
                          origin_x + box.xMax(), origin_y + box.yMax()))
    for piece in uncovered(keepout, boxes):
        if layer_name in corridor_layers and corridor[0] <= piece[0] and piece[2] <= corridor[2] and \
           corridor[1] <= piece[1] and piece[3] <= corridor[3]:
            open_pieces += 1
        else:
            fail(f"{layer_name} is open in the keep-out at {show(piece)}")
print(f"open pieces inside the corridor: {open_pieces}")

# ----------------------------------------------------------------------------
# Wires
# ----------------------------------------------------------------------------
def shapes_of_wire(wire):
    paths = odb.dbWirePathItr()
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    paths.begin(wire)
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                name = via.getName() if via is not None else "via"
            else:
                name = shape.getTechLayer().getName()
            yield name, (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())


routed_nets = 0
wire_hits = 0
strap_hits = 0
for net in block.getNets():
    foreign = net.getName() not in own_nets
    for swire in net.getSWires():
        for box in swire.getWires():
            if foreign and overlaps(rect(box), keepout):
                strap_hits += 1
                layer = "via" if box.isVia() else box.getTechLayer().getName()
                fail(f"net {net.getName()} has a {layer} strap at {show(rect(box))}")
    wire = net.getWire()
    if wire is None:
        continue
    routed_nets += 1
    if not foreign:
        continue
    for name, box in shapes_of_wire(wire):
        if overlaps(box, keepout):
            wire_hits += 1
            fail(f"net {net.getName()} has a {name} shape at {show(box)}")
            break
if args.routed and routed_nets == 0:
    fail("no net has routed wires, so the layout is not routed")

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
stage = "routed" if routed_nets else "placed, no signal wires yet"
print(f"design: {stage}")
print(f"cells inside: {cells}, foreign straps inside: {strap_hits}, foreign signal wires inside: {wire_hits}")
if failures:
    print(f"FAIL check_keepout: {len(failures)} findings")
    sys.exit(1)
print(f"PASS check_keepout: keep-out {show(keepout)} clear, {stage}")
