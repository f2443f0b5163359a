#!/usr/bin/env python3
# ----------------------------------------------------------------
# spare_report.py
# Spare-cell inventory and reach of a layout
# ----------------------------------------------------------------

import argparse
import re
import sys
import traceback
from collections import Counter

import numpy as np

LIMIT_UM = 15.0
CLOCK_PORTS = ("clk_core", "clk_axi")
MACRO_MASTER = "fakeram_256x64"

SPARE_NAME = re.compile(r"^spare_(\d{3})_([a-z0-9]+)_(\d+)$")
KIND_MASTER = {
    "flop":  r"^SDFH",
    "inv":   r"^INVx",
    "buf":   r"^BUFx",
    "nand2": r"^NAND2x",
    "nor2":  r"^NOR2x",
    "and2":  r"^AND2x",
    "or2":   r"^OR2x",
    "aoi22": r"^AOI22x",
    "oai22": r"^OAI22x",
    "xor2":  r"^XOR2x",
    "xnor2": r"^XNOR2x",
    "tielo": r"^TIELO",
    "tiehi": r"^TIEHI",
}
KINDS = list(KIND_MASTER)
SPARE_FLAVOUR = "_ASAP7_75t_L"
TIE_KINDS = ("tielo", "tiehi")
GATE_ROLES = ("gate", "hold")
GATE_KINDS = [kind for kind in KINDS if kind not in ("flop", *TIE_KINDS)]

REGIONS_SECTION = re.compile(r"^REGIONS\s+\d+\s*;(.*?)^END REGIONS", re.M | re.S)
DEF_UNITS = re.compile(r"^UNITS DISTANCE MICRONS\s+(\d+)\s*;", re.M)
POINT = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PIN_REFERENCE = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


class ReportError(Exception):
    pass


# ----------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------

class Cell:
    __slots__ = ("name", "master", "x", "y", "register", "clock", "gate", "inverter", "stop",
                 "region", "kind", "cluster", "pins")

    def __init__(self, fields, dbu):
        self.name, self.master = fields[0], fields[1]
        self.x = int(fields[2]) / dbu
        self.y = int(fields[3]) / dbu
        self.register = fields[4] == "1"
        self.clock, self.gate, self.inverter, self.stop = fields[5:9]
        self.region = ""
        self.kind = ""
        self.cluster = ""
        self.pins = []


