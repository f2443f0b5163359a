#!/usr/bin/env python3
# ----------------------------------------------------------------
# scan_shift.py
# Scan chain flush simulation of a stitched netlist
# ----------------------------------------------------------------

import argparse
import glob
import json
import os
import shlex
import subprocess
import sys
import time
import traceback

# No bytecode cache beside the sources
sys.dont_write_bytecode = True

import scan_netlist  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))

SEGMENT_NAMES = ["all 0", "all 1", "alternating", "walking 1", "random"]
SEGMENT_MARGIN = 64


class CheckError(Exception):
    pass


# ================================================================
# Inputs
# ================================================================

def newest(*patterns):
    found = [path for pattern in patterns for path in glob.glob(pattern) if os.path.isfile(path)]
    return max(found, key=os.path.getmtime) if found else None


def read_report(path, chains):
    """Flops and lockup latches of each chain from the stitching report.

    The report is a table whose header names at least the columns chain
    and flops, and optionally lockups, with one row a chain.
    """
    try:
        with open(path) as source:
            lines = source.read().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read the stitching report {path}: {error}")

    columns = None
    rows = {}
    for line in lines:
        words = line.split()
        if "chain" in words and "flops" in words:
            columns = {name: words.index(name) for name in ("chain", "flops", "lockups") if name in words}
            continue
        if columns is None or len(words) <= max(columns.values()):
            continue
        values = {name: words[index] for name, index in columns.items()}
        if not all(value.isdigit() for value in values.values()):
            continue
        rows[int(values["chain"])] = (int(values["flops"]),
                                      int(values["lockups"]) if "lockups" in values else None)

    if columns is None:
        raise CheckError(f"the stitching report {path} has no header with chain and flops")
    missing = [chain for chain in range(chains) if chain not in rows]
    if missing:
        raise CheckError(f"the stitching report {path} gives no row for chain "
                         f"{', '.join(map(str, missing))}")
    return rows


# ================================================================
# Simulation
# ================================================================

def run_simulation(netlist_path, out_dir, segment, time_limit):
    command = os.environ.get("SCAN_SIM_CMD", "").strip()
    if not command:
        raise CheckError("SCAN_SIM_CMD is not set")

    models = os.path.join(out_dir, "cells", "asap7_cells.v")
    made = subprocess.run([sys.executable, os.path.join(HERE, "cell_models.py"),
                           "--output-delay", "0.05", models],
                          capture_output=True, text=True)
    if made.returncode != 0:
        raise CheckError("no cell models: " + (made.stderr or made.stdout).strip())

    sram_model = os.path.join(ROOT, "models", "fakeram_256x64.v")
    bench = os.path.join(HERE, "scan_tb.sv")
    for path in (sram_model, bench):
        if not os.path.isfile(path):
            raise CheckError(f"missing {path}")

    file_list = os.path.join(out_dir, "scan_sim.f")
    with open(file_list, "w") as listing:
        listing.write("\n".join([os.path.realpath(netlist_path), sram_model,
                                 models, bench, f"+segment={segment}"]) + "\n")

    log_path = os.path.join(out_dir, "scan_sim.log")
    start = time.time()
    try:
        with open(log_path, "w") as log:
            status = subprocess.run(shlex.split(command) + [file_list], stdout=log,
                                    stderr=subprocess.STDOUT, timeout=time_limit).returncode
    except subprocess.TimeoutExpired:
        raise CheckError(f"the simulation gave no result within {time_limit} s (log {log_path})")
    seconds = time.time() - start

    with open(log_path) as log:
        lines = log.read().splitlines()
    if status != 0 or not any(line.startswith("SCAN-TB DONE") for line in lines):
        tail = "\n".join(lines[-10:])
        raise CheckError(f"the simulation failed (exit {status}, log {log_path}):\n{tail}")
    return lines, seconds


