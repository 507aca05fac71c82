#!/usr/bin/env python3
# ============================================================================
# power_breakdown.py -- workload power by group, unit and cause
# ============================================================================
"""Where the workload power of a sign-off run goes, at both levels.

Reads the sign-off runs in a build folder (build/signoff/NAME) and runs
power_corner.tcl on each design at the slow corner, whose instance table
must equal sign-off's, and at the other corners asked for. Writes
tab-separated tables and power_breakdown.rst into --out. It stops when a
session fails or prints a line that is not understood, and when its own
sums of sign-off's table do not give sign-off's figures.
"""

import argparse
import glob
import json
import os
import re
import subprocess
import sys
import tomllib
from collections import defaultdict

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "power_corner.tcl")

# Units by instance name: prefix, unit, RTL modules
UNITS = {
    "sdd_port_group": [
        (r"g_credit\[", "Credit monitors", "credit_monitor"),
        (r"g_ingress\[", "Ingress and arbiter", "port_ingress, event_arbiter"),
        (r"u_arbiter\.", "Ingress and arbiter", "port_ingress, event_arbiter"),
        (r"u_hash\.", "Hash", "exchange_hash"),
        (r"u_table\.", "Exchange table", "exchange_table, sram_256x128"),
        (r"u_totals\.", "Initiator totals", "initiator_totals, sram_256x64"),
        (r"u_queue\.", "Candidate queue", "candidate_queue"),
        (r"u_ring\.", "Ring node", "ring_node, sync_2ff"),
        (r"u_(core|ring)_reset\.", "Reset synchronizers", "reset_sync"),
    ],
    "sdd_strip": [
        (r"u_merge\.", "Merge", "candidate_merge, candidate_input, candidate_premerge"),
        (r"u_list\.", "Ranked list", "ranked_list"),
        (r"u_ring_master\.", "Ring master", "ring_master, sync_2ff"),
        (r"u_clock_reset\.", "Clock and reset, PLL", "clock_reset, core_pll, reset_sync"),
    ],
}
FILL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
CELL = re.compile(r"^(.*)_ASAP7_75t_(L|R|SL)$")
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
# Registers with a load enable, by the cell type that synthesis left in the name
ENABLE = re.compile(r"\$_(DFFE|SDFFE|SDFFCE)_")
# An SS slack above this lets a cell take the slower flavour in the estimate.
SWAP_SLACK_NS = 0.1


def fail(message):
    sys.exit("power_breakdown: " + message)


def read_tsv(path):
    if not os.path.exists(path):
        fail("missing %s" % path)
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        rows = []
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail("%s:%d: %d fields, %d expected" % (path, number, len(fields), len(header)))
            rows.append(dict(zip(header, fields)))
    return rows


def instance_table(path):
    table = {}
    for row in read_tsv(path):
        table[row["instance"]] = (row["cell"], float(row["internal_w"]), float(row["switching_w"]),
                                  float(row["leakage_w"]), float(row["total_w"]))
    return table


# ----------------------------------------------------------------------------
# Sign-off's run
# ----------------------------------------------------------------------------
def signoff_config(project, name):
    """macro_mw of the design's sign-off files; included files add up"""
    macro_mw = {}
    for path in (os.path.join(project, "signoff", name + ".toml"),
                 os.path.join(project, "signoff", name + ".limits.toml")):
        if not os.path.exists(path):
            fail("missing %s" % path)
        with open(path, "rb") as handle:
            macro_mw.update(tomllib.load(handle).get("power", {}).get("macro_mw", {}))
    return macro_mw


def signoff_groups(run_dir):
    clock, sequential = set(), set()
    path = os.path.join(run_dir, "power", "clocks.log")
    if not os.path.exists(path):
        fail("missing %s" % path)
    finished = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("GROUP "):
                words = line.split(None, 2)
                if len(words) != 3 or words[1] not in ("clock", "sequential"):
                    fail("%s: line not understood: %s" % (path, line.strip()))
                (clock if words[1] == "clock" else sequential).add(words[2].strip())
            elif line.startswith("SCRIPT FINISHED"):
                finished = True
    if not finished:
        fail("%s did not finish" % path)
    return clock, sequential


