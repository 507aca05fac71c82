#!/usr/bin/env python3
# ============================================================================
# handoff_check_gds.py -- strip GDS holds the partitions' own layout
# ============================================================================

import argparse
import re
import sys

import klayout.db as db

# Macros drawn as their outline or shipped as an empty view
ABSTRACT_CELLS = re.compile(r"^(core_pll|fakeram_.*)$")


# Components of a DEF by master
def components(def_path):
    counts = {}
    inside = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS "):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                return counts
            if inside:
                match = re.match(r"^\s*- (\S+) (\S+)", line)
                if match:
                    counts[match.group(2)] = counts.get(match.group(2), 0) + 1
    return None


def def_size(def_path):
    with open(def_path) as handle:
        for line in handle:
            match = re.match(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", line)
            if match:
                x1, y1, x2, y2 = map(int, match.groups())
                return (x2 - x1) / 1000.0, (y2 - y1) / 1000.0
            match = re.match(r"^UNITS DISTANCE MICRONS (\d+) ;", line)
            if match and match.group(1) != "1000":
                sys.exit("handoff_check_gds: %s is not in 1000 units a micron" % def_path)
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", default="sdd_strip")
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--block", required=True, help="NAME=DEF of a hardened partition")
    parser.add_argument("--copies", type=int, required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    block_name, block_def = args.block.split("=", 1)

    lines = []
    misses = []

    def check(passed, label, detail=""):
        lines.append("%-4s %s%s" % ("ok" if passed else "MISS", label, (": " + detail) if detail else ""))
        if not passed:
            misses.append(label)

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        sys.exit("handoff_check_gds: cannot read %s: %s" % (args.gds, error))
    tops = [layout.cell(index).name for index in layout.each_top_cell()]
    check(tops == [args.top], "one top cell %s" % args.top, " ".join(tops))
    top = layout.cell(args.top)
    if top is None:
        misses.append("no top cell")
    else:
        # --------------------------------------------------------------------
        # Outline
        # --------------------------------------------------------------------
        width, height = def_size(args.top_def)
        box = top.dbbox()
        check(abs(box.width() - width) < 0.5 and abs(box.height() - height) < 1.0,
              "top extent near the outline", "%.3f x %.3f um, outline %.3f x %.3f um" % (box.width(), box.height(), width, height))

        # --------------------------------------------------------------------
        # Partitions
        # --------------------------------------------------------------------
        counts = {}
        for instance in top.each_inst():
            name = instance.cell.name
            counts[name] = counts.get(name, 0) + (instance.size() if instance.is_regular_array() else 1)
        check(counts.get(block_name, 0) == args.copies, "%d placements of %s" % (args.copies, block_name),
              str(counts.get(block_name, 0)))
        expected_top = components(args.top_def) or {}
        differing = sorted(name for name in expected_top if counts.get(name, 0) != expected_top[name])
        check(expected_top and not differing, "%s holds its DEF's components, master by master" % args.top,
              "%d components in %s%s" % (sum(expected_top.values()), args.top_def,
                                         (", differing: " + " ".join(differing[:5])) if differing else ""))
        check(counts.get("core_pll", 0) == 1, "one placement of core_pll", str(counts.get("core_pll", 0)))

        block = layout.cell(block_name)
        expected = components(block_def)
        if block is None or expected is None:
            check(False, "partition cell and its DEF component count", "cell %s, DEF %s" % (block, expected))
        else:
            placed = {}
            for instance in block.each_inst():
                name = instance.cell.name
                if name in expected:
                    placed[name] = placed.get(name, 0) + (instance.size() if instance.is_regular_array() else 1)
            differing = sorted(name for name in expected if placed.get(name, 0) != expected[name])
            check(not differing, "%s holds its DEF's components, master by master" % block_name,
                  "%d instances of %d masters against %d components in %s%s"
                  % (sum(placed.values()), len(placed), sum(expected.values()), block_def,
                     (", differing: " + " ".join(differing[:5])) if differing else ""))
            shapes = sum(block.shapes(layer).size() for layer in layout.layer_indexes())
            check(shapes > 0, "%s holds its own routing" % block_name, "%d shapes" % shapes)

            empty = set()
            for instance in block.each_inst():
                cell = instance.cell
                if cell.name in empty or ABSTRACT_CELLS.match(cell.name):
                    continue
                if cell.is_empty() or cell.bbox().empty():
                    empty.add(cell.name)
            check(not empty, "every standard cell in %s has a layout" % block_name, " ".join(sorted(empty)[:10]))
            abstracts = sorted({instance.cell.name for instance in block.each_inst() if ABSTRACT_CELLS.match(instance.cell.name)})
            lines.append("     drawn from their abstract or empty view: %s" % (", ".join(abstracts + ["core_pll"])))

    with open(args.report, "w") as handle:
        handle.write("Strip GDS %s\n\n" % args.gds)
        for line in lines:
            handle.write(line + "\n")
        handle.write("%s: %d misses\n" % ("FAIL" if misses else "PASS", len(misses)))
    with open(args.report) as handle:
        sys.stdout.write(handle.read())
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
