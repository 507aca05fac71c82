# ============================================================================
# handoff_check_lef.py -- strip abstract against the routed database
# ============================================================================

# Run with openroad -python. The abstract is read into a database of its own
# with the kit's technology LEF, and every pin, the supplies and the
# obstructions are compared with the strip's database and its pin plan.

import argparse
import re
import sys

import odb

SUPPLIES = {"VDD": "POWER", "VSS": "GROUND", "VDDPLL": "POWER", "VSSPLL": "GROUND"}
SUPPLY_LAYER = "M9"
OBSTRUCTED = ("M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8")
KEEPOUT_UM = 8.0
PORTS_PER_PARTITION = 4


class Findings:
    def __init__(self):
        self.lines = []
        self.misses = []

    def check(self, passed, label, detail=""):
        self.lines.append("%-4s %s%s" % ("ok" if passed else "MISS", label, (": " + detail) if detail else ""))
        if not passed:
            self.misses.append(label + ((": " + detail) if detail else ""))


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------
def shapes(boxes):
    found = set()
    for box in boxes:
        layer = box.getTechLayer()
        found.add((layer.getName() if layer else "", box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return found


def side_of(rect, width, height):
    _, x1, y1, x2, y2 = rect
    sides = []
    if y2 >= height:
        sides.append("N")
    if y1 <= 0:
        sides.append("S")
    if x1 <= 0:
        sides.append("W")
    if x2 >= width:
        sides.append("E")
    return "".join(sides) or "inside"


# Share of a box that a set of rectangles covers.
def coverage(rects, box):
    bx1, by1, bx2, by2 = box
    clipped = [(max(x1, bx1), max(y1, by1), min(x2, bx2), min(y2, by2)) for x1, y1, x2, y2 in rects]
    clipped = [rect for rect in clipped if rect[0] < rect[2] and rect[1] < rect[3]]
    if not clipped:
        return 0.0
    xs = sorted({x for rect in clipped for x in (rect[0], rect[2])})
    area = 0
    for x1, x2 in zip(xs, xs[1:]):
        spans = sorted((rect[1], rect[3]) for rect in clipped if rect[0] <= x1 and rect[2] >= x2)
        y = None
        length = 0
        for y1, y2 in spans:
            if y is None or y1 > y:
                length += y2 - y1
                y = y2
            elif y2 > y:
                length += y2 - y
                y = y2
        area += length * (x2 - x1)
    return area / float((bx2 - bx1) * (by2 - by1))


# ----------------------------------------------------------------------------
# Pin plan
# ----------------------------------------------------------------------------
# Port-controller ports of ports 0-15 leave on the north edge and those of
# ports 16-31 on the south edge. pc_clk[i] comes from partition i. Every
# other port enters at the west end.
def planned_side(name):
    match = re.match(r"^(fev_valid|fev_ready|crd_valid|alarm|fev_data|crd_data|pc_clk)\[(\d+)\]$", name)
    if not match:
        return "W"
    vector, index = match.group(1), int(match.group(2))
    if vector == "fev_data":
        port = index // 72
    elif vector == "crd_data":
        port = index // 4
    elif vector == "pc_clk":
        port = index * PORTS_PER_PARTITION
    else:
        port = index
    return "N" if port < 16 else "S"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    findings = Findings()

    design = odb.dbDatabase.create()
    if odb.read_db(design, args.db) is None:
        sys.exit("handoff_check_lef: cannot read %s" % args.db)
    block = design.getChip().getBlock()
    die = block.getDieArea()
    width, height = die.xMax() - die.xMin(), die.yMax() - die.yMin()

    abstract = odb.dbDatabase.create()
    odb.read_lef(abstract, args.tech_lef)
    library = odb.read_lef(abstract, args.lef)
    master = library.findMaster(block.getName()) if library else None
    if master is None:
        sys.exit("handoff_check_lef: no macro %s in %s" % (block.getName(), args.lef))

    # ------------------------------------------------------------------------
    # Outline
    # ------------------------------------------------------------------------
    origin = master.getOrigin()
    findings.check(master.getWidth() == width and master.getHeight() == height,
                   "outline", "LEF %d x %d, database %d x %d dbu" % (master.getWidth(), master.getHeight(), width, height))
    findings.check(origin[0] == 0 and origin[1] == 0 and die.xMin() == 0 and die.yMin() == 0, "origin at 0 0")
    findings.check(master.getType() == "BLOCK", "class BLOCK", master.getType())

    # ------------------------------------------------------------------------
    # Signal pins
    # ------------------------------------------------------------------------
    lef_pins = {}
    for mterm in master.getMTerms():
        boxes = [box for mpin in mterm.getMPins() for box in mpin.getGeometry()]
        lef_pins[mterm.getName()] = (mterm.getSigType(), mterm.getIoType(), shapes(boxes))
    db_pins = {}
    for bterm in block.getBTerms():
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        db_pins[bterm.getName()] = (bterm.getSigType(), bterm.getIoType(), shapes(boxes))

    db_signals = {name for name, pin in db_pins.items() if pin[0] not in ("POWER", "GROUND")}
    lef_signals = {name for name, pin in lef_pins.items() if pin[0] not in ("POWER", "GROUND")}
    missing = sorted(db_signals - lef_signals)
    extra = sorted(lef_signals - db_signals)
    findings.check(not missing, "every signal port has a LEF pin (%d)" % len(db_signals), " ".join(missing[:10]))
    findings.check(not extra, "no LEF pin without a port", " ".join(extra[:10]))

    wrong = {"direction": [], "layer": [], "position": [], "side": [], "plan": []}
    sides = {}
    layers = {}
    for name in sorted(db_signals & lef_signals):
        db_sig, db_io, db_shapes = db_pins[name]
        lef_sig, lef_io, lef_shapes = lef_pins[name]
        if db_io != lef_io:
            wrong["direction"].append("%s %s/%s" % (name, lef_io, db_io))
        if {shape[0] for shape in db_shapes} != {shape[0] for shape in lef_shapes}:
            wrong["layer"].append("%s %s/%s" % (name, sorted({s[0] for s in lef_shapes}), sorted({s[0] for s in db_shapes})))
        elif db_shapes != lef_shapes:
            wrong["position"].append("%s %s/%s" % (name, sorted(lef_shapes)[:1], sorted(db_shapes)[:1]))
        lef_sides = {side_of(shape, width, height) for shape in lef_shapes}
        db_sides = {side_of(shape, width, height) for shape in db_shapes}
        if lef_sides != db_sides:
            wrong["side"].append("%s %s/%s" % (name, sorted(lef_sides), sorted(db_sides)))
        if lef_sides != {planned_side(name)}:
            wrong["plan"].append("%s %s, planned %s" % (name, sorted(lef_sides), planned_side(name)))
        for side in lef_sides:
            sides[side] = sides.get(side, 0) + 1
        for shape in lef_shapes:
            layers[shape[0]] = layers.get(shape[0], 0) + 1
    for key, label in (("direction", "directions equal"), ("layer", "layers equal"),
                       ("position", "shapes equal to the dbu"), ("side", "sides equal"),
                       ("plan", "sides as planned (ports 0-15 north, 16-31 south, the rest west)")):
        findings.check(not wrong[key], label, "%d: %s" % (len(wrong[key]), "; ".join(wrong[key][:5])) if wrong[key] else "")
    findings.lines.append("     signal pins by side: %s" % ", ".join("%s %d" % item for item in sorted(sides.items())))
    findings.lines.append("     signal pin shapes by layer: %s" % ", ".join("%s %d" % item for item in sorted(layers.items())))

    # ------------------------------------------------------------------------
    # Supplies
    # ------------------------------------------------------------------------
    supply_rects = []
    for name, use in sorted(SUPPLIES.items()):
        if name not in lef_pins:
            findings.check(False, "supply pin %s" % name, "missing")
            continue
        lef_sig, _, lef_shapes = lef_pins[name]
        db_shapes = {shape for shape in db_pins.get(name, (None, None, set()))[2] if shape[0] == SUPPLY_LAYER}
        findings.check(lef_sig == use, "supply pin %s is %s" % (name, use), lef_sig)
        layers_used = sorted({shape[0] for shape in lef_shapes})
        findings.check(layers_used == [SUPPLY_LAYER], "supply pin %s on %s alone" % (name, SUPPLY_LAYER), " ".join(layers_used))
        findings.check(lef_shapes == db_shapes and db_shapes,
                       "supply pin %s shapes equal to the database's %s shapes (%d)" % (name, SUPPLY_LAYER, len(db_shapes)))
        supply_rects += [shape[1:] for shape in lef_shapes]

    # ------------------------------------------------------------------------
    # Obstructions and keep-out
    # ------------------------------------------------------------------------
    obstructions = {}
    for box in master.getObstructions():
        layer = box.getTechLayer()
        if layer is None:
            continue
        obstructions.setdefault(layer.getName(), []).append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    plls = [inst for inst in block.getInsts() if inst.getMaster().getName() == "core_pll"]
    findings.check(len(plls) == 1, "one core_pll in the database", str(len(plls)))
    margin = int(round(KEEPOUT_UM * design.getTech().getDbUnitsPerMicron()))
    outline = (0, 0, width, height)
    for layer in OBSTRUCTED:
        rects = obstructions.get(layer, [])
        findings.check(coverage(rects, outline) >= 0.999999, "%s obstructed over the outline" % layer,
                       "%.4f covered" % coverage(rects, outline))
        for pll in plls:
            box = pll.getBBox()
            keepout = (box.xMin() - margin, box.yMin() - margin, box.xMax() + margin, box.yMax() + margin)
            findings.check(coverage(rects, keepout) >= 0.999999, "%s obstructed over the PLL keep-out" % layer,
                           "%.4f covered" % coverage(rects, keepout))
    top_rects = obstructions.get(SUPPLY_LAYER, [])
    overlap = sum(coverage(top_rects, rect) for rect in supply_rects if rect[2] > rect[0] and rect[3] > rect[1])
    findings.check(overlap == 0.0, "%s obstruction clear of the supply pins" % SUPPLY_LAYER)
    findings.check(coverage(top_rects + supply_rects, outline) >= 0.999999,
                   "%s obstruction and supply pins cover the outline" % SUPPLY_LAYER,
                   "%.4f covered" % coverage(top_rects + supply_rects, outline))
    stray = sorted(set(obstructions) - set(OBSTRUCTED) - {SUPPLY_LAYER})
    findings.check(not stray, "no obstruction on other layers", " ".join(stray))

    with open(args.report, "w") as handle:
        handle.write("Strip abstract %s against database %s\n\n" % (args.lef, args.db))
        for line in findings.lines:
            handle.write(line + "\n")
        handle.write("%s: %d misses\n" % ("FAIL" if findings.misses else "PASS", len(findings.misses)))
    with open(args.report) as handle:
        sys.stdout.write(handle.read())
    sys.exit(1 if findings.misses else 0)


main()
