#!/usr/bin/env python3
# ============================================================================
# handoff_check_model.py -- strip timing model against flat port timing
# ============================================================================

import argparse
import os
import re
import subprocess
import sys

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "handoff_port_timing.tcl")

# Ports that carry no data timed against a clock: the clocks, the
# asynchronous resets, the test controls held by case analysis, the
# forwarded clocks and the supplies.
UNTIMED = re.compile(r"^(ref_clk|ring_clk|rst_n|ring_rst_n|test_mode|scan_en|pc_clk\[\d+\]|VDD|VSS|VDDPLL|VSSPLL)$")


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Wrapper around the model cell
# ----------------------------------------------------------------------------
def model_ports(lib_path, cell):
    with open(lib_path) as handle:
        text = handle.read()
    widths = {}
    for name, body in re.findall(r'type\s*\(\s*"?(\w+)"?\s*\)\s*\{([^}]*)\}', text):
        start = re.search(r"bit_from\s*:\s*(\d+)", body)
        end = re.search(r"bit_to\s*:\s*(\d+)", body)
        if start and end:
            widths[name] = (int(start.group(1)), int(end.group(1)))
    begin = re.search(r'cell\s*\(\s*"?%s"?\s*\)' % re.escape(cell), text)
    if not begin:
        raise CheckError("%s has no cell %s" % (lib_path, cell))
    ports = []
    depth = 0
    position = text.index("{", begin.end())
    body_start = position
    for match in re.finditer(r'[{}]|(bus|pin)\s*\(\s*"([^"]+)"\s*\)\s*\{', text[body_start:]):
        token = match.group(0)
        if match.group(1):
            if depth == 1:
                kind, name = match.group(1), match.group(2)
                rest = text[body_start + match.end():body_start + match.end() + 400]
                direction = re.search(r"direction\s*:\s*(\w+)", rest).group(1)
                bus_range = None
                if kind == "bus":
                    bus_type = re.search(r"bus_type\s*:\s*\"?(\w+)\"?", rest).group(1)
                    bus_range = widths[bus_type]
                ports.append((name, direction, bus_range))
            depth += 1
        elif token == "{":
            depth += 1
        else:
            depth -= 1
            if depth == 0:
                break
    if not ports:
        raise CheckError("%s: cell %s has no ports" % (lib_path, cell))
    return ports


