# ============================================================================
# stream.py -- GDS of the routed partition through KLayout
# ============================================================================

import argparse
import glob
import os
import re
import sys

import klayout.db as db

PLATFORM = "/opt/orfs/flow/platforms/asap7"

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_path", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--lef", action="append", default=[],
                    help="further LEF of a block or macro in the DEF")
parser.add_argument("--block", action="append", default=[],
                    help="NAME=GDS of a hardened block, streamed in place of its abstract")
parser.add_argument("--abstract", action="append", default=[],
                    help="NAME=LEF of a black box drawn as its outline")
args = parser.parse_args()

blocks = dict(item.split("=", 1) for item in args.block)
abstract_lefs = dict(item.split("=", 1) for item in args.abstract)

# ----------------------------------------------------------------------------
# Technology
# ----------------------------------------------------------------------------
# The platform's .lyt holds the layer map. Its LEF paths are relative to the
# DEF's folder, which would lose the vias here, so they are given in full.
technology = db.Technology()
technology.load(os.path.join(PLATFORM, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
lef_dir = os.path.join(PLATFORM, "lef")
config.lef_files = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")] + \
    sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef"))) + \
    [os.path.join(lef_dir, "fakeram_256x128.lef"), os.path.join(lef_dir, "fakeram_256x64.lef")] + \
    [os.path.abspath(path) for path in args.lef]
config.read_lef_with_def = False

layout = db.Layout()
layout.read(args.def_path, options)
top = layout.cell(args.top)
if top is None:
    sys.exit("stream: no cell %s in %s" % (args.top, args.def_path))

# ----------------------------------------------------------------------------
# Short wire ends
# ----------------------------------------------------------------------------
# The router ends some wires with a segment shorter than half the wire width
# and an extension of zero. KLayout joins that segment to the one before and
# drops the half-width extension of the joint, so such short ends go
# missing from the GDS. A square of the wire width is added at each such
# joint, which the joint's own segment covers in the database.
def layer_widths(path):
    widths = {}
    name = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER":
            name = words[1]
        elif len(words) >= 2 and words[0] == "WIDTH" and name and name not in widths:
            widths[name] = float(words[1])
        elif len(words) >= 2 and words[0] == "END" and words[1] == name:
            name = None
    return widths


def short_end_joints(def_path, widths):
    text = open(def_path).read()
    start = re.search(r"^NETS\s", text, re.M)
    end = re.search(r"^END NETS", text, re.M)
    if start is None or end is None:
        sys.exit("stream: no NETS section in %s" % def_path)
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    tokens = re.findall(r"[()]|[^\s()]+", text[start.end():end.start()])
    joints = []
    layer = None
    run = []
    index = 0

    def close_run():
        # run holds (x, y, extension) of one wire on one layer
        if layer not in widths or len(run) < 3:
            return
        half = widths[layer] / 2
        for far, near, joint in ((run[-1], run[-2], run[-3]), (run[0], run[1], run[2])):
            length = abs(far[0] - near[0]) + abs(far[1] - near[1])
            if far[2] is not None and near[2] is None and length < half:
                joints.append((layer, near[0], near[1], widths[layer]))

    while index < len(tokens):
        token = tokens[index]
        if token in ("ROUTED", "FIXED", "COVER", "NEW"):
            close_run()
            layer = tokens[index + 1]
            run = []
            index += 2
        elif token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            if len(values) in (2, 3) and layer is not None:
                x = run[-1][0] if values[0] == "*" else float(values[0]) / scale
                y = run[-1][1] if values[1] == "*" else float(values[1]) / scale
                extension = float(values[2]) / scale if len(values) == 3 else None
                run.append((x, y, extension))
            index = close + 1
        elif token in ("RECT", "VIRTUAL", "MASK", "STYLE", "TAPERRULE", "SHAPE"):
            close_run()
            layer = None
            run = []
            index += 1
        elif re.match(r"VIA(\d)(\d)", token) and layer is not None and run:
            close_run()
            lower, upper = re.match(r"VIA(\d)(\d)", token).groups()
            layer = "M" + (upper if layer == "M" + lower else lower)
            run = [(run[-1][0], run[-1][1], None)]
            index += 1
        else:
            if token in (";", "+") or token.startswith("-"):
                close_run()
                layer = None
                run = []
            index += 1
    close_run()
    return joints


