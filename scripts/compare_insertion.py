#!/usr/bin/env python3
# ----------------------------------------------------------------
# compare_insertion.py
# Port-register clock insertion against a reference
# ----------------------------------------------------------------

"""Compare the mean clock insertion at the port registers of two clock
reports, corner by corner and clock by clock.

Each report holds one section a corner, as make clock-report writes it.
The slow corner is held to --limit-ps. The other corners are printed
beside it. A corner, clock or row that is missing from either report
fails the check.
"""

import argparse
import re
import sys

CORNERS = ("slow", "typical", "fast")
CLOCKS = ("clk_core", "clk_axi")

HEADER = re.compile(r"^clock_report: (\S+), (\w+) corner, wires (.*)$")
CLOCK = re.compile(r"^  (\S+)\s+count\s+min\s+mean\s+max\s+spread$")
PORT_ROW = re.compile(r"^  registers on port paths\s+(\d+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)")


def read_report(path):
    """Mean insertion at the port registers, by corner and clock."""
    means = {}
    wires = {}
    corner = None
    clock = None
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            match = HEADER.match(line)
            if match:
                corner = match.group(2)
                wires[corner] = match.group(3)
                clock = None
                continue
            match = CLOCK.match(line)
            if match:
                clock = match.group(1)
                continue
            match = PORT_ROW.match(line)
            if match and corner and clock:
                means[(corner, clock)] = (int(match.group(1)), float(match.group(3)))
    return means, wires


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True)
    parser.add_argument("--grade", required=True)
    parser.add_argument("--limit-ps", type=float, required=True)
    parser.add_argument("--held-corner", default="slow")
    args = parser.parse_args()

    try:
        reference, reference_wires = read_report(args.reference)
        grade, grade_wires = read_report(args.grade)
    except OSError as error:
        print(f"compare_insertion: FAIL, {error}")
        return 1

    failed = []
    print(f"compare_insertion: mean insertion at the port registers, ps; {args.held_corner} held to {args.limit_ps:g} ps")
    print(f"  {'corner':8} {'clock':9} {'reference':>10} {'grade':>8} {'change':>8}  registers")
    for corner in CORNERS:
        for wires, name in ((reference_wires, "reference"), (grade_wires, "grade")):
            if corner in wires and not wires[corner].startswith("extracted"):
                failed.append(f"{name} {corner} wires are a {wires[corner]}")
        for clock in CLOCKS:
            key = (corner, clock)
            if key not in reference or key not in grade:
                failed.append(f"no {clock} row at {corner} in the " +
                              ("reference" if key not in reference else "grade"))
                continue
            count_reference, mean_reference = reference[key]
            count_grade, mean_grade = grade[key]
            change = mean_grade - mean_reference
            verdict = ""
            if corner == args.held_corner:
                verdict = "  PASS" if abs(change) <= args.limit_ps else "  FAIL"
                if verdict == "  FAIL":
                    failed.append(f"{clock} at {corner} moved {change:+.1f} ps")
            print(f"  {corner:8} {clock:9} {mean_reference:10.1f} {mean_grade:8.1f} {change:+8.1f}  "
                  f"{count_reference}/{count_grade}{verdict}")

    if failed:
        print("compare_insertion: FAIL, " + "; ".join(failed))
        return 1
    print(f"compare_insertion: PASS, every clock within {args.limit_ps:g} ps of the reference at {args.held_corner}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