def macro_libs(build, project, run_dir, corner, out_dir):
    """The macro views that sign-off's power run read, at the corner asked for.

    Sign-off reads each macro view with its clock-to-output arcs made
    combinational. The corner's view gets the same edit, and at the slow
    corner the result must equal sign-off's copy.
    """
    libs = []
    for path in sorted(glob.glob(os.path.join(run_dir, "power", "macro*.lib"))):
        with open(path) as handle:
            text = handle.read()
        match = re.search(r"^\s*library\s*\(\s*(\S+?)\s*\)", text, re.M)
        if not match:
            fail("no library name in %s" % path)
        library = match.group(1)
        view = re.match(r"^(.*)_(ss|tt|ff)$", library, re.I)
        if not view:
            # One corner only, as the kit's SRAM views
            libs.append(path)
            continue
        base = view.group(1)
        source = None
        for folder in (os.path.join(build, base, "views"), os.path.join(project, "views")):
            candidate = os.path.join(folder, "%s_%s.lib" % (base, corner.lower()))
            if os.path.exists(candidate):
                source = candidate
                break
        if source is None:
            fail("no %s view of %s" % (corner, library))
        with open(source) as handle:
            edited = handle.read().replace("timing_type : rising_edge;", "timing_type : combinational;")
        if corner == "SS" and edited != text:
            fail("%s, edited, differs from sign-off's %s" % (source, path))
        os.makedirs(os.path.join(out_dir, "liberty"), exist_ok=True)
        copy = os.path.join(out_dir, "liberty", os.path.basename(source))
        with open(copy, "w") as handle:
            handle.write(edited)
        libs.append(copy)
    return libs


# ----------------------------------------------------------------------------
# Own sessions
# ----------------------------------------------------------------------------
def run_session(args, build, project, name, corner, out_dir):
    run_dir = os.path.join(build, "signoff", name)
    os.makedirs(out_dir, exist_ok=True)
    log_path = os.path.join(out_dir, "session.log")
    if not args.tables_only:
        env = dict(os.environ)
        env.update({
            "POWER_TOP": name, "POWER_RUN": run_dir, "POWER_CORNER": corner, "POWER_OUT": out_dir,
            "POWER_MACRO_LIBS": " ".join(macro_libs(build, project, run_dir, corner, out_dir)),
        })
        command = [args.openroad, "-no_init", "-no_splash", "-threads", str(args.threads), "-exit", SCRIPT]
        with open(log_path, "w") as log:
            try:
                status = subprocess.run(command, env=env, stdout=log, stderr=subprocess.STDOUT,
                                        timeout=args.timeout).returncode
            except subprocess.TimeoutExpired:
                fail("%s %s: timed out after %d s (%s)" % (name, corner, args.timeout, log_path))
            except OSError as error:
                fail("%s %s: did not start: %s" % (name, corner, error))
        if status != 0:
            fail("%s %s: exited with status %d (%s)" % (name, corner, status, log_path))
    result = {"macro_pins": {}, "no_twin": []}
    done = False
    if not os.path.exists(log_path):
        fail("missing %s" % log_path)
    with open(log_path) as handle:
        for line in handle:
            if line.startswith("Error") or line.startswith("[ERROR"):
                fail("%s %s: %s (%s)" % (name, corner, line.strip(), log_path))
            if not line.startswith("POWER "):
                continue
            words = line.split()
            key = words[1] if len(words) > 1 else ""
            if key == "error":
                fail("%s %s: %s (%s)" % (name, corner, " ".join(words[2:]), log_path))
            elif key in ("library", "spef", "activity") and len(words) == 3:
                result.setdefault(key, []).append(words[2])
            elif key == "pins" and len(words) == 5 and words[3] == "unannotated":
                result["pins"], result["unannotated"] = int(words[2]), int(words[4])
            elif key in ("clock_pins", "swaps") and len(words) == 3:
                result[key] = int(words[2])
            elif key == "setup_slack" and len(words) == 3:
                result[key] = float(words[2])
            elif key == "macro_pin" and len(words) == 7:
                result["macro_pins"][(words[2], words[3])] = (float(words[4]), float(words[5]), words[6])
            elif key == "no_twin" and len(words) == 4:
                result["no_twin"].append(words[2])
            elif key == "done" and len(words) == 2:
                done = True
            else:
                fail("%s %s: line not understood: %s" % (name, corner, line.strip()))
    if not done:
        fail("%s %s: the session did not finish (%s)" % (name, corner, log_path))
    lower = corner.lower()
    result["instances"] = instance_table(os.path.join(out_dir, "instances_%s.tsv" % lower))
    result["clock_pins_table"] = read_tsv(os.path.join(out_dir, "clock_pins_%s.tsv" % lower))
    result["flavours"] = read_tsv(os.path.join(out_dir, "flavours_%s.tsv" % lower))
    if len(result["clock_pins_table"]) != result.get("clock_pins"):
        fail("%s %s: clock pin table has %d rows, the session counted %s"
             % (name, corner, len(result["clock_pins_table"]), result.get("clock_pins")))
    return result


# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------
def assign_units(name, instances, clock, pins_path, clock_pins, blocks):
    """Unit of every instance, and how it was found.

    Named instances take their unit from the name. Every other logic cell
    takes the unit of the nearest named cell in its fan-out, counted in
    cells, and failing that in its fan-in; at equal distance the unit that
    most of its neighbours at that distance hold wins, then the first by name.
    """
    rules = [(re.compile(pattern), unit) for pattern, unit, _ in UNITS[name]]
    unit, how = {}, {}
    free = set()
    for instance, (cell, *_) in instances.items():
        if FILL.match(cell):
            unit[instance], how[instance] = "Fill, tap, decap", "cell"
        elif instance in clock:
            unit[instance], how[instance] = "Clock tree", "clock group"
        elif cell in blocks:
            unit[instance], how[instance] = "Partitions", "block"
        else:
            for pattern, name_unit in rules:
                if pattern.match(instance):
                    unit[instance], how[instance] = name_unit, "name"
                    break
            else:
                if not CELL.match(cell):
                    fail("macro %s (%s) is in no unit" % (instance, cell))
                free.add(instance)

    # Named cells in the clock tree (clock gates) still own their enable logic.
    owner = {}
    for instance in instances:
        for pattern, name_unit in rules:
            if pattern.match(instance):
                owner[instance] = name_unit
                break

    drivers, loads = {}, defaultdict(list)
    inputs, outputs = defaultdict(list), defaultdict(list)
    for row in read_tsv(pins_path):
        instance, pin, direction, net = row["instance"], row["pin"], row["direction"], row["net"]
        if direction == "output":
            drivers[net] = instance
            outputs[instance].append(net)
        elif direction == "input" and (instance, pin) not in clock_pins:
            loads[net].append(instance)
            inputs[instance].append(net)

    def spread(seeds, neighbours, label):
        # Breadth first from the seeds, through every free cell, assigning
        # only those that have no unit yet
        seen = set(seeds)
        level = seeds
        while level:
            votes = defaultdict(lambda: defaultdict(int))
            for instance, instance_unit in level.items():
                for other in neighbours(instance):
                    if other in free and other not in seen:
                        votes[other][instance_unit] += 1
            level = {}
            for other, counts in votes.items():
                best = sorted(counts.items(), key=lambda item: (-item[1], item[0]))[0][0]
                seen.add(other)
                level[other] = best
                if other not in unit:
                    unit[other], how[other] = best, label

    def fanin(instance):
        return [drivers[net] for net in inputs[instance] if net in drivers]

    def fanout(instance):
        return [load for net in outputs[instance] for load in loads[net]]

    spread(dict(owner), fanin, "fan-out")
    spread(dict(owner), fanout, "fan-in")
    for instance in free:
        if instance not in unit:
            unit[instance], how[instance] = "Ports and feed-through", "none"
    return unit, how


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------
def rst_table(title, headers, rows):
    widths = [max(len(str(row[i])) for row in rows + [headers]) for i in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    lines = [title, "", rule, "  ".join(h.ljust(w) for h, w in zip(headers, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(c).ljust(w) for c, w in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines) + "\n\n"


def mw(value):
    return "%.2f" % (value * 1e3)


def uw(value):
    return "%.1f" % (value * 1e6)


def macro_duties(run_dir):
    """Static probability of each SRAM's enables, as the workload annotation gives it"""
    duties = {}
    path = os.path.join(run_dir, "activity", "activity.tcl")
    pattern = re.compile(r'^set "::so::activity\((.*)\.(ce_in|we_in)\)" \{(\S+) (\S+)\}$')
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line.strip())
            if match:
                duties[(match.group(1).replace("\\", ""), match.group(2))] = (float(match.group(3)),
                                                                              float(match.group(4)))
    return duties


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--build", required=True, help="build folder holding signoff/NAME")
    parser.add_argument("--project", help="project root of that build (default: its parent)")
    parser.add_argument("--designs", nargs="+", default=["sdd_port_group", "sdd_strip"],
                        help="blocks first, the designs that hold them after")
    parser.add_argument("--corners", nargs="+", default=["SS", "TT"])
    parser.add_argument("--run", required=True, help="name of this run, for the tables")
    parser.add_argument("--signoff-run", required=True, help="name of the sign-off run read")
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--out", required=True)
    parser.add_argument("--tables-only", action="store_true",
                        help="read the sessions already in --out instead of running them")
    args = parser.parse_args()

    build = os.path.abspath(args.build)
    project = os.path.abspath(args.project or os.path.dirname(build))
    if "SS" not in args.corners:
        fail("the slow corner is needed, to compare with sign-off's table")
    os.makedirs(args.out, exist_ok=True)

    totals = {}
    gate_cost = {}
    text = []
    for name in args.designs:
        run_dir = os.path.join(build, "signoff", name)
        with open(os.path.join(run_dir, "report.json")) as handle:
            figures = json.load(handle)["figures"]
        macro_mw = signoff_config(project, name)
        clock, sequential = signoff_groups(run_dir)
        signoff = instance_table(os.path.join(run_dir, "power", "instances.tsv"))
        with open(os.path.join(run_dir, "power", "unannotated.txt")) as handle:
            signoff_unannotated = sum(1 for line in handle if line.strip())

        # Sessions, the slow one first
        sessions = {}
        for corner in ["SS"] + [c for c in args.corners if c != "SS"]:
            sessions[corner] = run_session(args, build, project, name, corner,
                                           os.path.join(args.out, "%s_%s" % (name, corner.lower())))
        own_ss = sessions["SS"]["instances"]
        if set(own_ss) != set(signoff):
            fail("%s: the SS session's instances are not sign-off's" % name)
        for instance, row in signoff.items():
            if abs(own_ss[instance][4] - row[4]) > 1e-12 + 1e-6 * abs(row[4]):
                fail("%s: SS session gives %.4g W for %s, sign-off %.4g W"
                     % (name, own_ss[instance][4], instance, row[4]))

        # Groups: macro, then clock, then sequential, as sign-off sums them
        def groups(table, corner):
            sums = defaultdict(float)
            for instance, (cell, internal, switching, leakage, total) in table.items():
                if not CELL.match(cell) and not FILL.match(cell):
                    extra = macro_mw.get(cell, 0.0) * 1e-3
                    if cell in totals:
                        extra += totals[cell][corner]
                    sums["macro"] += total + extra
                    sums["macro_liberty"] += total
                    sums["macro_estimate"] += extra
                    sums["total"] += total + extra
                else:
                    group = "clock" if instance in clock else "sequential" if instance in sequential \
                        else "combinational"
                    sums[group] += total
                    sums["total"] += total
                sums["internal"] += internal
                sums["switching"] += switching
                sums["leakage"] += leakage
            return sums

        signoff_sums = groups(signoff, "SS")
        for key, figure in (("total", "power_mw"), ("clock", "clock_power_mw"),
                            ("sequential", "sequential_power_mw"),
                            ("combinational", "combinational_power_mw"), ("macro", "macro_power_mw"),
                            ("internal", "internal_power_mw"), ("switching", "switching_power_mw"),
                            ("leakage", "leakage_power_mw")):
            if abs(signoff_sums[key] * 1e3 - figures[figure]) > 1e-6:
                fail("%s: sign-off's table sums to %.6f mW for %s, its report says %.6f"
                     % (name, signoff_sums[key] * 1e3, figure, figures[figure]))
        corner_sums = {corner: groups(session["instances"], corner) for corner, session in sessions.items()}
        totals[name] = {corner: sums["total"] for corner, sums in corner_sums.items()}
        corners = list(sessions)

        # Group table
        rows = []
        for key, label in (("internal", "Internal"), ("switching", "Switching"), ("leakage", "Leakage"),
                           ("macro_estimate", "Macro estimates and blocks"),
                           ("clock", "Clock network"), ("sequential", "Sequential"),
                           ("combinational", "Combinational"), ("macro", "Macro"),
                           ("total", "Total")):
            rows.append([label, mw(signoff_sums[key])] + [mw(corner_sums[c][key]) for c in corners])
        text.append(rst_table(".. %s groups" % name,
                              ["Group", "SS %s (mW)" % args.signoff_run]
                              + ["%s %s (mW)" % (c, args.run) for c in corners], rows))
        text.append(".. %s pins: %d, unannotated: sign-off %d, %s\n\n" % (
            name, sessions["SS"]["pins"], signoff_unannotated,
            ", ".join("%s %d" % (c, sessions[c]["unannotated"]) for c in corners)))
        text.append(".. %s session setup slack (ns): %s\n\n" % (
            name, ", ".join("%s %.4f" % (c, sessions[c]["setup_slack"]) for c in corners)))

        # Units
        clock_pins = {(row["instance"], row["pin"]) for row in sessions["SS"]["clock_pins_table"]}
        unit, how = assign_units(name, own_ss, clock, os.path.join(args.out, "%s_ss" % name, "pins.tsv"),
                                 clock_pins, set(totals))
        by_unit = defaultdict(lambda: defaultdict(float))
        cells = defaultdict(int)
        registers = defaultdict(int)
        methods = defaultdict(int)
        with open(os.path.join(args.out, "%s_units.tsv" % name), "w") as handle:
            handle.write("instance\tcell\tunit\trule\t%s\n" % "\t".join("%s_w" % c.lower() for c in corners))
            for instance, (cell, *_) in sorted(own_ss.items()):
                row_unit = unit[instance]
                if not CELL.match(cell) and not FILL.match(cell):
                    row_unit = "Partitions" if cell in totals else "SRAM macros" if cell.startswith("fakeram") \
                        else row_unit
                methods[how[instance]] += 1
                if not FILL.match(cell):
                    cells[row_unit] += 1
                if instance in sequential and instance not in clock and CELL.match(cell):
                    registers[row_unit] += 1
                for corner in corners:
                    by_unit[row_unit][corner] += sessions[corner]["instances"][instance][4]
                    if cell in totals:
                        by_unit["Partitions"][corner] += totals[cell][corner]
                    elif cell in macro_mw:
                        by_unit["Macro estimates (macro_mw)"][corner] += macro_mw[cell] * 1e-3
                handle.write("%s\t%s\t%s\t%s\t%s\n" % (instance, cell, row_unit, how[instance], "\t".join(
                    "%.6g" % sessions[c]["instances"][instance][4] for c in corners)))
        order = [u for _, u, _ in UNITS[name]]
        modules = {u: m for _, u, m in UNITS[name]}
        names = []
        for u in order + ["Ports and feed-through", "Clock tree", "SRAM macros", "Macro estimates (macro_mw)",
                          "Partitions", "Fill, tap, decap"]:
            if u not in names and u in by_unit:
                names.append(u)
        rows = []
        for u in names:
            rows.append([u, modules.get(u, ""), str(cells[u]) if cells[u] else "", str(registers[u]) if registers[u]
                         else ""] + [mw(by_unit[u][c]) for c in corners])
        rows.append(["Total", "", str(sum(cells.values())), str(sum(registers.values()))]
                    + [mw(sum(by_unit[u][c] for u in names)) for c in corners])
        text.append(rst_table(".. %s units" % name, ["Unit", "RTL module", "Cells", "Registers"]
                              + ["%s (mW)" % c for c in corners], rows))
        text.append(".. %s unit rules: %s\n\n" % (name, ", ".join("%s %d" % item for item in sorted(methods.items()))))
        for corner in corners:
            if abs(sum(by_unit[u][corner] for u in names) - totals[name][corner]) > 1e-9:
                fail("%s %s: units sum to %.6f mW, the total is %.6f" % (
                    name, corner, sum(by_unit[u][corner] for u in names) * 1e3, totals[name][corner] * 1e3))

        # SRAMs
        macros = sorted({instance for instance, _ in sessions["SS"]["macro_pins"]})
        if macros:
            rows = []
            pin_power = {c: {(r["instance"], r["pin"]): float(r["clock_pin_w"])
                             for r in sessions[c]["clock_pins_table"]} for c in corners}
            duties = macro_duties(run_dir)
            for instance in macros:
                for c in corners:
                    for pin in ("ce_in", "we_in"):
                        if sessions[c]["macro_pins"][(instance, pin)][2] != "user":
                            fail("%s/%s has no workload activity at %s" % (instance, pin, c))
                        if (instance, pin) not in duties:
                            fail("%s/%s is not in the activity annotation" % (instance, pin))
                rows.append(["``%s``" % instance, own_ss[instance][0], "%.3f" % duties[(instance, "ce_in")][1],
                             "%.3f" % duties[(instance, "we_in")][1]]
                            + [uw(pin_power[c][(instance, "clk")]) for c in corners]
                            + [uw(sessions[c]["instances"][instance][1]) for c in corners])
            text.append(rst_table(".. %s SRAMs" % name, ["SRAM", "Cell", "ce_in duty", "we_in duty"]
                                  + ["clk pin %s (uW)" % c for c in corners]
                                  + ["internal %s (uW)" % c for c in corners], rows))

        # Clock tree by kind
        kinds = defaultdict(lambda: defaultdict(float))
        kind_cells = defaultdict(int)
        for instance in clock:
            cell = own_ss[instance][0]
            kind = "Clock gates" if cell.startswith("ICG") else \
                "SRAM clock buffers" if instance.startswith("sram_clock_buffer") else \
                "Leaf buffers" if instance.startswith("clkbuf_leaf") else \
                "Tree buffers" if instance.startswith("clkbuf_") else \
                "Delay buffers" if instance.startswith("delaybuf") else "Trunk and port buffers"
            kind_cells[kind] += 1
            for c in corners:
                _, internal, switching, leakage, total = sessions[c]["instances"][instance]
                kinds[kind][c + "i"] += internal
                kinds[kind][c + "s"] += switching
                kinds[kind][c] += total
        rows = [[k, str(kind_cells[k])] + [x for c in corners for x in (mw(kinds[k][c + "i"]), mw(kinds[k][c + "s"]),
                                                                         mw(kinds[k][c]))]
                for k in sorted(kinds)]
        text.append(rst_table(".. %s clock tree" % name, ["Kind", "Cells"] + [
            "%s %s (mW)" % (c, part) for c in corners for part in ("internal", "switching", "total")], rows))

        # Registers: clock pin power, enables, gated already or not
        main_density = max(float(r["clock_density"]) for r in sessions["SS"]["clock_pins_table"])
        banks = defaultdict(lambda: defaultdict(float))
        for c in corners:
            for row in sessions[c]["clock_pins_table"]:
                instance = row["instance"]
                if instance not in sequential or instance in clock or not CELL.match(row["cell"]):
                    continue
                density = float(row["clock_density"])
                gated = density < 0.99 * main_density
                kind = "gated" if gated else "enable" if ENABLE.search(instance) else "plain"
                power = float(row["clock_pin_w"])
                # Two clock transitions an edge, one output transition a change
                changes = 2.0 * float(row["output_density"]) / density if density else 0.0
                key = unit[instance]
                banks[(key, kind)][c] += power
                if c == "SS":
                    banks[(key, kind)]["count"] += 1
                    banks[(key, kind)]["changes"] += changes
                banks[(key, kind)][c + "bound"] += power * max(0.0, 1.0 - min(1.0, changes))
        rows = []
        for (key, kind) in sorted(banks, key=lambda item: (order.index(item[0]) if item[0] in order else 99, item[1])):
            b = banks[(key, kind)]
            rows.append([key, kind, "%d" % b["count"], "%.3f" % (b["changes"] / b["count"])]
                        + [x for c in corners for x in (mw(b[c]), mw(b[c + "bound"]))])
        text.append(rst_table(".. %s registers" % name, ["Unit", "Clock", "Registers", "Output changes per edge"]
                              + [x for c in corners for x in ("clk pins %s (mW)" % c, "bound %s (mW)" % c)], rows))

        # Threshold flavours and hold buffers
        flavour = defaultdict(lambda: defaultdict(float))
        for instance, (cell, *_) in own_ss.items():
            match = CELL.match(cell)
            if not match or FILL.match(cell):
                continue
            vt = FLAVOURS[match.group(2)]
            flavour[vt]["count"] += 1
            for c in corners:
                flavour[vt][c] += sessions[c]["instances"][instance][3]
            if instance.startswith("hold"):
                flavour["hold " + vt]["count"] += 1
                for c in corners:
                    flavour["hold " + vt][c] += sessions[c]["instances"][instance][4]
        swap = defaultdict(float)
        ss_slack = {row["instance"]: row["slack_ns"] for row in sessions["SS"]["flavours"]}
        for c in corners:
            for row in sessions[c]["flavours"]:
                if row["instance"] in clock:
                    continue
                saving = float(row["leakage_w"]) - float(row["twin_leakage_w"])
                slack = ss_slack[row["instance"]]
                off = slack == "none" or float(slack) > SWAP_SLACK_NS
                swap[c + " now"] += float(row["leakage_w"])
                swap[c + " all"] += saving
                swap[c + " off"] += saving if off else 0.0
                if c == "SS":
                    swap["count"] += 1
                    swap["off count"] += off
        rows = [[vt, "%d" % flavour[vt]["count"]] + [uw(flavour[vt][c]) for c in corners]
                for vt in ("RVT", "LVT", "SLVT") if vt in flavour]
        text.append(rst_table(".. %s flavours (leakage uW)" % name, ["Flavour", "Cells"]
                              + ["leakage %s (uW)" % c for c in corners], rows))
        rows = [[vt, "%d" % flavour[vt]["count"]] + [uw(flavour[vt][c]) for c in corners]
                for vt in ("hold RVT", "hold LVT", "hold SLVT") if vt in flavour]
        text.append(rst_table(".. %s hold buffers (total uW)" % name, ["Flavour", "Cells"]
                              + ["total %s (uW)" % c for c in corners], rows))
        text.append(".. %s swap to RVT: non-clock LVT/SLVT cells %d, of which %d with SS slack above %.0f ps "
                    "or no path; leakage saved all: %s; off critical: %s; twins missing: %d\n\n" % (
                        name, swap["count"], swap["off count"], SWAP_SLACK_NS * 1e3,
                        ", ".join("%s %s uW" % (c, uw(swap[c + " all"])) for c in corners),
                        ", ".join("%s %s uW" % (c, uw(swap[c + " off"])) for c in corners),
                        len(sessions["SS"]["no_twin"])))
        # A new gate costs what the busiest ICGx4 SLVT of the design costs now.
        for c in corners:
            costs = [sessions[c]["instances"][i][4] for i, (cell, *_) in own_ss.items()
                     if cell == "ICGx4_ASAP7_75t_SL"]
            if costs:
                gate_cost[c] = max(costs)
        if any(c not in gate_cost for c in corners):
            fail("%s: no ICGx4_ASAP7_75t_SL here or in an earlier design, for a gate's cost" % name)

        # Causes
        rows = []
        if macros:
            now = {c: sum(pin_power[c][(i, "clk")] for i in macros) for c in corners}
            saving = {c: sum((1.0 - duties[(i, "ce_in")][1]) * pin_power[c][(i, "clk")] for i in macros)
                      - len(macros) * gate_cost[c] for c in corners}
            rows.append(["SRAM clock pins", "%d SRAMs" % len(macros)]
                        + [x for c in corners for x in (mw(now[c]), mw(saving[c]))])
        for kind, label in (("enable", "Registers with an enable"), ("plain", "Registers without an enable")):
            keys = [key for key in banks if key[1] == kind]
            count = sum(banks[key]["count"] for key in keys)
            rows.append([label, "%d registers" % count] + [x for c in corners for x in (
                mw(sum(banks[key][c] for key in keys)),
                "< " + mw(sum(banks[key][c + "bound"] for key in keys) - (len(keys) * gate_cost[c]
                                                                           if kind == "enable" else 0.0)))])
        for kind in ("Leaf buffers", "Tree buffers"):
            if kind in kinds:
                rows.append(["Clock tree, " + kind.lower(), "%d cells" % kind_cells[kind]]
                            + [x for c in corners for x in (mw(kinds[kind][c]), "")])
        if "hold RVT" in flavour or "hold LVT" in flavour or "hold SLVT" in flavour:
            held = [vt for vt in ("hold RVT", "hold LVT", "hold SLVT") if vt in flavour]
            rows.append(["Hold buffers", "%d cells" % sum(flavour[vt]["count"] for vt in held)]
                        + [x for c in corners for x in (mw(sum(flavour[vt][c] for vt in held)),
                                                        "< " + mw(sum(flavour[vt][c] for vt in held)))])
        rows.append(["LVT and SLVT leakage", "%d cells" % swap["count"]]
                    + [x for c in corners for x in (mw(swap[c + " now"]),
                                                    "%s to %s" % (mw(swap[c + " off"]), mw(swap[c + " all"])))])
        text.append(rst_table(".. %s causes" % name, ["Cause", "Cells"]
                              + [x for c in corners for x in ("%s now (mW)" % c, "%s saving (mW)" % c)], rows))
        text.append(".. %s new gate cost (uW): %s\n\n" % (name, ", ".join(
            "%s %s" % (c, uw(gate_cost[c])) for c in corners)))

    with open(os.path.join(args.out, "power_breakdown.rst"), "w") as handle:
        handle.write(".. Written by scripts/power_breakdown.py from %s (%s).\n\n" % (build, args.signoff_run))
        handle.write("".join(text))
    print("power_breakdown: %s written; totals %s" % (
        os.path.join(args.out, "power_breakdown.rst"),
        "; ".join("%s %s" % (n, ", ".join("%s %s mW" % (c, mw(v)) for c, v in t.items())) for n, t in totals.items())))


if __name__ == "__main__":
    main()
