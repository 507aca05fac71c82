#!/usr/bin/env python3
# ============================================================================
# view_tables.py -- one timing view from models written at several data slews
# ============================================================================
"""Merge the partition's timing models, each written at one input slew, into
one Liberty view whose checks are tables over the constrained pin's
transition.

OpenSTA's write_timing_model gives every setup, hold, recovery and removal
check a single value, computed at the slew that the constraints set on the
inputs. views.tcl writes the model once for each slew; this script reads those
files, requires that they differ only in the checks' values, and writes the
first file with each check's two values replaced by a table over the slews.

Usage: view_tables.py --out VIEW MODEL@SLEW[@DERATES] ...   (SLEW in ps, ascending)

write_timing_model also leaves the constraints' timing derates out of the
checks. DERATES, written by check_derates.tcl beside each model, gives for
every input pin, clock pin that its checks relate to, direction (max: setup
and recovery; min: hold and removal) and data edge what the derates add to
that pin's checks, in ps, or "none" where the pin had no timed path; the
script adds it to each check's value. Either every model comes with its file
or none does. A single model with its file keeps scalar checks, each with
its derate added, as the strip's early views from the placed partition have
them.

The script stops with an error if the models differ anywhere but in the
checks' values, if a check is missing from a model, if a single model comes
without its derates file, if the slews do not ascend, if a check has no
scalar values, or if a derates file misses a check's pin, direction or edge
or has a line it cannot read.
"""

import argparse
import os
import re
import sys

TEMPLATE = "constraint_slew"

# A check's scalar constraint as write_timing_model writes it
CHECK = re.compile(
    r'(?P<head>(?P<indent>[ \t]*)(?P<kind>rise_constraint|fall_constraint)\(scalar\) \{\n'
    r'[ \t]*values\(")(?P<value>[-+0-9.eE]+)("\);\n[ \t]*\})')

NUMBER = re.compile(r"-?\d+\.\d+(?:[eE][-+]?\d+)?")

TOLERANCE_PS = 0.5

CHECK_TYPES = re.compile(r'timing_type : (setup|hold|recovery|removal)_(rising|falling);')

PIN = re.compile(r'pin\("([^"]+)"\)')
RELATED = re.compile(r'related_pin : "([^"]+)";')
TIMING_TYPE = re.compile(r'timing_type : (\w+);')
DIRECTION = {"setup": "max", "recovery": "max", "hold": "min", "removal": "min"}


