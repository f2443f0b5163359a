#!/usr/bin/env python3
# ----------------------------------------------------------------
# compare_abstract.py
# Grade abstract against the release abstract
# ----------------------------------------------------------------

"""Hold a LEF abstract to a reference abstract of the same block.

Outline, pins, supply pins and every metal and via obstruction must be
equal line for line. Obstructions on the layers given by --allow-layers
(the implant layers of a threshold flavour) may be added by the
abstract; the check names each one that is.
"""

import argparse
import re
import sys

LAYER = re.compile(r"^\s*LAYER\s+(\S+)")


def split_abstract(path):
    """Lines outside OBS, and the OBS lines by layer."""
    outside = []
    obstructions = {}
    in_obs = False
    layer = None
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            stripped = line.strip()
            if stripped == "OBS":
                in_obs = True
                outside.append(line)
                continue
            if in_obs and stripped == "END":
                in_obs = False
                layer = None
                outside.append(line)
                continue
            if in_obs:
                match = LAYER.match(line)
                if match:
                    layer = match.group(1)
                    obstructions.setdefault(layer, []).append(line)
                elif layer is None:
                    raise ValueError(f"{path}: obstruction shape before any layer: {stripped}")
                else:
                    obstructions[layer].append(line)
                continue
            outside.append(line)
    if in_obs:
        raise ValueError(f"{path}: OBS is not closed")
    return outside, obstructions


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True)
    parser.add_argument("--abstract", required=True)
    parser.add_argument("--allow-layers", nargs="*", default=[])
    args = parser.parse_args()

    try:
        reference_outside, reference_obs = split_abstract(args.reference)
        outside, obs = split_abstract(args.abstract)
    except (OSError, ValueError) as error:
        print(f"compare_abstract: FAIL, {error}")
        return 1

    failures = []
    pins = sum(1 for line in outside if line.startswith("  PIN "))
    if pins == 0 or not any(line.strip().startswith("SIZE ") for line in outside):
        failures.append("the abstract has no pins or no SIZE")
    if outside != reference_outside:
        for number, (old, new) in enumerate(zip(reference_outside, outside)):
            if old != new:
                failures.append(f"outline or pins differ at line {number + 1} outside OBS: "
                                f"'{old.strip()}' against '{new.strip()}'")
                break
        else:
            failures.append(f"outline or pins differ in length: {len(reference_outside)} "
                            f"against {len(outside)} lines outside OBS")

    added = []
    for layer in sorted(set(reference_obs) | set(obs)):
        if layer not in obs:
            failures.append(f"obstruction on {layer} is missing")
        elif layer not in reference_obs:
            if layer in args.allow_layers:
                added.append(layer)
            else:
                failures.append(f"obstruction on {layer} is new")
        elif obs[layer] != reference_obs[layer]:
            failures.append(f"obstruction on {layer} differs")

    if failures:
        print(f"compare_abstract: FAIL, {args.abstract} against {args.reference}:")
        for failure in failures:
            print(f"  {failure}")
        return 1
    metal = [layer for layer in obs if layer not in args.allow_layers and layer in reference_obs]
    print(f"compare_abstract: PASS, {args.abstract} equals {args.reference} in outline, {pins} pins "
          f"and obstructions on {len(metal)} layers; added implant obstructions: "
          f"{', '.join(added) if added else 'none'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