widths = layer_widths(os.path.join(lef_dir, "asap7_tech_1x_201209.lef"))
joints = short_end_joints(args.def_path, widths)
layer_index = {layout.get_info(index).name: index for index in layout.layer_indexes()}
for name, x, y, width in joints:
    top.shapes(layer_index[name]).insert(db.DBox(x - width / 2, y - width / 2, x + width / 2, y + width / 2))
print("stream: %d short wire ends squared at their joints" % len(joints))

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------
# Standard cells are emptied and filled again from the kit's GDS, so they stay
# instances of the library's own layout. The fakeram macros have no GDS in the
# kit and keep the abstract that the LEF gave them.
abstract = ("fakeram_",) + tuple(abstract_lefs)
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA_"):
        continue
    if cell.name.startswith(abstract):
        continue
    cell.clear()

gds_files = sorted(glob.glob(os.path.join(PLATFORM, "gds", "asap7sc7p5t_28_[LRS]*_220121a.gds")))
gds_files = [path for path in gds_files if "SRAM" not in path]
for path in gds_files:
    print("stream: cells from %s" % path)
    layout.read(path)

# A hardened block's abstract is renamed, its GDS read beside it, and every
# instance moved onto the GDS. Cells that the block shares with the top (the
# kit's cells and vias of the same name) are taken from the top.
block_options = db.LoadLayoutOptions()
block_options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
for name, path in blocks.items():
    stub = layout.cell(name)
    if stub is None:
        sys.exit("stream: no block %s in %s" % (name, args.def_path))
    stub.name = name + "_abstract"
    print("stream: block %s from %s" % (name, path))
    layout.read(path, block_options)
    block = layout.cell(name)
    if block is None or block.is_empty():
        sys.exit("stream: %s holds no cell %s" % (path, name))
    moved = 0
    for parent in layout.each_cell():
        for instance in list(parent.each_inst()):
            if instance.cell_index == stub.cell_index():
                instance.cell_index = block.cell_index()
                moved += 1
    print("stream: %d instances of %s" % (moved, name))
    layout.delete_cell(stub.cell_index())

streamed = db.Layout()
streamed.dbu = layout.dbu
streamed_top = streamed.create_cell(args.top)
streamed_top.copy_tree(top)

# Each abstract is drawn as its outline on the boundary layer, which holds no
# metal, so sign-off still takes it as a black box with its LEF pins.
boundary = streamed.layer(100, 0)
for cell in streamed.each_cell():
    if cell.name.startswith(abstract) and cell.shapes(boundary).is_empty():
        lef = open(abstract_lefs.get(cell.name, os.path.join(lef_dir, cell.name + ".lef"))).read()
        size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef, re.M)
        if size is None:
            sys.exit("stream: no SIZE for %s" % cell.name)
        cell.shapes(boundary).insert(db.DBox(0, 0, float(size.group(1)), float(size.group(2))))

errors = 0
for cell in streamed.each_cell():
    if cell.is_empty() and not cell.name.startswith(abstract):
        print("stream: error: %s has no layout" % cell.name)
        errors += 1
    if cell.name != args.top and cell.parent_cells() == 0:
        print("stream: error: orphan cell %s" % cell.name)
        errors += 1
if errors:
    sys.exit("stream: %d errors" % errors)

instances = sum(1 for _ in streamed_top.each_inst())
print("stream: %s with %d cell instances, %d cells" % (args.top, instances, streamed.cells()))
streamed.write(args.out)