def read_derates(path):
    """(pin, related pin, direction, edge) -> ps, or None where untimed."""
    derates = {}
    text = read_model(path)
    for number, line in enumerate(text.splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 5 or words[2] not in ("max", "min") or words[3] not in ("rise", "fall"):
            fail(f"{path}:{number}: cannot read '{line}'")
        if words[4] == "none":
            value = None
        else:
            try:
                value = float(words[4])
            except ValueError:
                fail(f"{path}:{number}: '{words[4]}' is not a number")
        derates[tuple(words[:4])] = value
    if not derates:
        fail(f"{path} holds no derate")
    return derates


def check_keys(text):
    """(pin, related pin, direction, edge) of each scalar check, in file order."""
    checks = {m.start(): m for m in CHECK.finditer(text)}
    marks = sorted([(m.start(), "pin", m.group(1)) for m in PIN.finditer(text)]
                   + [(m.start(), "related", m.group(1)) for m in RELATED.finditer(text)]
                   + [(m.start(), "type", m.group(1)) for m in TIMING_TYPE.finditer(text)]
                   + [(start, "check", m.group("kind")) for start, m in checks.items()])
    keys = []
    state = {}
    for start, what, value in marks:
        if what != "check":
            state[what] = value
            continue
        if not all(name in state for name in ("pin", "related", "type")):
            fail(f"a check at offset {start} has no pin, related pin or timing type ahead of it")
        kind = state["type"].split("_")[0]
        if kind not in DIRECTION:
            fail(f"check of pin {state['pin']} has timing type {state['type']}")
        edge = "rise" if value == "rise_constraint" else "fall"
        keys.append((state["pin"], state["related"], DIRECTION[kind], edge))
    return keys


def fail(message):
    sys.exit(f"view_tables: {message}")


def read_model(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def skeleton(text):
    """The model with every check's value blanked, and the values in order."""
    values = [float(m.group("value")) for m in CHECK.finditer(text)]
    return CHECK.sub(lambda m: m.group(0).replace(m.group("value"), "X"), text), values


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--out", required=True)
    parser.add_argument("models", nargs="+", help="MODEL@SLEW[@DERATES], slew in ps")
    args = parser.parse_args()

    models = []
    derate_files = []
    for item in args.models:
        parts = item.split("@")
        if len(parts) not in (2, 3):
            fail(f"'{item}' is not MODEL@SLEW or MODEL@SLEW@DERATES")
        path, slew = parts[0], parts[1]
        try:
            models.append((path, float(slew)))
        except ValueError:
            fail(f"slew '{slew}' of {path} is not a number")
        derate_files.append(parts[2] if len(parts) == 3 else None)
    if len(set(f is None for f in derate_files)) > 1:
        fail("some models come with a derates file and some without")
    if len(models) < 2 and derate_files[0] is None:
        fail("a single model needs its derates file, and a table models at two slews at least")
    slews = [slew for _, slew in models]
    if any(b <= a for a, b in zip(slews, slews[1:])):
        fail(f"the slews {slews} do not ascend")

    texts = [read_model(path) for path, _ in models]
    first_skeleton, first_values = skeleton(texts[0])
    if not first_values:
        fail(f"{models[0][0]} has no scalar check")
    checks = len(CHECK_TYPES.findall(texts[0]))
    constraints = len(re.findall(r"(?:rise|fall)_constraint\(", texts[0]))
    if constraints != len(first_values) or not checks <= len(first_values) <= 2 * checks:
        fail(f"{models[0][0]}: {checks} checks with {constraints} constraints, "
             f"of which {len(first_values)} are scalar values")
    # Outside the checks the models must agree in every word, and in every
    # number within TOLERANCE_PS, because the input slews reach the output
    # arcs only by a fraction of a ps.
    first_words = NUMBER.split(first_skeleton)
    first_numbers = [float(n) for n in NUMBER.findall(first_skeleton)]
    columns = [first_values]
    largest = 0.0
    for (path, _), text in zip(models[1:], texts[1:]):
        other_skeleton, values = skeleton(text)
        words = NUMBER.split(other_skeleton)
        numbers = [float(n) for n in NUMBER.findall(other_skeleton)]
        if words != first_words or len(numbers) != len(first_numbers) or len(values) != len(first_values):
            a = first_skeleton.splitlines()
            b = other_skeleton.splitlines()
            line = next((i for i, (x, y) in enumerate(zip(a, b))
                         if NUMBER.split(x) != NUMBER.split(y)), min(len(a), len(b)))
            shown = b[line] if line < len(b) else "<end>"
            fail(f"{path} differs from {models[0][0]} outside the checks' values, "
                 f"line {line + 1}: '{shown.strip()}'")
        for x, y in zip(first_numbers, numbers):
            largest = max(largest, abs(x - y))
        if largest > TOLERANCE_PS:
            fail(f"{path} differs from {models[0][0]} by {largest:.3f} ps outside the checks, "
                 f"more than {TOLERANCE_PS} ps")
        columns.append(values)

    # The derates, added to each check's value at its own slew
    keys = check_keys(texts[0])
    derated = 0
    untimed = 0
    largest_derate = 0.0
    if derate_files[0] is not None:
        for column, path in zip(columns, derate_files):
            derates = read_derates(path)
            for number, key in enumerate(keys):
                if key not in derates:
                    fail(f"{path} has no derate for pin {key[0]} against {key[1]}, {key[2]}, {key[3]}")
                if derates[key] is None:
                    untimed += 1
                    continue
                column[number] += derates[key]
                derated += 1
                largest_derate = max(largest_derate, derates[key])

    index = ", ".join(f"{slew:.5f}" for slew in slews)

    # Replace each scalar check with its table, or with its derated value
    # for a single model, in file order.
    position = 0
    pieces = []
    for number, match in enumerate(CHECK.finditer(texts[0])):
        indent = match.group("indent")
        pieces.append(texts[0][position:match.start()])
        if len(columns) == 1:
            pieces.append(f'{match.group("head")}{columns[0][number]:.5f}{match.group(5)}')
        else:
            values = ",".join(f"{column[number]:.5f}" for column in columns)
            pieces.append(f'{indent}{match.group("kind")}({TEMPLATE}) {{\n'
                          f'{indent}  index_1("{index}");\n'
                          f'{indent}  values("{values}");\n'
                          f'{indent}}}')
        position = match.end()
    pieces.append(texts[0][position:])
    merged = "".join(pieces)

    # The template goes ahead of the library's first one.
    if len(columns) > 1:
        anchor = merged.find("  lu_table_template(")
        if anchor < 0:
            fail(f"{models[0][0]} has no lu_table_template to place the new one beside")
        template = (f"  lu_table_template({TEMPLATE}) {{\n"
                    f"    variable_1 : constrained_pin_transition;\n"
                    f"    index_1(\"{index}\");\n"
                    f"  }}\n")
        if f"lu_table_template({TEMPLATE})" in merged:
            fail(f"{models[0][0]} already has a template named {TEMPLATE}")
        merged = merged[:anchor] + template + merged[anchor:]
    merged = merged.replace(
        'comment                        : "";',
        'comment                        : "Generated by flow/view_tables.py from write_timing_model '
        'at data slew' + ('s ' if len(slews) > 1 else ' ') + " ".join(f"{s:g}" for s in slews) + ' ps'
        + (', with the constraints\' derates added to the checks' if derated else '') + '";', 1)

    with open(args.out + ".tmp", "w") as handle:
        handle.write(merged)
    os.replace(args.out + ".tmp", args.out)

    spread = max(max(col[i] for col in columns) - min(col[i] for col in columns)
                 for i in range(len(first_values)))
    if len(slews) == 1:
        print(f"view_tables: {len(first_values)} check values of one model at data slew "
              f"{slews[0]:g} ps into {args.out}")
    else:
        print(f"view_tables: {len(first_values)} check values at {len(slews)} slews "
              f"({', '.join(f'{s:g}' for s in slews)} ps) into {args.out}; "
              f"largest spread of a check over the slews {spread:.1f} ps, "
              f"largest difference elsewhere {largest:.3f} ps (values of the first model kept)")
    if derate_files[0] is not None:
        print(f"view_tables: derates added to {derated} check values, up to {largest_derate:.1f} ps; "
              f"{untimed} check values without a timed path left as written")


if __name__ == "__main__":
    main()