def read_samples(lines, chains):
    driven = []
    seen = []
    for line in lines:
        if not line.startswith("S "):
            continue
        fields = line.split()
        if len(fields) != 4 or int(fields[1]) != len(driven):
            raise CheckError(f"unexpected sample line: {line}")
        driven.append(fields[2][::-1])
        seen.append(fields[3].lower()[::-1])
    if not driven:
        raise CheckError("the simulation printed no samples")
    return [[row[chain] for row in driven] for chain in range(chains)], \
           [[row[chain] for row in seen] for chain in range(chains)]


def measure(driven, seen, segment):
    """Length and inversion of one chain from its flush, with the first mismatch."""
    result = {"length": None, "inverted": None, "mismatches": 0, "first_mismatch": None}

    settled = seen[segment - 1]
    if settled not in "01":
        result["fault"] = f"scan_out is {settled} after {segment} cycles of all 0"
        return result
    inverted = settled == "1"
    result["inverted"] = inverted

    step = next((cycle for cycle in range(segment, 2 * segment) if seen[cycle] != settled), None)
    if step is None:
        result["fault"] = f"the all-1 pattern never reached scan_out within {segment} cycles"
        return result
    length = step - segment
    result["length"] = length

    for cycle in range(length, len(seen)):
        expected = driven[cycle - length]
        if inverted:
            expected = "1" if expected == "0" else "0"
        if seen[cycle] != expected:
            result["mismatches"] += 1
            if result["first_mismatch"] is None:
                part = SEGMENT_NAMES[min((cycle - length) // segment, len(SEGMENT_NAMES) - 1)]
                result["first_mismatch"] = (f"cycle {cycle}: {seen[cycle]} where {expected} "
                                            f"was shifted in ({part})")
    if result["mismatches"]:
        result["fault"] = (f"{result['mismatches']} bits differ from the input delayed by "
                           f"{length}, first at {result['first_mismatch']}")
    return result


# ================================================================
# Check
# ================================================================

def netlist_from_def(def_path, out_dir, time_limit):
    """Verilog written by OpenROAD from a placed DEF, with the kit's LEFs."""
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    lefs = [os.path.join(platform, "lef", name) for name in (
        "asap7_tech_1x_201209.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
        "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x64.lef")]
    netlist_path = os.path.join(out_dir, os.path.basename(def_path)[:-4] + ".v")
    script = os.path.join(out_dir, "write_netlist.tcl")
    with open(script, "w") as commands:
        commands.writelines(f"read_lef {lef}\n" for lef in lefs)
        commands.write(f"read_def {os.path.realpath(def_path)}\n")
        commands.write(f"write_verilog {netlist_path}\n")

    log_path = os.path.join(out_dir, "write_netlist.log")
    command = shlex.split(os.environ.get("OPENROAD_CMD", "openroad")) + \
        ["-no_init", "-exit", "-threads", "1", script]
    try:
        with open(log_path, "w") as log:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=time_limit).returncode
    except (OSError, subprocess.TimeoutExpired) as error:
        raise CheckError(f"no netlist written from {def_path}: {error}")
    if status != 0 or not os.path.isfile(netlist_path):
        raise CheckError(f"no netlist written from {def_path} (exit {status}, log {log_path})")
    return netlist_path


def check(args):
    layout = os.path.join(ROOT, "build", "pnr")
    source = args.netlist or newest(os.path.join(layout, "*.v"), os.path.join(layout, "*.def"))
    if not source or not os.path.isfile(source):
        raise CheckError(f"no stitched netlist ({args.netlist or 'build/pnr/*.v or *.def'} not found)")
    print(f"scan-sim layout {os.path.relpath(source, ROOT)}")

    report_path = args.report or os.path.join(layout, "reports", "scan_chains.rpt")
    reported = read_report(report_path, args.chains)
    print(f"scan-sim stitching report {os.path.relpath(report_path, ROOT)}")

    os.makedirs(args.out, exist_ok=True)
    netlist_path = source
    if source.endswith(".def"):
        netlist_path = netlist_from_def(source, args.out, args.time_limit)

    try:
        netlist = scan_netlist.read_netlist(netlist_path, args.top)
        traced, unchained, plain = scan_netlist.trace_chains(netlist, args.chains)
    except scan_netlist.NetlistError as error:
        raise CheckError(str(error))
    used = None
    if args.used_spares:
        try:
            used = scan_netlist.used_spares.read_used_spares(
                args.used_spares, {instance.name for instance in netlist.instances})
        except scan_netlist.used_spares.ListError as error:
            raise CheckError(str(error))
    kinds, clusters, spare_flops, spare_faults, used_kinds = scan_netlist.spare_cells(netlist, used)
    unchained = [name for name in unchained if name not in spare_flops]
    scan_flops = sum(1 for instance in netlist.instances
                     if scan_netlist.SCAN_FLOP.match(instance.master) and instance.name not in spare_flops)
    print(f"scan-sim {len(netlist.instances)} instances, {scan_flops} scan flops, "
          f"{len(plain)} flops without scan")
    if kinds or spare_faults:
        print(f"scan-sim spares {sum(kinds.values())} in {clusters} clusters ("
              + ", ".join(f"{kinds[kind]} {kind}" for kind in scan_netlist.SPARE_KINDS if kind in kinds) + ")")
        print(f"scan-sim spare flops {len(spare_flops)} on tie-low nets and on no chain")
    else:
        print("scan-sim spares none present")

    # Used spare flops: on a chain, with SE on the scan enable
    if used is not None:
        print(f"scan-sim used spares {sum(used_kinds.values())} listed in {args.used_spares} ("
              + ", ".join(f"{used_kinds[kind]} {kind}" for kind in scan_netlist.SPARE_KINDS if kind in used_kinds)
              + ")")
        chain_of = {name: trace["chain"] for trace in traced for name in trace["flops"]}
        try:
            enable = scan_netlist.scan_enable_nets(netlist)
        except scan_netlist.NetlistError as error:
            raise CheckError(str(error))
        pins = {instance.name: instance.pins for instance in netlist.instances}
        placed = []
        for name, (kind, _, role) in sorted(used.items()):
            if kind != "flop":
                continue
            enable_net = pins[name].get("SE")
            if name not in chain_of:
                spare_faults.append(f"used spare flop {name} ({role}) is on no chain")
            elif enable_net is None or netlist.find(enable_net) not in enable:
                spare_faults.append(f"used spare flop {name} ({role}) has SE on {enable_net or 'no net'}, "
                                    "not on the scan enable")
            else:
                placed.append(f"{name} chain {chain_of[name]}")
        print(f"scan-sim used spare flops {len(placed)} on chains with SE on the scan enable"
              + (f" ({', '.join(placed)})" if placed else ""))

    longest = max([len(chain["flops"]) for chain in traced] + [row[0] for row in reported.values()] +
                  [-(-scan_flops // args.chains)])
    segment = longest + SEGMENT_MARGIN
    lines, seconds = run_simulation(netlist_path, args.out, segment, args.time_limit)
    driven, seen = read_samples(lines, args.chains)
    print(f"scan-sim flushed {len(driven[0])} cycles in {seconds:.1f} s")

    faults = list(spare_faults)
    rows = []
    for chain in range(args.chains):
        measured = measure(driven[chain], seen[chain], segment)
        trace = traced[chain]
        row = {"chain": chain, "flushed": measured["length"], "inverted": measured["inverted"],
               "traced": len(trace["flops"]), "latches": len(trace["latches"]),
               "traced_inverted": trace["inverted"], "reported": reported[chain][0],
               "reported_latches": reported[chain][1],
               "mismatches": measured["mismatches"]}
        rows.append(row)
        if measured.get("fault"):
            faults.append(f"chain {chain}: {measured['fault']}")
        if trace["fault"]:
            faults.append(f"chain {chain}: trace stops, {trace['fault']}")
        if measured["length"] is not None:
            if measured["length"] != reported[chain][0]:
                faults.append(f"chain {chain}: flushed length {measured['length']}, "
                              f"stitching report {reported[chain][0]}")
            if trace["fault"] is None and measured["length"] != len(trace["flops"]):
                faults.append(f"chain {chain}: flushed length {measured['length']}, "
                              f"{len(trace['flops'])} flops traced")
            if trace["fault"] is None and measured["inverted"] != trace["inverted"]:
                faults.append(f"chain {chain}: flush {'inverts' if measured['inverted'] else 'keeps'} "
                              f"the data, the traced cells {'invert' if trace['inverted'] else 'keep'} it")

    for row in rows:
        if row["reported_latches"] is not None and not traced[row["chain"]]["fault"] \
                and row["reported_latches"] != row["latches"]:
            faults.append(f"chain {row['chain']}: {row['latches']} lockup latches traced, "
                          f"stitching report {row['reported_latches']}")

    lengths = [row["flushed"] for row in rows if row["flushed"] is not None]
    if len(lengths) == args.chains and max(lengths) - min(lengths) > 1:
        faults.append(f"chains are not balanced within one flop ({min(lengths)} to {max(lengths)})")
    if unchained:
        faults.append(f"{len(unchained)} scan flops are on no chain (first {unchained[0]})")
    chained = sum(len(chain["flops"]) for chain in traced)
    if not any(trace["fault"] for trace in traced) and chained != scan_flops:
        faults.append(f"{chained} flops on chains, {scan_flops} scan flops in the netlist")

    print()
    print(f"{'chain':>5}  {'flushed':>7}  {'reported':>8}  {'traced':>6}  {'latches':>7}  "
          f"{'inverts':>7}  {'mismatches':>10}")
    for row in rows:
        flushed = "-" if row["flushed"] is None else row["flushed"]
        inverts = "-" if row["inverted"] is None else ("yes" if row["inverted"] else "no")
        print(f"{row['chain']:>5}  {flushed:>7}  {row['reported']:>8}  {row['traced']:>6}  "
              f"{row['latches']:>7}  {inverts:>7}  {row['mismatches']:>10}")
    print()

    with open(os.path.join(args.out, "scan_sim.json"), "w") as record:
        summary = {"netlist": netlist_path, "report": report_path, "segment": segment,
                   "seconds": round(seconds, 1), "chains": rows, "faults": faults,
                   "flops_without_scan": plain, "spares": kinds,
                   "spare_flops": sorted(spare_flops)}
        if used is not None:
            summary["used_spares"] = sorted(used)
        json.dump(summary, record, indent=2)
    return faults, lengths


def main():
    parser = argparse.ArgumentParser(description="Scan chain flush of a stitched netlist")
    parser.add_argument("--netlist", help="stitched netlist or DEF (default: newest under build/pnr)")
    parser.add_argument("--report", help="stitching report (default: build/pnr/reports/scan_chains.rpt)")
    parser.add_argument("--top", default="umtata_rpi")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "checks", "scan_sim"))
    parser.add_argument("--time-limit", type=int, default=300)
    parser.add_argument("--used-spares", help="list of the spare cells that a fix in metal uses")
    args = parser.parse_args()

    try:
        faults, lengths = check(args)
    except CheckError as error:
        print(f"SCAN-SIM FAIL: {error}")
        return 1
    except Exception as error:
        traceback.print_exc()
        print(f"SCAN-SIM FAIL: the check stopped ({type(error).__name__}: {error})")
        return 1
    for fault in faults:
        print(f"scan-sim error: {fault}")
    if faults:
        print(f"SCAN-SIM FAIL: {len(faults)} faults in {args.chains} chains")
        return 1
    print(f"SCAN-SIM PASS: {args.chains} chains flushed, {min(lengths)} to {max(lengths)} flops, "
          "each equal to its stitched length")
    return 0


if __name__ == "__main__":
    sys.exit(main())
