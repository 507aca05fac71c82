#!/usr/bin/env python3
# ============================================================================
# handoff_check_sdc.py -- self-contained SDC times as the project's own
# ============================================================================

import argparse
import os
import re
import subprocess
import sys

ARRIVALS = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "flow", "handoff", "arrivals.tcl")
CORNERS = ("ss", "tt", "ff")
WNS_TOLERANCE_PS = 1.0


class CheckError(Exception):
    pass


def read_table(path):
    values = {}
    if not os.path.isfile(path):
        raise CheckError("table %s not found" % path)
    with open(path) as handle:
        for line in handle:
            words = line.rstrip("\n").split("\t")
            if words[0] == "slack" and len(words) == 5:
                values[words[1]] = (float(words[3]), float(words[4]))
            elif words[0] == "helper" and len(words) == 2:
                values["helper"] = words[1] == "1"
    if set(values) != {"max", "min", "helper"}:
        raise CheckError("table %s lacks slack or helper lines" % path)
    return values


def read_arrivals(path):
    """clock -> (register clock pin -> arrival, mean, chosen pin) from one arrival table."""
    if not os.path.isfile(path):
        raise CheckError("table %s not found" % path)
    clocks = {}
    with open(path) as handle:
        for line in handle:
            words = line.rstrip("\n").split("\t")
            if words[0] == "arrival" and len(words) == 5:
                clocks.setdefault(words[1], [{}, None, None])[0][words[3]] = float(words[4])
            elif words[0] == "mean" and len(words) == 4:
                clocks.setdefault(words[1], [{}, None, None])[1] = float(words[3])
            elif words[0] == "chosen" and len(words) == 4:
                clocks.setdefault(words[1], [{}, None, None])[2] = words[3]
    for clock, (arrivals, mean, chosen) in clocks.items():
        if not arrivals or mean is None or chosen is None or chosen not in arrivals:
            raise CheckError("table %s lacks arrivals, mean or chosen register of %s" % (path, clock))
    return clocks


def reference_shifts(args, mode, text):
    """The self-contained SDC names one reference register a clock for all
    corners, where the project's SDC takes the register nearest the mean at
    each corner. Every port path then moves by the difference of the two
    registers' arrivals at that corner. The register must be the one whose
    largest distance from the mean over the three corners is least; the
    shift at each corner is returned for the slack tolerance."""
    named = dict(re.findall(r"-clock (\S+) -reference_pin \[get_pins \{([^}]*)\}\]", text))
    if not named:
        raise CheckError("no reference register named in the %s SDC" % mode)
    tables = {corner: read_arrivals(os.path.join(args.reference, "%s_%s.tsv" % (mode, corner)))
              for corner in CORNERS}
    shifts = {corner: 0.0 for corner in CORNERS}
    notes = []
    for clock, pin in sorted(named.items()):
        for corner in CORNERS:
            if clock not in tables[corner] or pin not in tables[corner][clock][0]:
                raise CheckError("%s %s: reference %s of %s has no arrival" % (mode, corner, pin, clock))
        common = set.intersection(*(set(tables[corner][clock][0]) for corner in CORNERS))

        def distance(register):
            return max(abs(tables[corner][clock][0][register] - tables[corner][clock][1]) for corner in CORNERS)
        best = min(distance(register) for register in common)
        if distance(pin) > best + 0.01:
            raise CheckError("%s: reference %s of %s lies %.2f ps from the mean at some corner, "
                             "where the nearest register lies %.2f ps" % (mode, pin, clock, distance(pin), best))
        for corner in CORNERS:
            arrivals, mean, chosen = tables[corner][clock]
            shift = arrivals[pin] - arrivals[chosen]
            shifts[corner] = max(shifts[corner], abs(shift))
            notes.append("%s %s %s: reference %.1f ps after the own SDC's" % (mode, corner.upper(), clock, shift))
    return shifts, notes


