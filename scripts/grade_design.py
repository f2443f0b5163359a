#!/usr/bin/env python3
# ----------------------------------------------------------------
# grade_design.py
# Design description of the 1 GHz grade
# ----------------------------------------------------------------

"""Write the grade's design description from release 1.1's.

Only the clock periods and targets and the flow entries change. With
--check the committed description is compared with a fresh one, and any
difference fails.
"""

import argparse
import copy
import difflib
import json
import sys

GENERATOR = "scripts/grade_design.py"

# Periods of the grade, in ns
PERIODS = {"clk_core": 1.0, "clk_axi": 2.0}

FLOW = {
    "config": "flow/umtata_rpi_1ghz/setup.tcl",
    "sdc": ["constraints/umtata_rpi.func.sdc"],
}


def grade(release):
    design = copy.deepcopy(release)
    ports = [clock["port"] for clock in design["clocks"]]
    if sorted(ports) != sorted(PERIODS):
        raise ValueError(f"clocks {ports} are not {sorted(PERIODS)}")
    for clock in design["clocks"]:
        clock["period_ns"] = PERIODS[clock["port"]]
        clock["target_ns"] = PERIODS[clock["port"]]
    design["flow"] = copy.deepcopy(FLOW)
    return design


def text(design):
    header = {"generated_by": f"{GENERATOR} from eco/design.json; do not edit"}
    return json.dumps({**header, **design}, indent=2) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", default="eco/design.json")
    parser.add_argument("--out", default="designs/umtata_rpi_1ghz.json")
    parser.add_argument("--check", action="store_true")
    args = parser.parse_args()

    with open(args.release) as handle:
        wanted = text(grade(json.load(handle)))

    if not args.check:
        with open(args.out, "w") as handle:
            handle.write(wanted)
        print(f"grade_design: wrote {args.out}")
        return 0

    try:
        with open(args.out) as handle:
            committed = handle.read()
    except OSError as error:
        print(f"grade_design: FAIL, cannot read {args.out}: {error}")
        return 1
    if committed == wanted:
        print(f"grade_design: PASS, {args.out} equals its generation from {args.release}")
        return 0
    print(f"grade_design: FAIL, {args.out} differs from its generation from {args.release}:")
    diff = difflib.unified_diff(committed.splitlines(), wanted.splitlines(),
                                "committed", "generated", lineterm="")
    for line in list(diff)[:20]:
        print(line)
    return 1


if __name__ == "__main__":
    sys.exit(main())
