#!/usr/bin/env python3
# ----------------------------------------------------------------
# spare_fault_copy.py
# Faulty copies of a spare-cell layout for the checks
# ----------------------------------------------------------------

import argparse
import math
import os
import re
import sys

# No bytecode cache beside the sources
sys.dont_write_bytecode = True

import used_spares  # noqa: E402

SPARE = re.compile(r"^spare_(\d{3})_([a-z0-9]+)_\d+$")
COMPONENT = re.compile(r"^\s*- (\S+) (\S+) .*\( (-?\d+) (-?\d+) \)")
CONNECTION = re.compile(r"\( (\S+) (\S+) \)")
HEADER = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
WIRE = re.compile(r"^\s*wire\s+(\S+);")


def fail(message):
    sys.exit(f"spare_fault_copy: {message}")


def plain(name):
    return name.replace("\\", "")


def sections(path):
    """Lines of a DEF with the section that each stands in."""
    section = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["END"] and len(words) == 2 and words[1] == section:
                yield section, line, True
                section = None
                continue
            if section is None and len(words) == 3 and words[2] == ";" and words[1].isdigit():
                section = words[0]
            yield section, line, False


def read_layout(path):
    """Components with master and origin, and the connections of every net."""
    components = {}
    nets = {}
    units = None
    net = None
    connecting = False
    for section, line, _ in sections(path):
        if section is None and line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif section == "COMPONENTS":
            match = COMPONENT.match(line)
            if match:
                components[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)))
        elif section == "NETS":
            text = line.strip()
            if text.startswith("- "):
                net = text.split()[1]
                nets[net] = []
                connecting = True
            if connecting:
                head = re.split(r"(?:^|\s)[+;]", text, maxsplit=1)
                nets[net] += CONNECTION.findall(head[0])
                connecting = len(head) == 1
    if not components or not nets or not units:
        fail(f"no UNITS, COMPONENTS or NETS section in {path}")
    return components, nets, units


def write_layout(source, target, drop_components=(), drop_nets=(), drop_pins=(), add_pins=None):
    """Copy of a DEF without some components, nets and pins, and with pins added to nets."""
    add_pins = add_pins or {}
    added = set()
    net = None
    connecting = False
    with open(target, "w") as out:
        for section, line, _ in sections(source):
            words = line.split()
            if section == "COMPONENTS" and words[:1] == ["COMPONENTS"] and drop_components:
                count = int(words[1]) - len(drop_components)
                line = f"COMPONENTS {count} ;\n"
            elif section == "COMPONENTS" and words[:1] == ["-"] and words[1] in drop_components:
                if not words[-1] == ";":
                    fail(f"component {words[1]} spans more than one line")
                continue
            elif section == "NETS" and words[:1] == ["NETS"] and drop_nets:
                line = f"NETS {int(words[1]) - len(drop_nets)} ;\n"
            elif section == "NETS":
                start = words[:1] == ["-"]
                if start:
                    net = words[1]
                    connecting = True
                if net in drop_nets:
                    continue
                if connecting:
                    connecting = not re.search(r"(?:^|\s)[+;]", line.strip())
                    for inst, pin in CONNECTION.findall(line):
                        if (inst, pin) in drop_pins:
                            line = line.replace(f"( {inst} {pin} ) ", "").replace(f"( {inst} {pin} )", "")
                if start and net in add_pins:
                    extra = " ".join(f"( {inst} {pin} )" for inst, pin in add_pins[net])
                    line = re.sub(r"^(\s*- \S+)", lambda match: f"{match.group(1)} {extra}", line)
                    added.add(net)
            out.write(line)
    if added != set(add_pins):
        fail(f"no net {', '.join(sorted(set(add_pins) - added))} in {source}")


def statements(path):
    """Lines of a netlist grouped by statement, with the instance name of each."""
    lines = []
    name = None
    with open(path) as handle:
        for line in handle:
            if not lines:
                header = HEADER.match(line)
                name = plain(header.group(2)) if header and header.group(1) not in ("module", "wire") else None
            lines.append(line)
            if line.rstrip().endswith(";") or line.strip() in ("", "endmodule"):
                yield name, lines
                lines = []
    if lines:
        yield name, lines


