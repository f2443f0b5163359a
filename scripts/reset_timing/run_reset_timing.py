#!/usr/bin/env python3
# ----------------------------------------------------------------
# run_reset_timing.py
# Runs and judges the timed AXI4-Lite reset sweep
# ----------------------------------------------------------------

import argparse
import bisect
import csv
import fnmatch
import os
import re
import shlex
import subprocess
import sys
import time

# SDF triple taken at each corner
DELAYS = {"slow": "max", "fast": "min"}

OFFSET_LINE = re.compile(r"^RESET-TIMING (\w+) offset (-?\d+) ps (ok|FAIL) run (\d+) to (\d+) ps E (\d+) ps"
                         r"(?:, (not taken|SUSPEND 0x\w+))?(?:: (.*))?$")
BENCH_LINE = re.compile(r"^RESET-TIMING BENCH (PASS|FAIL)")
REPORT_COLUMNS = ("t", "instance", "check", "t_ref", "t_event", "limit")
SHOWN = 40

# Outcomes of the word on E
SUSPEND_SET = "SUSPEND 0x103"
SUSPEND_CLEAR = "SUSPEND 0x000"
NOT_TAKEN = "not taken"


def fail(message):
    print(f"RESET-TIMING FAIL: {message}")
    sys.exit(1)


def read_violations(path, ignored):
    try:
        with open(path, newline="") as handle:
            rows = list(csv.reader(handle, delimiter="\t"))
    except OSError as error:
        fail(f"no timing-check report {path}: {error}")
    if not rows or any(column not in rows[0] for column in REPORT_COLUMNS):
        fail(f"timing-check report {path} has no header with {', '.join(REPORT_COLUMNS)}")
    index = {name: rows[0].index(name) for name in REPORT_COLUMNS}
    violations = []
    skipped = 0
    for row in rows[1:]:
        if not row:
            continue
        try:
            entry = {name: row[index[name]] for name in REPORT_COLUMNS}
            entry["t"] = int(entry["t"])
        except (IndexError, ValueError):
            fail(f"unreadable row in {path}: {' '.join(row)}")
        entry["instance"] = re.sub(r"^reset_timing_tb\.dut\.", "", entry["instance"])
        if any(fnmatch.fnmatchcase(entry["instance"], pattern) for pattern in ignored):
            skipped += 1
            continue
        violations.append(entry)
    return violations, skipped


def read_results(log, status, corner):
    results = []
    bench = None
    with open(log, errors="replace") as handle:
        for line in handle:
            line = line.rstrip("\n")
            match = OFFSET_LINE.match(line)
            if match:
                results.append({
                    "case": match.group(1), "offset": int(match.group(2)), "ok": match.group(3) == "ok",
                    "start": int(match.group(4)), "end": int(match.group(5)), "edge": int(match.group(6)),
                    "outcome": match.group(7) or "", "why": [match.group(8)] if match.group(8) else []})
            elif BENCH_LINE.match(line):
                bench = BENCH_LINE.match(line).group(1)
    if bench is None:
        fail(f"{corner} corner: the bench did not finish (exit {status}), log {log}")
    if (bench == "PASS") != (status == 0):
        fail(f"{corner} corner: bench {bench} with exit {status}, log {log}")
    return results, bench == "PASS"


