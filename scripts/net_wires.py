#!/usr/bin/env python3
# ----------------------------------------------------------------
# net_wires.py
# Signal wiring per layer from routed DEF files
# ----------------------------------------------------------------

"""Wire length and vias per layer of the regular nets of a routed DEF.

--held writes the names of every net with a wire or via on the named
layers. --nets with one or two DEF files writes the wiring of the named
nets per layer, before and after. A DEF without a NETS section, a net
of the list that no DEF holds, or a via of no known layer fails.
"""

import argparse
import re
import sys

ENTRY = re.compile(r"\n\s*- ")
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def via_layers(lef_paths, def_text):
    """Layers of every via, from the LEFs and the DEF's VIAS section."""
    layers = {}
    for path in lef_paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^VIA\s+(\S+).*?^END\s+\1", text, re.M | re.S):
            layers[match.group(1)] = re.findall(r"^\s*LAYER\s+(\S+)\s*;", match.group(0), re.M)
    section = re.search(r"^VIAS\s+\d+\s*;(.*?)^END VIAS", def_text, re.M | re.S)
    if section:
        for entry in ENTRY.split(section.group(1))[1:]:
            name = entry.split(None, 1)[0]
            match = re.search(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", entry)
            if match:
                layers[name] = list(match.groups())
            else:
                layers[name] = re.findall(r"\+\s*RECT\s+(\S+)", entry)
    return layers


def read_nets(path):
    with open(path) as handle:
        text = handle.read()
    start = re.search(r"^NETS\s+\d+\s*;", text, re.M)
    if not start:
        raise ValueError(f"{path} has no NETS section")
    end = text.index("END NETS", start.end())
    nets = {}
    for entry in ENTRY.split(text[start.end():end])[1:]:
        nets[entry.split(None, 1)[0]] = entry
    return text, nets


def wiring(entry, vias):
    """Length in DEF units per metal layer, and via count per cut layer."""
    lengths = {}
    cuts = {}
    for part in re.split(r"\+\s*ROUTED|\+\s*FIXED|\+\s*COVER|\bNEW\b", entry)[1:]:
        part = part.split("+ USE")[0].split(";")[0]
        match = re.match(r"\s*(\S+)(.*)", part, re.S)
        if not match:
            continue
        layer, rest = match.groups()
        rest = re.sub(r"\bRECT\s*\([^)]*\)", "", rest)
        previous = None
        for x, y in POINT.findall(rest):
            point = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
            if previous is not None:
                lengths[layer] = lengths.get(layer, 0) + abs(point[0] - previous[0]) + abs(point[1] - previous[1])
            previous = point
        for name in re.findall(r"\)\s+([A-Za-z_]\w*)", rest):
            if name in ("RECT", "VIRTUAL", "MASK", "NEW"):
                continue
            if name not in vias:
                raise ValueError(f"via {name} is of no known layer")
            for cut in vias[name]:
                if cut.startswith("V"):
                    cuts[cut] = cuts.get(cut, 0) + 1
        if layer not in lengths and not re.search(r"\(", rest):
            continue
        lengths.setdefault(layer, 0)
    return lengths, cuts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="defs", action="append", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--held", nargs="+", help="layers whose wiring a net may not have")
    parser.add_argument("--nets", help="file of net names, '#' comments, last field the name")
    parser.add_argument("--units", type=int, default=1000)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        designs = [read_nets(path) for path in args.defs]
        vias = via_layers(args.lef, designs[0][0])
        for text, _ in designs[1:]:
            vias.update(via_layers([], text))
        with open(args.out, "w") as out:
            if args.held:
                held = set(args.held)
                text, nets = designs[0]
                count = 0
                for name, entry in nets.items():
                    lengths, cuts = wiring(entry, vias)
                    if held & ({layer for layer, length in lengths.items() if length} | set(cuts)):
                        out.write(name + "\n")
                        count += 1
                print(f"net_wires: {count} of {len(nets)} nets have wiring on {' '.join(args.held)}")
            if args.nets:
                with open(args.nets) as handle:
                    names = [line.split()[-1] for line in handle if line.strip() and not line.startswith("#")]
                out.write(f"{'net':32s} {'DEF':6s} {'layer':6s} {'um':>8s} {'vias':>5s}\n")
                for name in names:
                    found = False
                    for index, (text, nets) in enumerate(designs):
                        if name not in nets:
                            continue
                        found = True
                        lengths, cuts = wiring(nets[name], vias)
                        label = "before" if index == 0 and len(designs) > 1 else "after"
                        for layer in sorted(set(lengths) | {"M" + cut[1:] for cut in cuts}):
                            cut = cuts.get("V" + layer[1:], 0)
                            out.write(f"{name:32s} {label:6s} {layer:6s} {lengths.get(layer, 0) / args.units:8.2f} {cut:5d}\n")
                    if not found:
                        raise ValueError(f"net {name} is in no DEF")
                print(f"net_wires: wiring of {len(names)} nets written to {args.out}")
    except (OSError, ValueError) as error:
        print(f"net_wires: FAIL, {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
