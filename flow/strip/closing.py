# ============================================================================
# closing.py -- listed resizes and the PLL corridor on the routed strip
# ============================================================================

import os
import sys

import odb
from openroad import Design, Tech

project_dir = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
build_dir = os.environ["BUILD_DIR"]
input_name = os.environ["CLOSING_INPUT"]
output_name = os.environ["CLOSING_OUTPUT"]

tech = Tech()
design = Design(tech)
design.readDb(f"{build_dir}/{input_name}.odb")
design.evalTclString(f"source {project_dir}/flow/strip/common.tcl")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def um(value):
    return value / dbu


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def rect(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def show(box):
    return "({:.3f} {:.3f}) ({:.3f} {:.3f})".format(*(um(v) for v in box))


def uncovered(area, cuts):
    pieces = [area]
    for cut in cuts:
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


def wire_shapes(wire):
    paths = odb.dbWirePathItr()
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    paths.begin(wire)
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            yield (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())


# ----------------------------------------------------------------------------
# Keep-out and the PLL's nets
# ----------------------------------------------------------------------------
plls = [inst for inst in block.getInsts() if inst.getMaster().getName() == "core_pll"]
if len(plls) != 1:
    sys.exit(f"corridor: expected one core_pll, found {len(plls)}")
pll = plls[0]
keepout = tuple(int(round(float(value) * dbu)) for value in design.evalTclString("keepout_box").split())
own_nets = set()
pin_centres = []
for iterm in pll.getITerms():
    net = iterm.getNet()
    if net is not None:
        own_nets.add(net.getName())
    if iterm.getMTerm().getSigType() not in ("POWER", "GROUND"):
        box = iterm.getBBox()
        pin_centres.append((box.xMin() + box.xMax()) // 2)


def foreign_nets():
    found = []
    for net in block.getNets():
        if net.getName() in own_nets or net.isSpecial() or net.getWire() is None:
            continue
        for box in wire_shapes(net.getWire()):
            if overlaps(box, keepout):
                print(f"corridor: net {net.getName()} has a shape at {show(box)} in the keep-out")
                found.append(net)
                break
    return found


found = foreign_nets()
print(f"corridor: {len(found)} foreign nets in the keep-out {show(keepout)}")

# ----------------------------------------------------------------------------
# Listed resizes
# ----------------------------------------------------------------------------
# Drivers that sign-off read over a limit on the routed layout, each with its
# present and its new cell. A cell that is missing or has another master
# stops the stage, so that the list cannot act on another layout. Every
# other cell is locked while the resized ones are legalized, and their nets
# are routed again.
resized_nets = []
with open(os.environ["CLOSING_RESIZES"]) as handle:
    entries = [line.split() for line in handle if line.strip() and not line.startswith("#")]
if entries:
    design.evalTclString("set_routing_layers -signal M2-M7 -clock M4-M7")
    design.evalTclString("set_global_routing_layer_adjustment M2-M7 0.25")
    design.evalTclString("global_route -start_incremental")
    statuses = {}
    for inst in block.getInsts():
        statuses[inst.getName()] = inst.getPlacementStatus()
    resized = []
    for entry in entries:
        if len(entry) != 3:
            sys.exit(f"closing: '{' '.join(entry)}' is not INSTANCE MASTER NEW_MASTER")
        name, old_master, new_master = entry
        inst = block.findInst(name)
        if inst is None or inst.getMaster().getName() != old_master:
            sys.exit(f"closing: no instance {name} of {old_master} in {input_name}")
        master = block.getDataBase().findMaster(new_master)
        if master is None:
            sys.exit(f"closing: no master {new_master}")
        inst.swapMaster(master)
        resized.append(inst)
        print(f"closing: {name} resized from {old_master} to {new_master}")
    resized_names = {inst.getName() for inst in resized}
    for inst in block.getInsts():
        if inst.getName() not in resized_names and inst.getPlacementStatus() == "PLACED":
            inst.setPlacementStatus("LOCKED")
    design.evalTclString("detailed_placement")
    for inst in block.getInsts():
        inst.setPlacementStatus(statuses[inst.getName()])
    design.evalTclString("check_placement -verbose")
    for inst in resized:
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is not None and net.getSigType() == "SIGNAL" and net.getWire() is not None:
                odb.dbWire_destroy(net.getWire())
                resized_nets.append(net.getName())
    design.evalTclString(f"global_route -end_incremental -congestion_report_file {build_dir}/{output_name}_congestion.rpt")
    print(f"closing: {len(resized)} cells resized, {len(resized_nets)} nets to route again")

# ----------------------------------------------------------------------------
# Routing again
# ----------------------------------------------------------------------------
# The corridor above the PLL's pins is open on M4 and M5 for the PLL's own
# nets, and the detailed router can still take a foreign net into a free
# track of it (R45: net3179 on M5, west of the first pin). The free part of
# the corridor is closed by obstructions for the route of those nets alone,
# which keep 0.15 um from every shape of the PLL's nets, more than M5's
# spacing to a wide shape. They are removed before the database is written.
if found:
    margin = int(round(0.6 * dbu))
    corridor = (min(pin_centres) - margin, pll.getBBox().yMax(), max(pin_centres) + margin, keepout[3])
    clearance = int(round(0.15 * dbu))
    kept = []
    for name in own_nets:
        net = block.findNet(name)
        if net.getWire() is None:
            continue
        for box in wire_shapes(net.getWire()):
            kept.append((box[0] - clearance, box[1] - clearance, box[2] + clearance, box[3] + clearance))
    for iterm in pll.getITerms():
        box = rect(iterm.getBBox())
        kept.append((box[0] - clearance, box[1] - clearance, box[2] + clearance, box[3] + clearance))
    temporary = []
    for layer_name in ("M4", "M5"):
        layer = block.getTech().findLayer(layer_name)
        for piece in uncovered(corridor, kept):
            if piece[2] - piece[0] > 0 and piece[3] - piece[1] > 0:
                temporary.append(odb.dbObstruction_create(block, layer, *piece))
    print(f"corridor: {len(temporary)} obstructions over the free corridor {show(corridor)} on M4 and M5")

    # The global router keeps a net's guides unless its pins change, and
    # with the channels beside the keep-out full it takes the corridor
    # again. Each net's guides inside the keep-out, below the row on its
    # edge, are therefore replaced by a band of three rows on M2 to M4 along
    # the edge that its other guides reach, over the keep-out's width.
    for net in found:
        guides = list(net.getGuides())
        if not guides:
            sys.exit(f"corridor: net {net.getName()} has no guides")
        row = min(guide.getBox().yMax() - guide.getBox().yMin() for guide in guides)
        inner = (keepout[0] + row, keepout[1] + row, keepout[2] - row, keepout[3] - row)
        inside = [guide for guide in guides if overlaps(rect(guide.getBox()), inner)]
        inside_ids = {guide.getId() for guide in inside}
        outside = [rect(guide.getBox()) for guide in guides if guide.getId() not in inside_ids]
        above = [box for box in outside if box[3] - box[1] == row and box[1] < keepout[3] < box[3]]
        below = [box for box in outside if box[3] - box[1] == row and box[1] < keepout[1] < box[3]]
        if not above and not below:
            sys.exit(f"corridor: net {net.getName()} has no guide row on an edge of the keep-out")
        if len(above) >= len(below):
            edge = above[0][1]
            band = (keepout[0] - 2 * row, edge, keepout[2] + 2 * row, edge + 3 * row)
        else:
            edge = below[0][3]
            band = (keepout[0] - 2 * row, edge - 3 * row, keepout[2] + 2 * row, edge)
        for guide in inside:
            odb.dbGuide_destroy(guide)
        for layer_name in ("M2", "M3", "M4"):
            layer = block.getTech().findLayer(layer_name)
            odb.dbGuide_create(net, layer, layer, odb.Rect(*band), False)
        print(f"corridor: net {net.getName()}: {len(inside)} guides in the keep-out replaced by {show(band)}")
        odb.dbWire_destroy(net.getWire())
else:
    temporary = []

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------
if found or resized_nets:
    violations = f"{build_dir}/{output_name}_drc.rpt"
    design.evalTclString(f"detailed_route -output_drc {violations} -droute_end_iter 30 -verbose 1")
    with open(violations) as handle:
        markers = handle.read().count("violation type:")
    print(f"DRT violations {markers}")
    for obstruction in temporary:
        odb.dbObstruction_destroy(obstruction)

    left = foreign_nets()
    if left:
        sys.exit(f"corridor: {len(left)} foreign nets still in the keep-out after routing again")
    if markers:
        sys.exit(f"corridor: {markers} violations left by the router, see {violations}")

design.evalTclString(f"write_db {build_dir}/{output_name}.odb")
print(f"closing: wrote {build_dir}/{output_name}.odb")
