#!/usr/bin/env python3
# ============================================================================
# liberty.py -- strip timing model from its characterized arcs
# ============================================================================

import argparse
import re
import sys

INDENT = "      "
TEMPLATE = "port_load"


class ModelError(Exception):
    pass


# ----------------------------------------------------------------------------
# Characterized arcs
# ----------------------------------------------------------------------------
def number(word):
    return None if word == "none" else float(word)


def read_arcs(path):
    inputs = {}
    outputs = {}
    with open(path) as handle:
        for line_number, line in enumerate(handle, 1):
            words = line.rstrip("\n").split("\t")
            if words[0] == "input" and len(words) == 6:
                entry = inputs.setdefault(words[1], {"related": words[2], "setup": {}, "hold": {}})
                entry["setup"][words[3]] = number(words[4])
                entry["hold"][words[3]] = number(words[5])
            elif words[0] == "output" and len(words) == 9:
                entry = outputs.setdefault(words[1], {"related": words[2], "late": {}, "early": {}})
                load = float(words[4])
                for side, delay, slew in (("late", words[5], words[7]), ("early", words[6], words[8])):
                    entry[side].setdefault(words[3], {})[load] = (number(delay), float(slew))
            else:
                raise ModelError("%s:%d not understood: %s" % (path, line_number, line.strip()))
    return inputs, outputs


# ----------------------------------------------------------------------------
# Timing groups
# ----------------------------------------------------------------------------
def check_group(related, kind, values):
    if all(value is None for value in values.values()):
        return []
    lines = [INDENT + "timing() {",
             INDENT + '  related_pin : "%s";' % related,
             INDENT + "  timing_type : %s_rising;" % kind]
    for rf in ("rise", "fall"):
        if values.get(rf) is not None:
            lines += [INDENT + "  %s_constraint(scalar) {" % rf,
                      INDENT + '    values("%.5f");' % values[rf],
                      INDENT + "  }"]
    lines.append(INDENT + "}")
    return lines


def table(kind, values):
    return [INDENT + "  %s(%s) {" % (kind, TEMPLATE),
            INDENT + '    values("%s");' % ",".join("%.5f" % value for value in values),
            INDENT + "  }"]


def edge_group(related, axis, side, transitions, comment):
    lines = [INDENT + "/* %s */" % comment,
             INDENT + "timing() {",
             INDENT + '  related_pin : "%s";' % related,
             INDENT + "  timing_type : rising_edge;"]
    for rf in transitions:
        points = side[rf]
        lines += table("cell_%s" % rf, [points[load][0] for load in axis])
        lines += table("%s_transition" % rf, [points[load][1] for load in axis])
    lines.append(INDENT + "}")
    return lines


def complete(name, side, axis):
    found = []
    for rf in ("rise", "fall"):
        points = side.get(rf, {})
        delays = [points.get(load, (None, 0.0))[0] for load in axis]
        if all(delay is None for delay in delays):
            continue
        if any(delay is None for delay in delays):
            raise ModelError("%s %s: a path at some loads only" % (name, rf))
        found.append(rf)
    return found


# Late and early arrivals go in separate groups. OpenSTA drops a group that
# repeats another's pins, type and transitions, so each early transition
# gets a group of its own, and the late arc, the larger, sets setup while
# the early one sets hold.
def output_groups(name, entry, axis):
    late = complete(name, entry["late"], axis)
    early = complete(name, entry["early"], axis)
    lines = []
    if late:
        lines += edge_group(entry["related"], axis, entry["late"], late, "late arrival")
    for rf in early:
        lines += edge_group(entry["related"], axis, entry["early"], [rf], "early arrival, %s" % rf)
    return lines


# ----------------------------------------------------------------------------
# Skeleton
# ----------------------------------------------------------------------------
def pin_end(text, start):
    depth = 0
    for position in range(text.index("{", start), len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return position + 1
    raise ModelError("unbalanced braces after offset %d" % start)


# Every output table uses one template, placed after the skeleton's own.
def add_template(text, axis):
    if TEMPLATE in text:
        raise ModelError("the skeleton already has a template named %s" % TEMPLATE)
    templates = list(re.finditer(r"(?m)^[ \t]*lu_table_template\(\w+\) \{", text))
    if not templates:
        raise ModelError("the skeleton has no lu_table_template")
    end = pin_end(text, templates[-1].start())
    lines = ["", "  lu_table_template(%s) {" % TEMPLATE,
             "    variable_1 : total_output_net_capacitance;",
             '    index_1("%s");' % ", ".join("%.5f" % load for load in axis),
             "  }"]
    return text[:end] + "\n".join(lines) + text[end:]


def merge(text, inputs, outputs):
    axes = set()
    for entry in outputs.values():
        for side in ("late", "early"):
            for points in entry[side].values():
                axes.add(tuple(sorted(points)))
    if len(axes) != 1:
        raise ModelError("the outputs were swept over %d different sets of loads" % len(axes))
    axis = list(axes.pop())
    text = add_template(text, axis)

    pieces = []
    done = set()
    position = 0
    for match in re.finditer(r'(?m)^([ \t]*)pin\("([^"]+)"\) \{', text):
        name = match.group(2)
        if name not in inputs and name not in outputs:
            continue
        end = pin_end(text, match.start())
        block = text[match.start():end]
        first = block.find("timing() {")
        if first < 0:
            raise ModelError("%s has no timing group in the skeleton" % name)
        header = block[:first].rstrip(" ")
        if name in inputs:
            entry = inputs[name]
            lines = check_group(entry["related"], "hold", entry["hold"]) \
                + check_group(entry["related"], "setup", entry["setup"])
        else:
            # The skeleton gives an output the capacitance of its own net,
            # which the tables already hold, and OpenSTA adds a pin's
            # capacitance to the load that indexes them.
            header = re.sub(r"capacitance : [0-9.]+;", "capacitance : 0.0000;", header)
            lines = output_groups(name, outputs[name], axis)
        pieces += [text[position:match.start()], header, "\n".join(lines) + "\n", match.group(1) + "}"]
        position = end
        done.add(name)
    pieces.append(text[position:])
    missing = (set(inputs) | set(outputs)) - done
    if missing:
        raise ModelError("%d characterized pins not in the skeleton, first %s" % (len(missing), sorted(missing)[0]))
    return "".join(pieces), len(done)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--skeleton", required=True)
    parser.add_argument("--arcs", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        inputs, outputs = read_arcs(args.arcs)
        if not inputs or not outputs:
            raise ModelError("%s holds %d inputs and %d outputs" % (args.arcs, len(inputs), len(outputs)))
        with open(args.skeleton) as handle:
            text, count = merge(handle.read(), inputs, outputs)
    except (ModelError, OSError) as error:
        sys.exit("liberty.py: %s" % error)
    with open(args.out, "w") as handle:
        handle.write(text)
    print("liberty.py: %d pins rewritten in %s" % (count, args.out))


if __name__ == "__main__":
    main()