def write_wrapper(ports, cell, path):
    names = [name for name, _, _ in ports]
    lines = ["module %s_wrapper (%s);" % (cell, ", ".join(names))]
    for name, direction, bus_range in ports:
        width = "" if bus_range is None else " [%d:%d]" % bus_range
        lines.append("  %s%s %s;" % ({"input": "input", "output": "output"}.get(direction, "inout"), width, name))
    connections = ", ".join(".%s(%s)" % (name, name) for name in names)
    lines.append("  %s u_strip (%s);" % (cell, connections))
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------
def run_session(args, side, corner, extra):
    log_path = os.path.join(args.out, "%s_%s.log" % (side, corner))
    env = dict(os.environ)
    env.update({"CHECK_SIDE": side, "CHECK_CORNER": corner, "CHECK_OUT": args.out})
    env.update(extra)
    command = [args.sta, "-no_init", "-no_splash", "-threads", "1", "-exit", SCRIPT]
    with open(log_path, "w") as log:
        try:
            status = subprocess.run(command, env=env, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            raise CheckError("%s %s: sta timed out after %d s (%s)" % (side, corner, args.timeout, log_path))
        except OSError as error:
            raise CheckError("%s %s: sta did not start: %s" % (side, corner, error))
    slack = {}
    done = False
    with open(log_path) as handle:
        for line in handle:
            if line.startswith("Error") or line.startswith("RESULT error"):
                raise CheckError("%s %s: %s (%s)" % (side, corner, line.strip(), log_path))
            if line.startswith("RESULT done"):
                done = True
            if not line.startswith("PORT\t"):
                continue
            words = line.rstrip("\n").split("\t")
            if len(words) != 6:
                raise CheckError("%s %s: line not understood: %s" % (side, corner, line.strip()))
            values = [None if word == "none" else float(word) for word in words[4:6]]
            # A port whose net ends at an unconnected partition pin reads 0 for
            # both setup and hold in OpenSTA, which no real path can give.
            if values[0] == 0.0 and values[1] == 0.0:
                values = [None, None]
            slack[words[1]] = (words[2], words[3]) + tuple(values)
    if status != 0 or not done:
        raise CheckError("%s %s: sta stopped (status %d, see %s)" % (side, corner, status, log_path))
    if not slack:
        raise CheckError("%s %s: no port timed (%s)" % (side, corner, log_path))
    return slack


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
# Columns: setup and hold slack, both with the specification's derates
CHECKS = ((2, "setup"), (3, "hold"))


def differences(model, flat, columns):
    found = {}
    for bit in sorted(set(flat) & set(model)):
        for index, check in columns:
            flat_value = flat[bit][index]
            model_value = model[bit][index]
            if flat_value is None and model_value is None:
                continue
            if flat_value is None or model_value is None:
                found[(bit, check)] = None
                continue
            found[(bit, check)] = (model_value, flat_value, model_value - flat_value)
    return found


def group_of(bit):
    if bit in ("scan_in[9]", "scan_out[9]"):
        return bit
    return re.sub(r"\[\d+\]$", "", bit)


def compare(corner, model, flat, ports, tolerance, lines, group_lines):
    misses = []
    bits = set()
    for name, _, bus_range in ports:
        if bus_range is None:
            bits.add(name)
        else:
            high, low = bus_range
            for index in range(min(high, low), max(high, low) + 1):
                bits.add("%s[%d]" % (name, index))
    for bit in sorted(bits - set(flat)):
        if not UNTIMED.match(bit):
            misses.append("%s %s: port has no timing group in the check" % (corner, bit))
    for bit in sorted(set(flat) ^ set(model)):
        misses.append("%s %s: timed on one side only" % (corner, bit))

    found = differences(model, flat, CHECKS)
    worst = {"setup": (0.0, "none"), "hold": (0.0, "none")}
    untimed = sum(1 for bit in set(flat) & set(model) for index, _ in CHECKS
                  if flat[bit][index] is None and model[bit][index] is None)
    for (bit, check), value in sorted(found.items()):
        if value is None:
            misses.append("%s %s %s: a path on one side only" % (corner, bit, check))
            continue
        model_value, flat_value, difference = value
        if abs(difference) > abs(worst[check][0]):
            worst[check] = (difference, bit)
        if abs(difference) > tolerance:
            misses.append("%s %s %s: model %.1f ps, flat %.1f ps, difference %+.1f ps"
                          % (corner, bit, check, model_value, flat_value, difference))
    lines.append("%-4s ports %5d  slacks compared %5d  no path on either side %4d  "
                 "worst setup %+6.1f ps (%s)  worst hold %+6.1f ps (%s)"
                 % (corner.upper(), len(flat), len(found), untimed,
                    worst["setup"][0], worst["setup"][1], worst["hold"][0], worst["hold"][1]))

    groups = {}
    for (bit, check), value in found.items():
        if value is None:
            continue
        key = (group_of(bit), flat[bit][0], check)
        groups.setdefault(key, []).append(value[2])
    for (group, direction, check), values in sorted(groups.items()):
        group_lines.append("%-4s %-16s %-3s %-5s %5d  %+7.1f to %+7.1f ps"
                           % (corner.upper(), group, direction, check, len(values), min(values), max(values)))
    return misses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--models", nargs="+", required=True, help="CORNER=LIB")
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--partition-lib", action="append", default=[])
    parser.add_argument("--partition-spef", default="")
    parser.add_argument("--instances", nargs="*", default=[])
    parser.add_argument("--tolerance", type=float, default=3.0)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    lines = []
    group_lines = []
    misses = []
    try:
        for item in args.models:
            corner, lib_path = item.split("=", 1)
            corner = corner.lower()
            if not os.path.isfile(lib_path):
                raise CheckError("model %s not found" % lib_path)
            ports = model_ports(lib_path, "sdd_strip")
            wrapper = os.path.join(args.out, "wrapper_%s.v" % corner)
            write_wrapper(ports, "sdd_strip", wrapper)
            model = run_session(args, "model", corner, {"CHECK_MODEL_LIB": lib_path, "CHECK_WRAPPER": wrapper})
            flat = run_session(args, "flat", corner, {
                "CHECK_NETLISTS": " ".join(args.netlist), "CHECK_SPEF": args.spef,
                "CHECK_PARTITION_LIBS": " ".join(args.partition_lib),
                "CHECK_PARTITION_SPEF": args.partition_spef, "CHECK_INSTANCES": " ".join(args.instances)})
            misses += compare(corner, model, flat, ports, args.tolerance, lines, group_lines)
    except CheckError as error:
        misses.append(str(error))

    partitions = "netlists and parasitics" if args.instances else "Liberty views"
    with open(args.report, "w") as handle:
        handle.write("Strip timing model against flat port timing, partitions by their %s\n" % partitions)
        handle.write("Slack at each port with the specification's derates, model against flat, "
                     "tolerance %.1f ps\n\n" % args.tolerance)
        for line in lines:
            handle.write(line + "\n")
        handle.write("\nModel minus flat by port group\n\n")
        for line in group_lines:
            handle.write(line + "\n")
        handle.write("\n")
        for miss in misses[:200]:
            handle.write("MISS " + miss + "\n")
        if len(misses) > 200:
            handle.write("MISS ... %d in all\n" % len(misses))
        handle.write("%s: %d misses\n" % ("FAIL" if misses else "PASS", len(misses)))
    with open(args.report) as handle:
        sys.stdout.write(handle.read())
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