def run_session(args, mode, corner, sdc, table):
    env = dict(os.environ)
    env.update({"HANDOFF_OUT": args.out, "HANDOFF_THREADS": str(args.threads), "HANDOFF_CORNER": corner,
                "HANDOFF_PARTITION_LIB": args.partition_lib, "HANDOFF_ODB": args.odb,
                "HANDOFF_SPEF": args.spef, "HANDOFF_SDC": sdc, "HANDOFF_TABLE": table})
    log_path = table[:-4] + ".log"
    command = [args.openroad, "-no_init", "-no_splash", "-threads", str(args.threads), "-exit", ARRIVALS]
    with open(log_path, "w") as log:
        try:
            status = subprocess.run(command, env=env, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            raise CheckError("%s %s: openroad timed out (%s)" % (mode, corner, log_path))
    if status != 0:
        raise CheckError("%s %s: openroad stopped with status %d (%s)" % (mode, corner, status, log_path))
    return read_table(table)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mode", action="append", required=True, help="NAME=SDC")
    parser.add_argument("--reference", required=True, help="folder of the committed SDC's tables, MODE_CORNER.tsv")
    parser.add_argument("--corners", nargs="+", default=list(CORNERS))
    parser.add_argument("--odb", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--partition-lib", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--timeout", type=int, default=1200)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    lines = []
    misses = []
    for item in args.mode:
        mode, sdc = item.split("=", 1)

        # Text: nothing sourced, no helper named
        with open(sdc) as handle:
            text = handle.read()
        found = [word for word in ("/opt/signoff", "at_mean_arrival", "mean_clock_arrival", "clock_arrival")
                 if word in text]
        sourced = re.findall(r"^\s*source\s+\S+", text, re.M)
        passed = not found and not sourced
        lines.append("%-4s %s names no sign-off file or helper%s" % ("ok" if passed else "MISS", sdc,
                     (": " + " ".join(found + sourced)) if not passed else ""))
        if not passed:
            misses.append("%s is not self-contained" % sdc)
            continue

        # The reference registers: nearest the mean over the corners, and
        # how far each lies from the own SDC's at each corner
        try:
            shifts, notes = reference_shifts(args, mode, text)
        except CheckError as error:
            misses.append(str(error))
            lines.append("MISS %-6s reference: %s" % (mode, error))
            continue
        lines.append("ok   %-6s reference registers nearest the mean over the corners" % mode)
        lines.extend("     " + note for note in notes)

        # Sessions: same slack as the committed SDC with the helper, within
        # the tolerance and the reference's shift at that corner
        for corner in args.corners:
            try:
                reference = read_table(os.path.join(args.reference, "%s_%s.tsv" % (mode, corner)))
                result = run_session(args, mode, corner, sdc, os.path.join(args.out, "%s_%s.tsv" % (mode, corner)))
            except CheckError as error:
                misses.append(str(error))
                lines.append("MISS %s %s: %s" % (mode, corner.upper(), error))
                continue
            if result["helper"]:
                misses.append("%s %s: the helper was loaded" % (mode, corner))
            for side, check in (("max", "setup"), ("min", "hold")):
                wns, tns = result[side]
                ref_wns, ref_tns = reference[side]
                wns_ps, tns_ps, ref_wns_ps, ref_tns_ps = wns, tns, ref_wns, ref_tns
                allowed = WNS_TOLERANCE_PS + shifts[corner]
                passed = abs(wns_ps - ref_wns_ps) <= allowed
                lines.append("%-4s %-6s %s %-5s WNS %8.1f ps (own SDC %8.1f, within %.1f)  TNS %9.1f ps (own SDC %9.1f)"
                             % ("ok" if passed else "MISS", mode, corner.upper(), check, wns_ps, ref_wns_ps,
                                allowed, tns_ps, ref_tns_ps))
                if not passed:
                    misses.append("%s %s %s slack differs" % (mode, corner, check))

    with open(args.report, "w") as handle:
        handle.write("Self-contained SDC against the project's own: worst slack within %.1f ps and the\n"
                     "reference register's shift at that corner. The self-contained SDC names one register a clock\n"
                     "for every corner, the one whose largest distance from the mean over the corners is least;\n"
                     "the project's SDC takes the one nearest the mean at each corner, and every port path moves\n"
                     "by the difference of their arrivals. Total slack is shown, not judged.\n\n" % WNS_TOLERANCE_PS)
        for line in lines:
            handle.write(line + "\n")
        handle.write("%s: %d misses\n" % ("FAIL" if misses else "PASS", len(misses)))
    with open(args.report) as handle:
        sys.stdout.write(handle.read())
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
