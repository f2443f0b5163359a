# ------------------------------------------------------------------
# cell_breakdown.py
# Placed instances by origin against synthesis
# ------------------------------------------------------------------

import argparse
import re
import sys

# Name patterns of the cells that the layout adds, in the order tried
# (tie cells by their master)
ADDED = [
    ("scripted clock trunk",      r"^clk_core_trunk_"),
    ("clk_axi delay chain",       r"^clk_axi_delay_"),
    ("SRAM clock buffers",        r"_clock_buffer$"),
    ("SRAM clock delay stages",   r"_clock_delay_\d+_buffer$"),
    ("clock tree buffers",        r"^clkbuf_"),
    ("hold buffers",              r"^hold\d+$"),
    ("setup and slew repair",     r"^(rebuffer|remap|load_slew|split|clone|gate)\d*"),
    ("port buffers",              r"^(input|output)\d+$"),
    ("scan enable tree",          r"^scan_en_tree_"),
    ("lockup latches",            r"^scan_lockup_"),
    ("tie cells",                 r"^TIE(HI|LO)"),
    ("taps and end caps",         r"^(TAP|PHY)_"),
]
FILL = re.compile(r"^FILLER_")


def plain(name):
    return name.replace("\\", "")


def synthesized_instances(path):
    names = {}
    cell = re.compile(r"^\s*(\w+)\s+(\\\S+|\w[\w$.]*)\s*\(")
    with open(path) as handle:
        for line in handle:
            match = cell.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "inout", "assign"):
                names[plain(match.group(2))] = match.group(1)
    if not names:
        sys.exit(f"cell_breakdown: no instance in {path}")
    return names


def placed_instances(path):
    placed = {}
    inside = False
    component = re.compile(r"^\s*- (\S+) (\S+)")
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = component.match(line)
                if match:
                    placed[plain(match.group(1))] = match.group(2)
    if not placed:
        sys.exit(f"cell_breakdown: no COMPONENTS section in {path}")
    return placed


# Cells and registers that a functional patch adds, by name
def patch_instances(path):
    cells = {}
    section = None
    entry = re.compile(r"^\s*\{(?:\{([^{}]+)\}|(\S+))\s+(\S+)")
    with open(path) as handle:
        for line in handle:
            opening = re.match(r"^set (eco_cells|eco_registers) \{", line)
            if opening:
                section = opening.group(1)
            elif line.startswith("}"):
                section = None
            elif section:
                match = entry.match(line)
                if match:
                    cells[plain(match.group(1) or match.group(2))] = section
    if not cells:
        sys.exit(f"cell_breakdown: no patch cell in {path}")
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--synth", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--macro", default="fakeram_256x64")
    parser.add_argument("--eco-patch", help="patch script of an ECO on the database of --synth")
    args = parser.parse_args()

    synthesized = synthesized_instances(args.synth)
    placed = placed_instances(args.def_file)
    patch = patch_instances(args.eco_patch) if args.eco_patch else {}
    patched = {"eco_cells": 0, "eco_registers": 0}

    counts = {label: 0 for label, _ in ADDED}
    kept = 0
    scan = 0
    macros = 0
    fill = 0
    unknown = []
    for name, master in placed.items():
        if master == args.macro:
            macros += 1
        elif name in patch:
            patched[patch[name]] += 1
        elif name in synthesized:
            kept += 1
            if master.startswith("SDFH") and not synthesized[name].startswith("SDFH"):
                scan += 1
        elif FILL.match(name):
            fill += 1
        else:
            for label, pattern in ADDED:
                subject = master if label == "tie cells" else name
                if re.search(pattern, subject):
                    counts[label] += 1
                    break
            else:
                unknown.append(f"{name} ({master})")
    removed = sum(1 for name, master in synthesized.items()
                  if master != args.macro and name not in placed)
    synthesized_cells = sum(1 for master in synthesized.values() if master != args.macro)

    rows = [("synthesized cells", synthesized_cells),
            ("  removed or merged by repair", -removed),
            ("  of these, flops made scan flops", scan)]
    if args.eco_patch:
        rows += [("ECO patch logic", patched["eco_cells"]),
                 ("ECO registers", patched["eco_registers"]),
                 ("  of the patch, not placed", -sum(1 for name in patch if name not in placed))]
    rows += [(label, counts[label]) for label, _ in ADDED]
    total = kept + sum(patched.values()) + sum(counts.values())
    logic = total - counts["taps and end caps"]

    print(f"cell_breakdown: {args.def_file} against {args.synth}"
          + (f" and the patch {args.eco_patch}" if args.eco_patch else ""))
    print(f"{'origin':34s} {'instances':>9s}")
    for label, value in rows:
        print(f"{label:34s} {value:9d}")
    print(f"{'placed standard cells':34s} {total:9d}")
    print(f"{'  without taps and end caps':34s} {logic:9d}")
    print(f"{'SRAM macros':34s} {macros:9d}")
    print(f"{'fill cells (not counted)':34s} {fill:9d}")
    if unknown:
        print(f"cell_breakdown: FAIL, {len(unknown)} instances of no known origin, for example "
              + ", ".join(unknown[:5]))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