def read_dump(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise ReportError(f"no dump {path} ({error.strerror})")
    if not lines or lines[-1] != "end":
        raise ReportError(f"dump {path} is incomplete")
    dump = {"cells": [], "macros": [], "def": "", "physical": None, "unplaced": None}
    dbu = None
    pins = {}
    for number, line in enumerate(lines[:-1], 1):
        fields = line.split()
        key = fields[0] if fields else ""
        if key == "def" and len(fields) == 2:
            dump["def"] = fields[1]
        elif key == "dbu" and len(fields) == 2:
            dbu = float(fields[1])
        elif key == "core" and len(fields) == 5 and dbu:
            dump["core"] = [int(value) / dbu for value in fields[1:]]
        elif key == "macro" and len(fields) == 7 and dbu:
            dump["macros"].append((fields[1], fields[2], *[int(value) / dbu for value in fields[3:]]))
        elif key == "cell" and len(fields) == 10 and dbu:
            dump["cells"].append(Cell(fields[1:], dbu))
        elif key == "pin" and len(fields) == 6 and fields[3] in ("in", "out"):
            pins.setdefault(fields[1], []).append(tuple(fields[2:]))
        elif key in ("physical", "unplaced") and len(fields) == 2:
            dump[key] = int(fields[1])
        else:
            raise ReportError(f"{path}:{number}: unparsed line '{line}'")
    if dbu is None or "core" not in dump or dump["physical"] is None or dump["unplaced"] is None:
        raise ReportError(f"dump {path} lacks its header or counts")
    for cell in dump["cells"]:
        cell.pins = pins.pop(cell.name, [])
    if pins:
        raise ReportError(f"dump {path} has pins of {len(pins)} cells that it does not hold, "
                          f"for example {next(iter(pins))}")
    return dump


def read_regions(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise ReportError(f"no floorplan DEF {path} ({error.strerror})")
    units = DEF_UNITS.search(text)
    section = REGIONS_SECTION.search(text)
    if not units or not section:
        raise ReportError(f"no UNITS or REGIONS section in {path}")
    dbu = float(units.group(1))
    regions = {}
    for statement in section.group(1).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        match = re.match(r"^-\s+(\S+)(.*)$", statement, re.S)
        points = POINT.findall(match.group(2)) if match else []
        if not match or not points or len(points) % 2:
            raise ReportError(f"unparsed region '{statement}' in {path}")
        boxes = regions.setdefault(match.group(1), [])
        for first, second in zip(points[0::2], points[1::2]):
            x0, y0, x1, y1 = (int(value) / dbu for value in (*first, *second))
            boxes.append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
    if not regions:
        raise ReportError(f"no region in {path}")
    return regions


# Lines of the used list other than comments hold exactly four fields:
# instance, kind, cluster and role. A flop takes the name of the
# register that it becomes as its role, and any other kind takes gate,
# or hold where it pads a path for hold.
def read_used(path, cells, failures):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise ReportError(f"no used list {path} ({error.strerror})")
    names = {cell.name for cell in cells}
    used, registers, problems = {}, {}, []
    for number, line in enumerate(lines, 1):
        if line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 4:
            problems.append(f"line {number} has {len(fields)} fields, not 4")
            continue
        instance, kind, cluster, role = fields
        match = SPARE_NAME.match(instance)
        if instance not in names:
            problems.append(f"line {number}: {instance} is not in the design")
        elif not match:
            problems.append(f"line {number}: {instance} is not a spare")
        elif kind != match.group(2) or kind not in KIND_MASTER:
            problems.append(f"line {number}: kind {kind} does not match {instance}")
        elif not cluster.isdigit() or int(cluster) != int(match.group(1)):
            problems.append(f"line {number}: cluster {cluster} does not match {instance}")
        elif instance in used:
            problems.append(f"line {number}: {instance} is listed again")
        elif kind == "flop" and role in GATE_ROLES:
            problems.append(f"line {number}: flop {instance} names no register")
        elif kind != "flop" and role not in GATE_ROLES:
            problems.append(f"line {number}: {instance} has the role {role}, not {' or '.join(GATE_ROLES)}")
        elif kind == "flop" and role in registers:
            problems.append(f"line {number}: register {role} is taken by {registers[role]} already")
        else:
            used[instance] = role
            if kind == "flop":
                registers[role] = instance
    if not used and not problems:
        problems.append("no spare listed")
    if problems:
        more = f"; {len(problems) - 5} more" if len(problems) > 5 else ""
        failures.append(("used_list", f"{path}: " + "; ".join(problems[:5]) + more))
    return used


# ----------------------------------------------------------------
# Regions
# ----------------------------------------------------------------

def band_limits(dump):
    macros = [macro for macro in dump["macros"] if macro[1] == MACRO_MASTER]
    if not macros:
        raise ReportError(f"no {MACRO_MASTER} macro in the layout")
    middle = (dump["core"][1] + dump["core"][3]) / 2
    south = [macro[5] for macro in macros if (macro[3] + macro[5]) / 2 < middle]
    north = [macro[3] for macro in macros if (macro[3] + macro[5]) / 2 >= middle]
    if not south or not north:
        raise ReportError("the macros do not stand in a south and a north row")
    return max(south), min(north)


# A point belongs to the first floorplan region whose box holds it,
# boxes taken half open as the spare placement takes them.
def assign_regions(cells, regions, band):
    x = np.array([cell.x for cell in cells])
    y = np.array([cell.y for cell in cells])
    names = np.full(len(cells), "channels", dtype=object)
    free = np.ones(len(cells), dtype=bool)
    for name, boxes in regions.items():
        for x0, y0, x1, y1 in boxes:
            inside = free & (x >= x0) & (x < x1) & (y >= y0) & (y < y1)
            names[inside] = name
            free &= ~inside
    names[free & (y >= band[0]) & (y < band[1])] = "band"
    for cell, name in zip(cells, names):
        cell.region = name


# ----------------------------------------------------------------
# Spares
# ----------------------------------------------------------------

def classify(cells, failures):
    spares, functional = [], []
    unknown, mismatched = [], []
    for cell in cells:
        if not cell.name.startswith("spare_"):
            functional.append(cell)
            continue
        spares.append(cell)
        match = SPARE_NAME.match(cell.name)
        if not match or match.group(2) not in KIND_MASTER:
            unknown.append(cell.name)
            continue
        cell.cluster, cell.kind = match.group(1), match.group(2)
        if not re.match(KIND_MASTER[cell.kind], cell.master):
            mismatched.append(f"{cell.name} ({cell.master})")
            cell.kind = ""
    if not spares:
        failures.append(("spare_cells", "no spare cell in the layout"))
    if unknown:
        failures.append(("spare_kinds", f"{len(unknown)} spares of no known kind: " + ", ".join(unknown[:5])))
    if mismatched:
        failures.append(("spare_masters", f"{len(mismatched)} spares on a master of another kind: "
                         + ", ".join(mismatched[:5])))

    # A fix made in metal cannot change a cell's threshold voltage, so
    # every spare must still be the LVT twin it was created as.
    other_flavour = [f"{cell.name} ({cell.master})" for cell in spares if not cell.master.endswith(SPARE_FLAVOUR)]
    if other_flavour:
        failures.append(("spare_flavour", f"{len(other_flavour)} spares not on LVT cells: "
                         + ", ".join(other_flavour[:5])))
    return spares, functional


# Spare flops must hang on the ungated tree of a clock port, through
# buffers only, so that a flop taken by a metal fix clocks like the
# registers beside it.
def check_spare_clocks(spares, failures):
    problems = []
    flops = [cell for cell in spares if cell.kind == "flop"]
    for cell in flops:
        if not cell.register:
            problems.append(f"{cell.name} has no clock pin")
        elif cell.clock not in CLOCK_PORTS:
            problems.append(f"{cell.name} is not traced to a clock port (stops at {cell.stop})")
        elif cell.gate != "-":
            problems.append(f"{cell.name} is clocked through the clock gate {cell.gate}")
        elif cell.inverter != "-":
            problems.append(f"{cell.name} is clocked through the inverter {cell.inverter}")
    if problems:
        failures.append(("spare_clocks", f"{len(problems)} of {len(flops)} spare flops: " + "; ".join(problems[:5])))
    return f"{len(flops)} spare flops on the ungated trees of {', '.join(CLOCK_PORTS)}"


def check_register_clocks(functional, failures):
    registers = [cell for cell in functional if cell.register]
    lost = [f"{cell.name} (stops at {cell.stop})" for cell in registers if cell.clock not in CLOCK_PORTS]
    if lost:
        failures.append(("register_clocks", f"{len(lost)} functional registers of no known clock: "
                         + ", ".join(lost[:5])))
    counts = Counter(cell.clock for cell in registers)
    return ", ".join(f"{counts[clock]} on {clock}" for clock in CLOCK_PORTS)


# A spare left by the fix keeps every input on a tie net and every
# output open. A tie has no input, so it counts as used once its net
# reaches a functional cell.
def check_connections(spares, used, failures):
    loose, connected = [], []
    for cell in spares:
        inputs = [pin for pin in cell.pins if pin[1] == "in"]
        outputs = [pin for pin in cell.pins if pin[1] == "out"]
        if inputs:
            untied = [f"{pin} on {net}" for pin, _, state, net in inputs if state != "tie"]
            driving = [f"{pin} on {net}" for pin, _, state, net in outputs if state != "open"]
        else:
            untied = [f"{pin} on {net}" for pin, _, state, net in outputs if state == "signal"]
            driving = []
        if cell.name in used and not untied:
            reason = "every input on a tie net" if inputs else "its net reaches no functional cell"
            loose.append(f"{cell.name} ({reason})")
        elif cell.name not in used and (untied or driving):
            connected.append(f"{cell.name} ({', '.join(untied + driving)})")
    if loose:
        failures.append(("used_connected", f"{len(loose)} of {len(used)} used spares not connected: "
                         + ", ".join(loose[:5])))
    if connected:
        failures.append(("left_tied", f"{len(connected)} of {len(spares) - len(used)} spares left connected, "
                         "not in the used list: " + "; ".join(connected[:5])))


# ----------------------------------------------------------------
# Reach
# ----------------------------------------------------------------

def nearest(points, targets):
    """Distance and index of the nearest target for every point."""
    distance = np.full(len(points), np.inf)
    index = np.full(len(points), -1)
    if not len(targets):
        return distance, index
    for start in range(0, len(points), 4096):
        chunk = points[start:start + 4096]
        squares = ((chunk[:, None, :] - targets[None, :, :]) ** 2).sum(axis=2)
        best = squares.argmin(axis=1)
        index[start:start + 4096] = best
        distance[start:start + 4096] = np.sqrt(squares[np.arange(len(chunk)), best])
    return distance, index


def reach_figures(region_names, spares, functional, limit):
    figures = []
    targets = [("flop", clock) for clock in CLOCK_PORTS] + [(kind, "") for kind in GATE_KINDS]
    for kind, clock in targets:
        chosen = [cell for cell in spares if cell.kind == kind and (not clock or cell.clock == clock)]
        sources = [cell for cell in functional if not clock or (cell.register and cell.clock == clock)]
        if not sources:
            continue
        points = np.array([(cell.x, cell.y) for cell in sources])
        spots = np.array([(cell.x, cell.y) for cell in chosen]).reshape(-1, 2)
        distance, index = nearest(points, spots)
        regions = np.array([cell.region for cell in sources], dtype=object)
        for region in region_names:
            members = np.flatnonzero(regions == region)
            if not len(members):
                continue
            worst = members[distance[members].argmax()]
            figures.append({
                "region": region,
                "target": f"{kind} {clock}".strip(),
                "cells": len(members),
                "reach": float(distance[worst]),
                "worst": sources[worst],
                "spare": chosen[index[worst]].name if index[worst] >= 0 else "none",
                "ok": bool(distance[worst] <= limit),
            })
    return figures


def distant_registers(spares, functional, limit):
    rows = []
    for clock in CLOCK_PORTS:
        registers = [cell for cell in functional if cell.register and cell.clock == clock]
        flops = [cell for cell in spares if cell.kind == "flop" and cell.clock == clock]
        if not registers:
            continue
        points = np.array([(cell.x, cell.y) for cell in registers])
        spots = np.array([(cell.x, cell.y) for cell in flops]).reshape(-1, 2)
        distance, index = nearest(points, spots)
        for member in np.flatnonzero(distance > limit):
            rows.append((registers[member], clock, float(distance[member]),
                         flops[index[member]].name if index[member] >= 0 else "none"))
    rows.sort(key=lambda row: (-row[2], row[0].name))
    return rows


# ----------------------------------------------------------------
# Report
# ----------------------------------------------------------------

# The terminal gets the report without its list of spare instances.
def write_report(args, lines, verdict, listing=(0, 0)):
    lines.append(verdict)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        lines = lines[:listing[0]] + lines[listing[1]:]
    sys.stdout.write("\n".join(lines) + "\n")


def inventory_lines(spares, counted, region_names):
    lines = []
    counts = Counter((cell.kind or "unknown", cell.clock if cell.kind == "flop" else "-", cell.region)
                     for cell in counted)
    header = f"{'kind':<8} {'clock':<9}" + "".join(f" {name:>9}" for name in region_names) + f" {'total':>7}"
    lines += [header, "-" * len(header)]
    order = KINDS + ["unknown"]
    rows = sorted({(cell.kind or "unknown", cell.clock if cell.kind == "flop" else "-") for cell in spares},
                  key=lambda row: (order.index(row[0]), CLOCK_PORTS.index(row[1]) if row[1] in CLOCK_PORTS else -1))
    for kind, clock in rows:
        values = [counts[(kind, clock, name)] for name in region_names]
        lines.append(f"{kind:<8} {clock:<9}" + "".join(f" {value:>9}" for value in values) + f" {sum(values):>7}")
    totals = [sum(1 for cell in counted if cell.region == name) for name in region_names]
    lines += ["-" * len(header), f"{'total':<8} {'':<9}" + "".join(f" {value:>9}" for value in totals)
              + f" {len(counted):>7}"]
    return lines


def listing_lines(spares):
    lines = ["", f"{'instance':<22} {'kind':<6} {'master':<24} {'clock':<9} {'region':<9} {'x_um':>8} {'y_um':>8}"]
    for cell in sorted(spares, key=lambda cell: cell.name):
        clock = cell.clock if cell.kind == "flop" else "-"
        lines.append(f"{cell.name:<22} {cell.kind or 'unknown':<6} {cell.master:<24} {clock:<9} {cell.region:<9} "
                     f"{cell.x:>8.2f} {cell.y:>8.2f}")
    return lines


def check_lines(failures, passes):
    lines = ["", "Checks", ""]
    failed = {name for name, _ in failures}
    for name, detail in failures:
        lines.append(f"FAIL  {name:<16} {detail}")
    for name, detail in passes:
        if name not in failed:
            lines.append(f"PASS  {name:<16} {detail}")
    return lines


def report(args):
    lines = [f"spare_report: cell dump {args.dump}, regions from {args.regions}"]
    failures = []
    try:
        dump = read_dump(args.dump)
        regions = read_regions(args.regions)
        band = band_limits(dump)
        lines[0] = f"spare_report: {dump['def']}, regions from {args.regions}"
        cells = dump["cells"]
        assign_regions(cells, regions, band)
        region_names = list(regions) + ["band", "channels"]
        spares, functional = classify(cells, failures)

        # Spares used by a fix in metal count as functional cells from
        # here on, and the spare clocks are judged on the spares left.
        used = {}
        if args.used:
            lines[0] += f", used spares from {args.used}"
            used = read_used(args.used, cells, failures)
            if any(not cell.pins for cell in spares):
                raise ReportError(f"dump {args.dump} holds no pins of the spares")
        left = [cell for cell in spares if cell.name not in used]
        taken = [cell for cell in spares if cell.name in used]
        spare_note = check_spare_clocks(left, failures)
        register_note = check_register_clocks(functional + taken, failures)
        if args.used:
            check_connections(spares, used, failures)
        if dump["unplaced"]:
            failures.append(("placement", f"{dump['unplaced']} standard cells are not placed"))
        figures = reach_figures(region_names, left, functional + taken, args.limit_um)
    except ReportError as error:
        write_report(args, lines, f"spare_report: FAIL, {error}")
        return 1

    # Summary
    clusters = sorted({cell.cluster for cell in spares if cell.cluster})
    placed = len(cells)
    share = 100.0 * len(spares) / placed if placed else 0.0
    lines.append(f"spare_report: {len(clusters)} clusters, {len(spares)} spare cells, {share:.2f} % of "
                 f"{placed} placed standard cells (fill, decap and tap cells and macros excluded)")
    lines.append(f"spare_report: band between the macro rows from y = {band[0]:.2f} to {band[1]:.2f} um, "
                 f"channels elsewhere outside the regions")
    passes = [
        ("spare_cells", f"{len(spares)} spare cells"),
        ("spare_kinds", f"every spare of one of {len(KINDS)} known kinds"),
        ("spare_masters", "every spare on a master of its kind"),
        ("spare_flavour", f"every spare on an LVT cell ({SPARE_FLAVOUR})"),
        ("spare_clocks", spare_note),
        ("register_clocks", f"functional registers {register_note}"),
        ("placement", "every standard cell placed"),
    ]
    if args.used:
        return metal_report(args, lines, failures, passes, region_names, spares, left, taken, used,
                            functional + taken, figures, len(clusters))

    # Inventory by kind, clock and region
    lines += ["", "Inventory", ""]
    lines += inventory_lines(spares, spares, region_names)
    listing_start = len(lines)
    lines += listing_lines(spares)
    listing = (listing_start, len(lines))

    lines += check_lines(failures, passes)

    # Reach per region
    lines += ["", f"Reach per region, functional cell to the nearest spare, at most {args.limit_um:.1f} um", ""]
    width = max([len("worst functional cell")] + [len(figure["worst"].name) for figure in figures])
    header = (f"{'':<5} {'region':<9} {'target':<14} {'cells':>6} {'reach_um':>9}  "
              f"{'worst functional cell':<{width}} {'x_um':>8} {'y_um':>8}  nearest spare")
    lines += [header, "-" * len(header)]
    for figure in figures:
        worst = figure["worst"]
        lines.append(f"{'PASS' if figure['ok'] else 'FAIL':<5} {figure['region']:<9} {figure['target']:<14} "
                     f"{figure['cells']:>6} {figure['reach']:>9.2f}  {worst.name:<{width}} {worst.x:>8.2f} "
                     f"{worst.y:>8.2f}  {figure['spare']}")
    empty = [name for name in region_names if not any(figure["region"] == name for figure in figures)]
    for name in empty:
        lines.append(f"NOTE  {name:<9} no functional cell")

    over = [figure for figure in figures if not figure["ok"]]
    if not figures:
        failures.append(("reach", "no reach figure"))
    if failures or over:
        reasons = [name for name, _ in failures]
        if over:
            where = sorted({figure["region"] for figure in over}, key=region_names.index)
            reasons.append(f"{len(over)} of {len(figures)} reach figures above {args.limit_um:.1f} um "
                           f"in {', '.join(where)}")
        write_report(args, lines, f"spare_report: FAIL, {'; '.join(reasons)}", listing)
        return 1
    write_report(args, lines, f"spare_report: PASS, {len(clusters)} clusters, {len(spares)} cells, "
                 f"{len(figures)} reach figures within {args.limit_um:.1f} um", listing)
    return 0


# ----------------------------------------------------------------
# Report after a fix in metal
# ----------------------------------------------------------------

# Reach after a fix is reported, not held to the limit, and the limit
# only picks the registers that lie beyond it from every spare flop
# left on their clock.
def metal_report(args, lines, failures, passes, region_names, spares, left, taken, used, functional, figures,
                 cluster_count):
    lines.append(f"spare_report: {len(taken)} spares used by the fix, {len(left)} left")

    # Spares used
    lines += ["", "Spares used", ""]
    header = f"{'instance':<22} {'kind':<6} {'cluster':<7} {'region':<9} role"
    lines += [header, "-" * len(header)]
    for cell in sorted(taken, key=lambda cell: cell.name):
        lines.append(f"{cell.name:<22} {cell.kind or 'unknown':<6} {cell.cluster:<7} {cell.region:<9} "
                     f"{used[cell.name]}")
    if not taken:
        lines.append("none")

    # Spares left by kind, clock and region
    lines += ["", "Spares left", ""]
    lines += inventory_lines(spares, left, region_names)
    listing_start = len(lines)
    lines += listing_lines(left)
    listing = (listing_start, len(lines))

    lines += check_lines(failures, passes + [
        ("used_list", f"{len(used)} spares in {args.used}, each of its kind and cluster"),
        ("used_connected", "every used spare with an input off the tie nets"),
        ("left_tied", "every spare left with its inputs on tie nets and its outputs open"),
    ])

    # Reach of the spares left
    lines += ["", "Reach per region of the spares left, functional cell (used spares included) to the "
              "nearest spare left", ""]
    width = max([len("worst functional cell")] + [len(figure["worst"].name) for figure in figures])
    header = (f"{'region':<9} {'target':<14} {'cells':>6} {'reach_um':>9}  "
              f"{'worst functional cell':<{width}} {'x_um':>8} {'y_um':>8}  nearest spare")
    lines += [header, "-" * len(header)]
    for figure in figures:
        worst = figure["worst"]
        lines.append(f"{figure['region']:<9} {figure['target']:<14} {figure['cells']:>6} {figure['reach']:>9.2f}  "
                     f"{worst.name:<{width}} {worst.x:>8.2f} {worst.y:>8.2f}  {figure['spare']}")
    empty = [name for name in region_names if not any(figure["region"] == name for figure in figures)]
    for name in empty:
        lines.append(f"NOTE  {name:<9} no functional cell")

    # Registers beyond the limit
    # A used spare flop is named with the register that it has become.
    distant = distant_registers(left, functional, args.limit_um)
    names = [cell.name + (f" ({used[cell.name]})" if cell.name in used else "") for cell, *_ in distant]
    lines += ["", f"Registers beyond {args.limit_um:.1f} um of every spare flop left on their clock", ""]
    width = max([len("register")] + [len(name) for name in names])
    header = f"{'register':<{width}} {'clock':<9} {'region':<9} {'distance_um':>11}  nearest spare flop"
    lines += [header, "-" * len(header)]
    for name, (cell, clock, distance, flop) in zip(names, distant):
        lines.append(f"{name:<{width}} {clock:<9} {cell.region:<9} {distance:>11.2f}  {flop}")
    if not distant:
        lines.append("none")

    if not figures:
        failures.append(("reach", "no reach figure"))
    if failures:
        write_report(args, lines, f"spare_report: FAIL, {'; '.join(name for name, _ in failures)}", listing)
        return 1
    write_report(args, lines, f"spare_report: PASS, {cluster_count} clusters, {len(taken)} spares used, "
                 f"{len(left)} left, {len(figures)} reach figures, {len(distant)} registers beyond "
                 f"{args.limit_um:.1f} um of a spare flop on their clock", listing)
    return 0


# ----------------------------------------------------------------
# Copy without the clusters of one region
# ----------------------------------------------------------------

def drop_region(args):
    dump = read_dump(args.dump)
    regions = read_regions(args.regions)
    if args.drop_region not in regions:
        raise ReportError(f"no region {args.drop_region} in {args.regions}")
    cells = dump["cells"]
    assign_regions(cells, regions, band_limits(dump))
    clusters = sorted({SPARE_NAME.match(cell.name).group(1) for cell in cells
                       if SPARE_NAME.match(cell.name) and cell.region == args.drop_region})
    if not clusters:
        raise ReportError(f"no spare cluster in region {args.drop_region}")
    dropped = {cell.name for cell in cells
               if SPARE_NAME.match(cell.name) and SPARE_NAME.match(cell.name).group(1) in clusters}
    tie_nets = {f"spare_{cluster}_{tie}" for cluster in clusters for tie in ("low", "high")}

    try:
        with open(args.def_file) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise ReportError(f"no DEF {args.def_file} ({error.strerror})")

    # Statements of COMPONENTS and NETS may run over several lines and
    # end at the first line that closes with a semicolon.
    output = []
    section = ""
    header = {}
    counts = Counter()
    skipping = False
    for line in lines:
        stripped = line.strip()
        words = stripped.split()
        if words and words[0] in ("COMPONENTS", "NETS", "SPECIALNETS") and not section:
            section = words[0]
            header[section] = len(output)
            output.append(line)
            continue
        if words[:2] == ["END", section] and section:
            section = ""
            output.append(line)
            continue
        if section in ("COMPONENTS", "NETS"):
            if stripped.startswith("- "):
                name = words[1]
                skipping = name in dropped if section == "COMPONENTS" else name in tie_nets
                if not skipping:
                    counts[section] += 1
            if not skipping:
                if section == "NETS" and "spare_" in line:
                    line = PIN_REFERENCE.sub(lambda match: "" if match.group(1) in dropped else match.group(0), line)
                    if not line.strip():
                        continue
                output.append(line)
            if stripped.endswith(";"):
                skipping = False
            continue
        output.append(line)
    for section, index in header.items():
        if section in counts:
            output[index] = re.sub(r"\d+", str(counts[section]), output[index], count=1)
    if "COMPONENTS" not in header or "NETS" not in header:
        raise ReportError(f"no COMPONENTS or NETS section in {args.def_file}")

    with open(args.copy, "w") as handle:
        handle.write("\n".join(output) + "\n")
    print(f"spare_report: {args.copy} without {len(clusters)} clusters of {args.drop_region} "
          f"({len(dropped)} cells, {len(tie_nets)} tie nets)")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Spare-cell inventory and reach of a layout")
    parser.add_argument("--dump", required=True, help="cell dump written by spare_report.tcl")
    parser.add_argument("--regions", required=True, help="floorplan DEF with the REGIONS section")
    parser.add_argument("--out", help="report file")
    parser.add_argument("--limit-um", type=float, default=LIMIT_UM)
    parser.add_argument("--used", help="used list of a fix in metal, for the report after the fix")
    parser.add_argument("--drop-region", help="write a copy of --def without the spare clusters of this region")
    parser.add_argument("--def", dest="def_file", help="layout DEF to copy")
    parser.add_argument("--copy", help="DEF copy to write")
    args = parser.parse_args()
    if args.drop_region:
        if not args.def_file or not args.copy:
            parser.error("--drop-region needs --def and --copy")
        try:
            return drop_region(args)
        except ReportError as error:
            print(f"spare_report: FAIL, {error}")
            return 1
    return report(args)


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception:
        traceback.print_exc()
        print("spare_report: FAIL, internal error")
        sys.exit(1)