def main():
    parser = argparse.ArgumentParser(description="Timed sweep of rst_axi_n against a gateway message")
    parser.add_argument("--corner", required=True, choices=sorted(DELAYS))
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--sdf", required=True)
    parser.add_argument("--sram-model", required=True)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--first-ps", type=int, default=-7500)
    parser.add_argument("--last-ps", type=int, default=500)
    parser.add_argument("--step-ps", type=int, default=5)
    parser.add_argument("--cases", default="both", choices=["both", "retail", "add"])
    parser.add_argument("--jobs", type=int, default=1, help="simulator runs side by side, each on a part of the offsets")
    parser.add_argument("--ignore", action="append", default=[],
                        help="instance pattern whose violations do not count, default u_*reset.first_stage*")
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()
    ignored = args.ignore or ["u_*reset.first_stage*"]

    # Inputs
    command = os.environ.get("TIMING_SIM_CMD", "")
    if not command:
        fail("TIMING_SIM_CMD is not set")
    for path in (args.netlist, args.sdf, args.sram_model, args.cells, args.bench):
        if not os.path.isfile(path):
            fail(f"missing {path}")
    if args.step_ps <= 0 or args.last_ps < args.first_ps:
        fail(f"bad sweep {args.first_ps} to {args.last_ps} ps in steps of {args.step_ps} ps")
    if args.jobs < 1:
        fail(f"bad number of jobs {args.jobs}")
    offsets = list(range(args.first_ps, args.last_ps + 1, args.step_ps))
    cases = ["retail", "add"] if args.cases == "both" else [args.cases]

    # Parts, each a run of its own over consecutive offsets
    out = os.path.join(args.out, args.corner)
    os.makedirs(out, exist_ok=True)
    jobs = min(args.jobs, len(offsets))
    parts = []
    for number in range(jobs):
        chunk = offsets[number * len(offsets) // jobs:(number + 1) * len(offsets) // jobs]
        folder = os.path.join(out, f"part{number + 1}") if jobs > 1 else out
        os.makedirs(folder, exist_ok=True)
        part = {"offsets": chunk, "report": os.path.join(folder, "violations.tsv"),
                "log": os.path.join(folder, "sim.log"), "files": os.path.join(folder, "files.f")}
        if os.path.exists(part["report"]):
            os.remove(part["report"])
        with open(part["files"], "w") as handle:
            for path in (args.netlist, args.sram_model, args.cells, args.bench):
                handle.write(os.path.abspath(path) + "\n")
            handle.write(f"+first_ps={chunk[0]}\n+last_ps={chunk[-1]}\n")
            handle.write(f"+step_ps={args.step_ps}\n+cases={args.cases}\n")
            if jobs > 1:
                handle.write("+part\n")
        parts.append(part)

    # Run
    start = time.time()
    try:
        for part in parts:
            words = shlex.split(command.replace("@DELAY@", DELAYS[args.corner])
                                .replace("@SDF@", os.path.abspath(args.sdf)).replace("@REPORT@", part["report"]))
            with open(part["log"], "w") as handle:
                part["process"] = subprocess.Popen(words + [part["files"]], stdout=handle, stderr=subprocess.STDOUT)
    except OSError as error:
        for part in parts:
            if "process" in part:
                part["process"].kill()
        fail(f"cannot start the simulator: {error}")
    for part in parts:
        try:
            part["status"] = part["process"].wait(timeout=max(1, args.timeout - (time.time() - start)))
        except subprocess.TimeoutExpired:
            for other in parts:
                other["process"].kill()
                other["process"].wait()
            fail(f"{args.corner} corner: no result within {args.timeout} s, log {part['log']}")
    seconds = time.time() - start

    # Bench results and timing checks, each check counted against the
    # offset whose run it fell in
    results = []
    bench_passed = True
    skipped = 0
    outside = 0
    for part in parts:
        found, passed = read_results(part["log"], part["status"], args.corner)
        bench_passed &= passed
        expected = [(case, offset) for case in cases for offset in part["offsets"]]
        if [(result["case"], result["offset"]) for result in found] != expected:
            fail(f"{args.corner} corner: {len(found)} offset lines where {len(expected)} were due, "
                 f"log {part['log']}")
        violations, part_skipped = read_violations(part["report"], ignored)
        skipped += part_skipped
        starts = [result["start"] for result in found]
        for violation in violations:
            slot = bisect.bisect_right(starts, violation["t"]) - 1
            if slot < 0 or violation["t"] > found[slot]["end"]:
                outside += 1
                continue
            result = found[slot]
            result["ok"] = False
            at = violation["t"] - result["edge"] if result["edge"] else violation["t"] - result["start"]
            note = f"{violation['check']} on {violation['instance']} at E{at:+d} ps"
            if note not in result["why"]:
                result["why"].append(note)
        results += found
    results.sort(key=lambda result: (cases.index(result["case"]), result["offset"]))

    # Outcomes. A word passed on E must have taken a whole SUSPEND, and
    # both values must be seen in each case to show that the window
    # reaches the clear.
    counts = {case: {SUSPEND_SET: 0, SUSPEND_CLEAR: 0, NOT_TAKEN: 0} for case in cases}
    for result in results:
        if result["outcome"] in counts[result["case"]]:
            counts[result["case"]][result["outcome"]] += 1
        elif result["ok"]:
            result["ok"] = False
            result["why"].append(f"outcome '{result['outcome']}'" if result["outcome"] else "no outcome")

    # Verdict
    table = os.path.join(out, "offsets.txt")
    failed = [result for result in results if not result["ok"]]
    with open(table, "w") as handle:
        for result in results:
            handle.write(f"{result['case']:6s} {result['offset']:6d} ps  {'ok' if result['ok'] else 'FAIL':4s}"
                         f"  {result['outcome']:13s}  {'; '.join(result['why'])}".rstrip() + "\n")
    for result in failed[:SHOWN]:
        print(f"{args.corner} {result['case']} offset {result['offset']} ps: {'; '.join(result['why'])}")
    if len(failed) > SHOWN:
        print(f"... {len(failed) - SHOWN} more failing offsets in {table}")
    missed = []
    for case in cases:
        count = counts[case]
        print(f"{args.corner} {case}: {SUSPEND_SET} at {count[SUSPEND_SET]} offsets, "
              f"{SUSPEND_CLEAR} at {count[SUSPEND_CLEAR]}, {NOT_TAKEN} at {count[NOT_TAKEN]}")
        missed += [f"{case} never took {value}" for value in (SUSPEND_SET, SUSPEND_CLEAR) if not count[value]]

    sweep = (f"{args.corner} corner, {' and '.join(cases)}, {args.first_ps} to {args.last_ps} ps "
             f"in {args.step_ps} ps steps, {jobs} job{'s' if jobs > 1 else ''}, {seconds:.0f} s")
    if skipped:
        sweep += f", {skipped} first-stage violations not counted"
    if outside:
        fail(f"{outside} timing-check violations outside every offset's run ({sweep})")
    if failed:
        fail(f"{len(failed)} of {len(results)} offsets ({sweep})")
    if missed:
        fail(f"{', '.join(missed)}, so the window does not reach the clear ({sweep})")
    if not bench_passed:
        fail(f"the bench failed where no offset did ({sweep})")
    print(f"RESET-TIMING PASS: {len(results)} offsets ({sweep})")


if __name__ == "__main__":
    main()
