#!/usr/bin/env python3
# ------------------------------------------------------------------
# metal_keepouts.py
# Places the next route must keep clear, from the spliced check
# ------------------------------------------------------------------

"""Read the checker's report on the spliced layout. Each fault that
involves a net of the fix adds its box, grown by --grow DEF units, on
its layer to the keep-out list. Exit 0 with no fault, 3 when keep-outs
were added, 1 on a fault between held nets alone or a report that
cannot be read.
"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--keepouts", required=True)
    parser.add_argument("--units", type=int, default=1000)
    parser.add_argument("--grow", type=int, default=36)
    args = parser.parse_args()

    try:
        with open(args.nets) as handle:
            fix = {line.split()[-1] for line in handle if line.strip() and not line.startswith("#")}
        with open(args.report) as handle:
            text = handle.read()
    except OSError as error:
        print(f"metal keepouts: FAIL, {error}")
        return 1

    faults = re.findall(r"violation type: (.*?)\n\s*srcs: (.*?)\n\s*bbox = \(\s*(\S+),\s*(\S+)\)\s*-\s*"
                        r"\(\s*(\S+),\s*(\S+)\)\s*on Layer (\S+)", text)
    if text.count("violation type:") != len(faults):
        print(f"metal keepouts: FAIL, {text.count('violation type:')} faults in the report, {len(faults)} read")
        return 1
    added = []
    for kind, sources, x1, y1, x2, y2, layer in faults:
        nets = re.findall(r"net:(\S+)", sources)
        if not fix.intersection(nets):
            print(f"metal keepouts: FAIL, {kind} on {layer} between held nets {' '.join(nets)}")
            return 1
        box = [round(float(value) * args.units) for value in (x1, y1, x2, y2)]
        box = [box[0] - args.grow, box[1] - args.grow, box[2] + args.grow, box[3] + args.grow]
        added.append(f"{layer} {' '.join(str(value) for value in box)}  # {kind}, {' '.join(nets)}")
    if not added:
        print("metal keepouts: the spliced layout has no fault")
        return 0
    with open(args.keepouts, "a") as handle:
        handle.write("\n".join(added) + "\n")
    print(f"metal keepouts: {len(added)} faults beside the fix's nets, kept clear in the next route")
    return 3


if __name__ == "__main__":
    sys.exit(main())
