#!/usr/bin/env python3
# ============================================================================
# handoff_check_netlist.py -- strip netlist with partitions and PLL as cells
# ============================================================================

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="sdd_strip")
    parser.add_argument("--cell", action="append", required=True, help="MASTER=COUNT placed as a cell")
    parser.add_argument("--lef", required=True, help="abstract whose pins the top's ports must equal")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    lines = []
    misses = []

    def check(passed, label, detail=""):
        lines.append("%-4s %s%s" % ("ok" if passed else "MISS", label, (": " + detail) if detail else ""))
        if not passed:
            misses.append(label)

    modules = re.findall(r"^\s*module\s+(\S+)", text, re.M)
    check(modules == [args.top], "one module, %s" % args.top, " ".join(modules[:10]))

    for item in args.cell:
        master, count = item.split("=", 1)
        placed = re.findall(r"^\s*%s\s+(\S+)\s*\(" % re.escape(master), text, re.M)
        check(len(placed) == int(count), "%s instances of %s" % (count, master), "%d: %s" % (len(placed), " ".join(placed)))

    # Ports by bit, from the declarations
    ports = set()
    for direction, low_high, names in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([^;]+);", text, re.M):
        for name in names.replace(",", " ").split():
            if low_high:
                high, low = map(int, re.findall(r"\d+", low_high))
                for index in range(min(high, low), max(high, low) + 1):
                    ports.add("%s[%d]" % (name, index))
            else:
                ports.add(name)
    with open(args.lef) as handle:
        pins = set(re.findall(r"^  PIN (\S+)$", handle.read(), re.M))
    signal_pins = pins - {"VDD", "VSS", "VDDPLL", "VSSPLL"}
    check(ports == signal_pins, "ports equal to the abstract's signal pins (%d)" % len(ports),
          " ".join(sorted(ports ^ signal_pins)[:10]))

    with open(args.report, "w") as handle:
        handle.write("Strip netlist %s\n\n" % args.netlist)
        for line in lines:
            handle.write(line + "\n")
        handle.write("%s: %d misses\n" % ("FAIL" if misses else "PASS", len(misses)))
    with open(args.report) as handle:
        sys.stdout.write(handle.read())
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
