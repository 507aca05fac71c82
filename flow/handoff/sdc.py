#!/usr/bin/env python3
# ============================================================================
# sdc.py -- self-contained strip constraints for the hand-off
# ============================================================================

import argparse
import os
import re
import sys

HELPER = "/opt/signoff/sdc.tcl"
CORNERS = ("ss", "tt", "ff")


# ----------------------------------------------------------------------------
# Arrival tables
# ----------------------------------------------------------------------------
def read_tables(paths):
    arrivals = {}
    means = {}
    chosen = {}
    for path in paths:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.rstrip("\n").split("\t")
                kind = words[0]
                if kind == "arrival" and len(words) == 5:
                    arrivals.setdefault(words[1], {}).setdefault(words[3], {})[words[2]] = float(words[4])
                elif kind == "mean" and len(words) == 4:
                    means.setdefault(words[1], {})[words[2]] = float(words[3])
                elif kind == "chosen" and len(words) == 4:
                    chosen.setdefault(words[1], {})[words[2]] = words[3]
                elif kind in ("slack", "helper"):
                    continue
                else:
                    sys.exit("sdc.py: %s:%d not understood: %s" % (path, number, line.strip()))
    return arrivals, means, chosen


# The register whose arrival lies nearest the mean at every corner, ties to
# the first name, as the sign-off helper ranks them within one corner.
def nearest_register(clock, arrivals, means):
    corners = sorted(means[clock], key=CORNERS.index)
    if tuple(corners) != CORNERS:
        sys.exit("sdc.py: %s has means at %s, not at %s" % (clock, corners, CORNERS))
    ranked = []
    for pin, times in arrivals[clock].items():
        if set(times) != set(corners):
            continue
        offset = max(abs(times[corner] - means[clock][corner]) for corner in corners)
        ranked.append((offset, pin))
    if not ranked:
        sys.exit("sdc.py: no register of %s has an arrival at every corner" % clock)
    ranked.sort()
    offset, pin = ranked[0]
    return pin, offset, {corner: arrivals[clock][pin][corner] for corner in corners}


# ----------------------------------------------------------------------------
# Rewrite
# ----------------------------------------------------------------------------
def rewrite(text, source_name, arrivals, means, report):
    lines = text.split("\n")
    out = []
    propagated = False
    for line in lines:
        if line.strip() == "source %s" % HELPER:
            continue

        match = re.match(r"^(\s*)set (\w+) \[at_mean_arrival (\w+)\]\s*$", line)
        if match:
            indent, variable, clock = match.groups()
            pin, offset, times = nearest_register(clock, arrivals, means)
            if not propagated:
                out.append("%s# The clock tree is built, so every clock is propagated." % indent)
                out.append("%sset_propagated_clock [all_clocks]" % indent)
                out.append("")
                propagated = True
            figures = ", ".join("%s %.1f ps (mean %.1f)" % (corner.upper(), times[corner], means[clock][corner])
                                for corner in CORNERS)
            out.append("%s# Budgets count from the mean %s arrival at the registers, and this" % (indent, clock))
            out.append("%s# register lies within %.1f ps of that mean at every corner (ps):" % (indent, offset))
            out.append("%s#   %-8s %10s %10s" % (indent, "corner", "register", "mean"))
            for corner in CORNERS:
                out.append("%s#   %-8s %10.1f %10.1f" % (indent, corner.upper(), times[corner], means[clock][corner]))
            out.append("%sset %s [list -clock %s -reference_pin [get_pins {%s}]]" % (indent, variable, clock, pin))
            report.append("%-8s %-10s %-60s %6.1f  %s" % (os.path.basename(source_name), clock, pin, offset, figures))
            continue

        match = re.match(r"^(\s*)(set_driving_cell\s.*)$", line)
        if match:
            indent, command = match.groups()
            out.append("%sif {![info exists ::model_without_drivers] || !$::model_without_drivers} {" % indent)
            out.append("%s  %s" % (indent, command))
            out.append("%s}" % indent)
            continue

        out.append(line)

    result = "\n".join(out)
    for word in ("/opt/signoff", "at_mean_arrival", "mean_clock_arrival", "clock_arrival"):
        if word in result:
            sys.exit("sdc.py: %s still mentions %s" % (source_name, word))
    if re.search(r"^\s*source\s", result, re.M):
        sys.exit("sdc.py: %s still sources a file" % source_name)
    return result


def retitle(text, name):
    banner = "# " + "=" * 76
    lines = text.split("\n")
    if len(lines) < 3 or lines[0] != banner or lines[2] != banner:
        sys.exit("sdc.py: no banner at the head of the source")
    title = lines[1].split(" -- ", 1)[-1]
    head = [banner, "# %s -- %s, self-contained" % (name, title), banner, "",
            "# Generated by flow/handoff/sdc.py from the project's own SDC of the same",
            "# name, with every mean-arrival budget written as a reference pin.", ""]
    return "\n".join(head + lines[4:])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--tables", nargs=3, required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    arrivals, means, chosen = read_tables(args.tables)
    with open(args.sdc) as handle:
        text = handle.read()
    report = []
    result = retitle(rewrite(text, args.sdc, arrivals, means, report), os.path.basename(args.out))

    os.makedirs(os.path.dirname(args.out) or ".", exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write(result)
    with open(args.report, "w") as handle:
        for line in report:
            handle.write(line + "\n")
        for clock in sorted(chosen):
            for corner in CORNERS:
                handle.write("%-8s %-10s helper's own pick at %s: %s\n"
                             % (os.path.basename(args.sdc), clock, corner.upper(), chosen[clock].get(corner, "none")))


if __name__ == "__main__":
    main()
