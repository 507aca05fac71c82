#!/usr/bin/env python3
# ============================================================================
# lef.py -- strip abstract with supplies and obstructions for integration
# ============================================================================

import argparse
import re
import sys

SUPPLIES = ("VDD", "VSS", "VDDPLL", "VSSPLL")
SUPPLY_LAYER = "M9"
OBSTRUCTED = ("M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8")


def fail(message):
    sys.exit("lef.py: " + message)


# ----------------------------------------------------------------------------
# Supply pins on M9 alone
# ----------------------------------------------------------------------------
# The abstract writer gives each supply pin every layer that reaches the
# outline. The chip feeds the strip from its bumps on M9, so the other
# layers' shapes are dropped and stay covered by the obstructions.
def supply_pin(lines):
    out = []
    rects = []
    layer = None
    for line in lines:
        stripped = line.strip()
        match = re.match(r"LAYER (\S+) ;", stripped)
        if match:
            layer = match.group(1)
            if layer == SUPPLY_LAYER:
                out.append(line)
            continue
        if stripped.startswith("RECT"):
            if layer == SUPPLY_LAYER:
                out.append(line)
                rects.append(tuple(int(round(float(value) * 1000)) for value in stripped.split()[1:5]))
            continue
        out.append(line)
    return out, rects


# ----------------------------------------------------------------------------
# M9 obstruction outside the supply pins
# ----------------------------------------------------------------------------
def complement(rects, width, height):
    xs = sorted({0, width} | {x for rect in rects for x in (rect[0], rect[2]) if 0 <= x <= width})
    slabs = []
    for x1, x2 in zip(xs, xs[1:]):
        covered = sorted((max(rect[1], 0), min(rect[3], height)) for rect in rects
                         if rect[0] <= x1 and rect[2] >= x2 and rect[3] > 0 and rect[1] < height)
        free = []
        y = 0
        for y1, y2 in covered:
            if y1 > y:
                free.append((y, y1))
            y = max(y, y2)
        if y < height:
            free.append((y, height))
        if slabs and slabs[-1][2] == free and slabs[-1][1] == x1:
            slabs[-1][1] = x2
        else:
            slabs.append([x1, x2, free])
    return [(x1, y1, x2, y2) for x1, x2, free in slabs for y1, y2 in free]


def microns(value):
    return ("%.3f" % (value / 1000.0)).rstrip("0").rstrip(".")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--raw", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.raw) as handle:
        lines = handle.read().split("\n")

    size = None
    for line in lines:
        match = re.match(r"\s*SIZE (\S+) BY (\S+) ;", line)
        if match:
            size = tuple(int(round(float(value) * 1000)) for value in match.groups())
    if size is None:
        fail("no SIZE in %s" % args.raw)

    out = []
    supply_rects = []
    found = set()
    index = 0
    obstruction_layers = set()
    while index < len(lines):
        line = lines[index]
        match = re.match(r"^  PIN (\S+)$", line)
        if match and match.group(1) in SUPPLIES:
            name = match.group(1)
            end = lines.index("  END %s" % name, index)
            kept, rects = supply_pin(lines[index:end + 1])
            if not rects:
                fail("supply pin %s has no shape on %s" % (name, SUPPLY_LAYER))
            out += kept
            supply_rects += rects
            found.add(name)
            index = end + 1
            continue

        if line == "  OBS":
            end = lines.index("  END", index)
            out.append(line)
            layer = None
            for body in lines[index + 1:end]:
                stripped = body.strip()
                match = re.match(r"LAYER (\S+) ;", stripped)
                if match:
                    layer = match.group(1)
                    if layer in OBSTRUCTED:
                        out.append(body)
                        obstruction_layers.add(layer)
                    continue
                if layer in OBSTRUCTED:
                    out.append(body)
            out.append("    LAYER %s ;" % SUPPLY_LAYER)
            for x1, y1, x2, y2 in complement(supply_rects, *size):
                out.append("     RECT  %s %s %s %s ;" % (microns(x1), microns(y1), microns(x2), microns(y2)))
            out.append(lines[end])
            index = end + 1
            continue

        out.append(line)
        index += 1

    if found != set(SUPPLIES):
        fail("supply pins %s missing from %s" % (sorted(set(SUPPLIES) - found), args.raw))
    if obstruction_layers != set(OBSTRUCTED):
        fail("no obstruction on %s in %s" % (sorted(set(OBSTRUCTED) - obstruction_layers), args.raw))

    with open(args.out, "w") as handle:
        handle.write("\n".join(out))


if __name__ == "__main__":
    main()