def pin_net(text, pin):
    match = re.search(rf"\.{pin}\((\\\S+ |[^\s()]+)\)", text)
    return match.group(1) if match else None


# ----------------------------------------------------------------
# Spare flop on a functional net
# ----------------------------------------------------------------

def nearest_functional_d(components, nets, spare):
    """Nearest functional flop to a spare whose D net no tie cell drives, with that net."""

    # Functional flops nearest first, each with the net on its D pin,
    # skipping any D net that a tie cell drives.
    tied = set()
    d_net = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            master = components.get(inst, ("",))[0]
            if master.startswith("TIE"):
                tied.add(net)
            if pin == "D":
                d_net[inst] = net
    _, x, y = components[spare]
    candidates = sorted((math.hypot(cx - x, cy - y), name) for name, (master, cx, cy) in components.items()
                        if master.startswith("SDFH") and not name.startswith("spare_")
                        and d_net.get(name) not in tied | {None})
    if not candidates:
        return None, None, None, tied
    distance, victim = candidates[0]
    return distance, victim, d_net[victim], tied


def move_pin(args, spare, pin, tie_net, victim, target, distance, units):
    """Copies of the DEF and netlist with one spare pin on the D net of a functional flop."""
    print(f"spare_fault_copy: {spare} {pin} moved from {tie_net} to {target}, the D net of {victim} "
          f"({distance / units:.2f} um away)")

    name = os.path.basename(args.def_file)
    write_layout(args.def_file, os.path.join(args.out, name), drop_pins={(spare, pin)},
                 add_pins={target: [(spare, pin)]})

    if args.netlist:
        victim_net = None
        for instance, lines in statements(args.netlist):
            if instance == plain(victim):
                victim_net = pin_net("".join(lines), "D")
                break
        if victim_net is None:
            fail(f"no D connection of {plain(victim)} in {args.netlist}")
        moved = False
        with open(os.path.join(args.out, os.path.basename(args.netlist)), "w") as out:
            for instance, lines in statements(args.netlist):
                if instance == spare:
                    text = "".join(lines)
                    lines = [re.sub(rf"\.{pin}\([^()]*\)", lambda _: f".{pin}({victim_net})", text, count=1)]
                    moved = lines[0] != text
                out.writelines(lines)
        if not moved:
            fail(f"no {pin} connection of {spare} in {args.netlist}")


def move_flop_input(args, components, nets, units):
    flops = sorted(name for name, (master, _, _) in components.items()
                   if SPARE.match(name) and SPARE.match(name).group(2) == "flop" and master.startswith("SDFH"))
    if not flops:
        fail(f"no spare flop in {args.def_file}")
    spare = args.flop or flops[0]
    if spare not in flops:
        fail(f"{spare} is no spare flop of {args.def_file}")

    tie_net = next((net for net, pins in nets.items() if (spare, "D") in pins), None)
    distance, victim, target, _ = nearest_functional_d(components, nets, spare)
    if tie_net is None or victim is None:
        fail(f"no tie net on {spare} D or no functional flop with a signal on D")
    move_pin(args, spare, "D", tie_net, victim, target, distance, units)


# ----------------------------------------------------------------
# Unused spare gate on a functional net
# ----------------------------------------------------------------

# A gate that the list of used spares leaves out gets its first tied
# input on the D net of the nearest functional flop.
def move_gate_input(args, components, nets, units):
    used = {}
    if args.used_spares:
        try:
            used = used_spares.read_used_spares(args.used_spares, {plain(name) for name in components})
        except used_spares.ListError as error:
            fail(str(error))
    gates = sorted(name for name, (master, _, _) in components.items()
                   if SPARE.match(name) and SPARE.match(name).group(2) not in ("flop", "tielo", "tiehi")
                   and name not in used)
    spare = args.spare or (gates[0] if gates else None)
    if spare not in gates:
        fail(f"{spare or 'no spare'} is no unlisted spare gate of {args.def_file}")

    distance, victim, target, tied = nearest_functional_d(components, nets, spare)
    inputs = used_spares.SPARE_PINS[SPARE.match(spare).group(2)][0]
    tie_pins = sorted((pin, net) for net, pins in nets.items() if net in tied
                      for inst, pin in pins if inst == spare and pin in inputs)
    if not tie_pins or victim is None:
        fail(f"no input of {spare} on a tie net or no functional flop with a signal on D")
    pin, tie_net = tie_pins[0]
    move_pin(args, spare, pin, tie_net, victim, target, distance, units)


