# ------------------------------------------------------------------
# cell_breakdown.py
# Placed instances by origin against synthesis
# ------------------------------------------------------------------

import argparse
import re
import sys

# No bytecode cache beside the sources
sys.dont_write_bytecode = True

import used_spares  # noqa: E402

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

# Spare kinds and the function of their masters
SPARE_KINDS = {"flop": "SDFH", "inv": "INV", "buf": "BUF", "nand2": "NAND2", "nor2": "NOR2",
               "and2": "AND2", "or2": "OR2", "aoi22": "AOI22", "oai22": "OAI22", "xor2": "XOR2",
               "xnor2": "XNOR2", "tielo": "TIELO", "tiehi": "TIEHI"}
SPARE_NAME = re.compile(r"^spare_(\d{3})_([a-z0-9]+)_\d+$")
SPARE_FLOP_PINS = ("D", "SI", "SE")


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


def spare_kind(name, master):
    match = SPARE_NAME.match(name)
    if match and match.group(2) in SPARE_KINDS and master.startswith(SPARE_KINDS[match.group(2)] + "x"):
        return match.group(2)
    return None


# Pins of the spare flops that stand on a net driven by a tie-low cell
def tied_low_pins(path, placed):
    tied = set()
    inside = False
    pins = []
    connecting = False
    connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    with open(path) as handle:
        for line in handle:
            if not inside:
                inside = line.startswith("NETS")
                continue
            if line.startswith("END NETS"):
                break
            text = line.strip()
            if text.startswith("- "):
                pins = []
                connecting = True
                text = text.split(None, 2)[2] if len(text.split(None, 2)) > 2 else ""
            if connecting:
                part = re.split(r"(?:^|\s)[+;]", text, maxsplit=1)
                pins += [(plain(inst), pin) for inst, pin in connection.findall(part[0])]
                if len(part) > 1:
                    connecting = False
                    if any(pin == "L" and placed.get(inst, "").startswith("TIELO") for inst, pin in pins):
                        tied.update((inst, pin) for inst, pin in pins
                                    if pin in SPARE_FLOP_PINS and inst.startswith("spare_"))
    if not inside:
        sys.exit(f"cell_breakdown: no NETS section in {path}")
    return tied


# Connections of every net, a port as PIN and its name
def layout_nets(path):
    nets = {}
    inside = False
    pins = []
    connecting = False
    connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    with open(path) as handle:
        for line in handle:
            if not inside:
                inside = line.startswith("NETS")
                continue
            if line.startswith("END NETS"):
                break
            text = line.strip()
            if text.startswith("- "):
                words = text.split(None, 2)
                pins = nets.setdefault(plain(words[1]), [])
                connecting = True
                text = words[2] if len(words) > 2 else ""
            if connecting:
                part = re.split(r"(?:^|\s)[+;]", text, maxsplit=1)
                pins += [(plain(inst), plain(pin)) for inst, pin in connection.findall(part[0])]
                connecting = len(part) == 1
    if not inside:
        sys.exit(f"cell_breakdown: no NETS section in {path}")
    return nets


# Chain of every scan flop, followed from each scan input through
# buffers and inverters. A fork ends the chain there.
def scan_chain_of(nets, pin_net, placed, chains):
    chain_of = {}
    reached = set()
    for chain in range(chains):
        net = pin_net.get(("PIN", f"scan_in[{chain}]"))
        while net is not None:
            following = []
            pending = [net]
            visited = set()
            while pending:
                current = pending.pop()
                if current is None or current in visited:
                    continue
                visited.add(current)
                for inst, pin in nets.get(current, []):
                    master = placed.get(inst, "")
                    if pin == "SI" and master.startswith("SDFH"):
                        following.append((inst, "QN"))
                    elif pin == "D" and master.startswith("DLL"):
                        following.append((inst, "Q"))
                    elif pin == "A" and re.match(r"^(BUF|INV|HB)", master):
                        pending.append(pin_net.get((inst, "Y")))
            if len(following) != 1 or following[0][0] in reached:
                break
            inst, output = following[0]
            reached.add(inst)
            if output == "QN":
                chain_of[inst] = chain
            net = pin_net.get((inst, output))
    return chain_of


