#!/usr/bin/env bash
# ----------------------------------------------------------------
# run_probe_bench.sh
# Runs the probe testbench on the RTL
# ----------------------------------------------------------------

# Usage: tb/run_probe_bench.sh OUT_DIR
# Every run of design.json and the wraps run, in Verilator on 2 threads.

set -u

out_dir=${1:?usage: run_probe_bench.sh OUT_DIR}
root=$(cd "$(dirname "$0")/.." && pwd)
time_limit=${PROBE_BENCH_TIMEOUT:-60}
jobs=${PROBE_BENCH_JOBS:-2}

verdict=""

fail() {
  verdict=FAIL
  echo "PROBE-BENCH FAIL: $*"
  exit 1
}

trap '[ -n "$verdict" ] || echo "PROBE-BENCH FAIL: the runner stopped"' EXIT

command -v verilator >/dev/null || fail "verilator is not installed"

# ================================================================
# Inputs
# ================================================================

mkdir -p "$out_dir" || fail "cannot make $out_dir"
out_dir=$(cd "$out_dir" && pwd)

python3 - "$root/design.json" "$out_dir" <<'EOF' || fail "cannot read design.json"
import json, sys
design = json.load(open(sys.argv[1]))
bench = design["bench"]
with open(sys.argv[2] + "/files", "w") as files:
    files.write("\n".join(design["files"] + bench["files"] + ["tb/umtata_rpi_probe_tb.sv"]) + "\n")
with open(sys.argv[2] + "/runs", "w") as runs:
    runs.write("\n".join(bench["plusargs"] + ["+test=wraps"]) + "\n")
with open(sys.argv[2] + "/period", "w") as period:
    period.write(str(design["clocks"][0]["period_ns"]) + "\n")
EOF

while read -r file; do
  [ -f "$root/$file" ] || fail "missing $file"
done < "$out_dir/files"

# The kit's clock gate model relies on UDPs and specify delays, so a
# plain latch and AND stand in for it here.
cat > "$out_dir/clock_gate_cell.v" <<'EOF'
module ICGx1_ASAP7_75t_R (output GCLK, input CLK, input ENA, input SE);
  reg enabled;
  always_latch if (!CLK) enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule
EOF

# ================================================================
# Build
# ================================================================

cd "$root" || fail "cannot enter $root"
mapfile -t files < "$out_dir/files"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-MULTIDRIVEN -Wno-ZERODLY -j "$jobs" -O1 \
  --top-module umtata_rpi_probe_tb --Mdir "$out_dir/obj" -o bench \
  --x-initial unique --x-assign unique \
  "$out_dir/clock_gate_cell.v" "${files[@]}" > "$out_dir/build.log" 2>&1 \
  || { tail -n 20 "$out_dir/build.log"; fail "the probe bench does not build"; }

# ================================================================
# Runs
# ================================================================

period=$(cat "$out_dir/period")
failed=0
count=0

while read -r plusargs; do
  [ -n "$plusargs" ] || continue
  name=$(echo "$plusargs" | tr -d '+' | tr ' =' '_-')
  log=$out_dir/$name.log
  start=$(date +%s%N)
  timeout "$time_limit" "$out_dir/obj/bench" +verilator+seed+1 $plusargs "+period_ns=$period" \
    > "$log" 2>&1 < /dev/null
  status=$?
  milliseconds=$(( ($(date +%s%N) - start) / 1000000 ))
  count=$((count + 1))
  if [ $status -eq 0 ] && [ "$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1)" = "BENCH PASS" ] \
     && ! grep -q 'BENCH FAIL' "$log" && grep -q '^SRAM enables judged' "$log"; then
    printf 'probe-bench %-24s pass  %5d ms  %s\n' "$plusargs" "$milliseconds" "$(grep '^SRAM enables judged' "$log")"
  else
    failed=$((failed + 1))
    [ $status -eq 124 ] && echo "probe-bench $plusargs: no result within $time_limit s"
    printf 'probe-bench %-24s FAIL  %5d ms  (exit %s, log %s)\n' "$plusargs" "$milliseconds" "$status" "$log"
    grep -E 'BENCH FAIL|%Error' "$log" | head -n 4
  fi
done < "$out_dir/runs"

[ $count -gt 0 ] || fail "no run listed"
[ $failed -eq 0 ] || fail "$failed of $count runs failed"
verdict=PASS
echo "PROBE-BENCH PASS: $count runs, SRAM enables judged in every cycle, wraps crossed"