# ----------------------------------------------------------------
# Spare clusters of a region removed
# ----------------------------------------------------------------

def region_boxes(path, region):
    boxes = {}
    for section, line, _ in sections(path):
        words = line.split()
        if section == "REGIONS" and words[:1] == ["-"]:
            numbers = [int(word) for word in re.findall(r"-?\d+", line.split(" + ")[0])]
            boxes[words[1]] = [numbers[i:i + 4] for i in range(0, len(numbers) - 3, 4)]
    if region not in boxes:
        fail(f"no region {region} in {path} (found {', '.join(sorted(boxes)) or 'none'})")
    return boxes[region]


def remove_region(args, components, nets):
    if not args.floorplan:
        fail("--remove-region needs --floorplan, the DEF that holds the regions")
    boxes = region_boxes(args.floorplan, args.remove_region)

    # A cluster stands where the mean origin of its cells does.
    clusters = {}
    for name, (_, x, y) in components.items():
        match = SPARE.match(name)
        if match:
            clusters.setdefault(match.group(1), []).append((name, x, y))
    removed = set()
    for cluster, cells in sorted(clusters.items()):
        x = sum(cell[1] for cell in cells) / len(cells)
        y = sum(cell[2] for cell in cells) / len(cells)
        if any(x0 <= x < x1 and y0 <= y < y1 for x0, y0, x1, y1 in boxes):
            removed.add(cluster)
    if not removed:
        fail(f"no spare cluster in region {args.remove_region}")

    cells = {name for cluster in removed for name, _, _ in clusters[cluster]}
    tie_nets = {f"spare_{cluster}_{tie}" for cluster in removed for tie in ("low", "high")} & set(nets)
    pins = {(inst, pin) for connections in nets.values() for inst, pin in connections if inst in cells}
    print(f"spare_fault_copy: {len(removed)} clusters of {len(clusters)} in {args.remove_region} removed, "
          f"{len(cells)} cells and {len(tie_nets)} tie nets")

    write_layout(args.def_file, os.path.join(args.out, os.path.basename(args.def_file)),
                 drop_components=cells, drop_nets=tie_nets, drop_pins=pins)

    if args.netlist:
        with open(os.path.join(args.out, os.path.basename(args.netlist)), "w") as out:
            for instance, lines in statements(args.netlist):
                wire = WIRE.match(lines[0])
                if instance in cells or (wire and wire.group(1) in tie_nets):
                    continue
                out.writelines(lines)


def main():
    parser = argparse.ArgumentParser(description="Faulty copy of a spare-cell layout")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF with spare cells")
    parser.add_argument("--netlist", help="its Verilog netlist, copied with the same fault")
    parser.add_argument("--out", required=True, help="folder of the copies")
    parser.add_argument("--flop", help="spare flop to move (default: the first by name)")
    parser.add_argument("--spare", help="move an input of this unlisted spare gate instead")
    parser.add_argument("--used-spares", help="list of used spares, for --spare (default: the first gate left out)")
    parser.add_argument("--remove-region", help="remove the spare clusters of this region instead")
    parser.add_argument("--floorplan", help="DEF with the REGIONS section, for --remove-region")
    args = parser.parse_args()

    for path in (args.def_file, args.netlist, args.floorplan, args.used_spares):
        if path and not os.path.isfile(path):
            fail(f"no file {path}")
    components, nets, units = read_layout(args.def_file)
    os.makedirs(args.out, exist_ok=True)
    if args.remove_region:
        remove_region(args, components, nets)
    elif args.spare or args.used_spares:
        move_gate_input(args, components, nets, units)
    else:
        move_flop_input(args, components, nets, units)
    return 0


if __name__ == "__main__":
    sys.exit(main())