# Nets of the scan enable, from its port through buffers
def scan_enable_nets(nets, pin_net, placed):
    found = set()
    pending = [pin_net.get(("PIN", "scan_en"))]
    if pending[0] is None:
        sys.exit("cell_breakdown: no net on the port scan_en")
    while pending:
        net = pending.pop()
        if net is None or net in found:
            continue
        found.add(net)
        for inst, pin in nets.get(net, []):
            if pin == "A" and re.match(r"^(BUF|HB)", placed.get(inst, "")):
                pending.append(pin_net.get((inst, "Y")))
    return found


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
    parser.add_argument("--used-spares", help="list of the spare cells that a fix in metal uses")
    parser.add_argument("--chains", type=int, default=8)
    args = parser.parse_args()

    synthesized = synthesized_instances(args.synth)
    placed = placed_instances(args.def_file)
    patch = patch_instances(args.eco_patch) if args.eco_patch else {}
    patched = {"eco_cells": 0, "eco_registers": 0}
    used = None
    if args.used_spares:
        try:
            used = used_spares.read_used_spares(args.used_spares, placed)
        except used_spares.ListError as error:
            print(f"cell_breakdown: FAIL, {error}")
            return 1
        nets = layout_nets(args.def_file)
        pin_net = {(inst, pin): net for net, pins in nets.items() for inst, pin in pins}
        tie_nets = {net for net, pins in nets.items()
                    if any(pin in ("L", "H") and placed.get(inst, "").startswith("TIE") for inst, pin in pins)}
        used_counts = {kind: 0 for kind in SPARE_KINDS}
        live_spares = []

    counts = {label: 0 for label, _ in ADDED}
    spares = {kind: 0 for kind in SPARE_KINDS}
    unknown_spares = []
    loose_flops = []
    tied = None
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
        elif name.startswith("spare_"):
            kind = spare_kind(name, master)
            if kind is None:
                unknown_spares.append(f"{name} ({master})")
                continue
            if used is not None and name in used:
                used_counts[kind] += 1
                continue
            spares[kind] += 1
            if used is not None:
                live = used_spares.live_pins(
                    kind, lambda pin, spare=name: pin_net.get((spare, pin)), lambda net: net in tie_nets,
                    lambda pin, net, spare=name: [f"port {other}" if inst == "PIN" else inst
                                                  for inst, other in nets[net] if (inst, other) != (spare, pin)])
                if live:
                    live_spares.append(f"{name} ({'; '.join(live)})")
            if kind == "flop":
                if tied is None:
                    tied = tied_low_pins(args.def_file, placed)
                loose = [pin for pin in SPARE_FLOP_PINS if (name, pin) not in tied]
                if loose:
                    loose_flops.append(f"{name} ({'/'.join(loose)})")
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
    if used is not None:
        rows += [("used spares, now functional", sum(used_counts.values()))]
        rows += [(f"  used spare {kind}", count) for kind, count in used_counts.items() if count]
    rows += [("spare cells", sum(spares.values()))]
    rows += [(f"  spare {kind}", count) for kind, count in spares.items() if count]
    total = kept + sum(patched.values()) + sum(counts.values()) + sum(spares.values())
    if used is not None:
        total += sum(used_counts.values())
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
    status = 0
    if unknown:
        print(f"cell_breakdown: FAIL, {len(unknown)} instances of no known origin, for example "
              + ", ".join(unknown[:5]))
        status = 1
    if unknown_spares:
        print(f"cell_breakdown: FAIL, {len(unknown_spares)} spare cells of no known kind, for example "
              + ", ".join(unknown_spares[:5]))
        status = 1
    if loose_flops:
        print(f"cell_breakdown: FAIL, {len(loose_flops)} spare flops with pins on no tie-low net, for example "
              + ", ".join(loose_flops[:5]))
        status = 1
    if used is not None:
        status = max(status, check_used_spares(args, used, used_counts, live_spares, nets, pin_net, placed))
        if status == 0:
            print(f"cell_breakdown: PASS, {sum(used_counts.values())} used spares counted as functional cells, "
                  f"{sum(spares.values())} unused spares with inputs on tie nets and outputs open")
    return status


# Unused spares held pure, and used spare flops on a chain with SE on
# the scan enable
def check_used_spares(args, used, used_counts, live_spares, nets, pin_net, placed):
    chain_of = scan_chain_of(nets, pin_net, placed, args.chains)
    enable = scan_enable_nets(nets, pin_net, placed)
    stray_flops = []
    chained = []
    for name, (kind, _, role) in sorted(used.items()):
        if kind != "flop":
            continue
        if name not in chain_of:
            stray_flops.append(f"{name} ({role}, on no chain)")
        elif pin_net.get((name, "SE")) not in enable:
            stray_flops.append(f"{name} ({role}, SE on {pin_net.get((name, 'SE')) or 'no net'})")
        else:
            chained.append(f"{name} chain {chain_of[name]}")
    print(f"cell_breakdown: used spares {sum(used_counts.values())} listed in {args.used_spares} ("
          + ", ".join(f"{count} {kind}" for kind, count in used_counts.items() if count) + "), "
          + f"{len(chained)} flops on chains with SE on the scan enable"
          + (f" ({', '.join(chained)})" if chained else ""))
    status = 0
    if live_spares:
        print(f"cell_breakdown: FAIL, {len(live_spares)} unlisted spare cells with a live pin, for example "
              + ", ".join(live_spares[:5]))
        status = 1
    if stray_flops:
        print(f"cell_breakdown: FAIL, {len(stray_flops)} used spare flops off the scan chains or the scan "
              "enable, for example " + ", ".join(stray_flops[:5]))
        status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
