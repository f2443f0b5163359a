#!/usr/bin/env python3
# ----------------------------------------------------------------
# sdf_synchronizers.py
# SDF copy with reset synchronizer checks eased
# ----------------------------------------------------------------

import argparse
import fnmatch
import re
import sys

INSTANCE = re.compile(r"^\s*\(INSTANCE\s*(.*?)\)\s*$")
TIMINGCHECK = re.compile(r"^\s*\(TIMINGCHECK\b")
DATA_CHECK = re.compile(r"^\s*\((SETUP|HOLD|SETUPHOLD)\s+\((posedge|negedge)\s+D\)")
CONDITIONED_DATA_CHECK = re.compile(r"^\s*\((SETUP|HOLD|SETUPHOLD)\s+\(COND\s+\S+\s+\((posedge|negedge)\s+D\)\)")
UNESCAPE = re.compile(r"\\(.)")


def depth_change(line):
    depth = 0
    escaped = False
    for char in line:
        if escaped:
            escaped = False
        elif char == "\\":
            escaped = True
        elif char == "(":
            depth += 1
        elif char == ")":
            depth -= 1
    return depth


def second_stage_checks(block):
    """Drops the plain data checks that the block also holds in a conditioned form."""
    conditioned = {(match.group(1), match.group(2))
                   for match in map(CONDITIONED_DATA_CHECK.match, block) if match}
    kept = []
    dropped = 0
    for line in block:
        match = DATA_CHECK.match(line)
        if match and (match.group(1), match.group(2)) in conditioned:
            dropped += 1
        else:
            kept.append(line)
    return kept, dropped


def main():
    parser = argparse.ArgumentParser(description="Copy an SDF with the reset synchronizers' checks eased")
    parser.add_argument("--first", action="append", default=[],
                        help="instance pattern of a first stage (glob), default u_*reset.first_stage*")
    parser.add_argument("--second", action="append", default=[],
                        help="instance pattern of a second stage (glob), default u_*reset.second_stage*")
    parser.add_argument("--require", action="append", default=[],
                        help="synchronizer whose first stage must be found")
    parser.add_argument("input")
    parser.add_argument("output")
    args = parser.parse_args()
    first_patterns = args.first or ["u_*reset.first_stage*"]
    second_patterns = args.second or ["u_*reset.second_stage*"]

    try:
        source = open(args.input)
    except OSError as error:
        sys.exit(f"sdf_synchronizers: cannot read {args.input}: {error}")

    cells = 0
    first_stages = []
    second_stages = {}
    current = None
    block = None
    depth = 0
    with source, open(args.output, "w") as output:
        for line in source:
            if block is not None:
                block.append(line)
                depth += depth_change(line)
                if depth > 0:
                    continue
                if depth < 0:
                    sys.exit(f"sdf_synchronizers: unbalanced checks of {current} in {args.input}")
                if any(fnmatch.fnmatchcase(current, pattern) for pattern in first_patterns):
                    first_stages.append(current)
                else:
                    kept, dropped = second_stage_checks(block)
                    if dropped:
                        second_stages[current] = dropped
                    output.writelines(kept)
                block = None
                continue
            match = INSTANCE.match(line)
            if match:
                cells += 1
                current = UNESCAPE.sub(r"\1", match.group(1))
            elif current and TIMINGCHECK.match(line) and \
                    any(fnmatch.fnmatchcase(current, pattern) for pattern in first_patterns + second_patterns):
                block = [line]
                depth = depth_change(line)
                continue
            output.write(line)

    if block is not None:
        sys.exit(f"sdf_synchronizers: {args.input} ends inside the checks of {current}")
    if not cells:
        sys.exit(f"sdf_synchronizers: no cell instance in {args.input}")
    if not first_stages:
        sys.exit(f"sdf_synchronizers: no first stage matching {' '.join(first_patterns)} among {cells} cells")
    missing = [name for name in args.require
               if not any(stage.startswith(name + ".") for stage in first_stages)]
    if missing:
        sys.exit(f"sdf_synchronizers: no first stage found for {' '.join(missing)}")

    for name in sorted(first_stages):
        print(f"sdf_synchronizers: every check dropped on {name}")
    for name, count in sorted(second_stages.items()):
        print(f"sdf_synchronizers: {count} plain data checks left to their conditioned form on {name}")
    print(f"sdf_synchronizers: {len(first_stages)} first stages and {len(second_stages)} second stages "
          f"of {cells} cells, written to {args.output}")


if __name__ == "__main__":
    main()
