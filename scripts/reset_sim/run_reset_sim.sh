#!/usr/bin/env bash
# ----------------------------------------------------------------
# run_reset_sim.sh
# Runs the four-state reset testbench
# ----------------------------------------------------------------

# Usage: run_reset_sim.sh OUT_DIR [NETLIST ...]
# RESET_SIM_CMD holds the simulator command, which takes a file list
# as its last argument, and comes from the make include.
# RESET_SIM_DESIGN names another design description, whose RTL paths
# are taken from its own folder, and RESET_SIM_PLUSARGS adds plusargs
# to every run.

set -u

out_dir=${1:?usage: run_reset_sim.sh OUT_DIR [NETLIST ...]}
shift
netlists=("$@")

root=$(cd "$(dirname "$0")/../.." && pwd)
time_limit=${RESET_SIM_TIMEOUT:-300}

verdict=""

fail() {
  verdict=FAIL
  echo "RESET-SIM FAIL: $*"
  exit 1
}

trap '[ -n "$verdict" ] || echo "RESET-SIM FAIL: the runner stopped"' EXIT

[ -n "${RESET_SIM_CMD:-}" ] || fail "RESET_SIM_CMD is not set"

# ================================================================
# Inputs
# ================================================================

mkdir -p "$out_dir" || fail "cannot make $out_dir"
out_dir=$(cd "$out_dir" && pwd)

description=${RESET_SIM_DESIGN:-$root/design.json}
rtl_files=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' \
  "$description") || fail "cannot read the RTL list of ${RESET_SIM_DESIGN:-design.json}"
description_root=$(cd "$(dirname "$description")" && pwd)
plusargs=${RESET_SIM_PLUSARGS:-}

python3 "$root/scripts/scan_shift/cell_models.py" --output-delay 0.05 "$out_dir/cells/asap7_cells.v" \
  > "$out_dir/cells.log" 2>&1 || { cat "$out_dir/cells.log"; fail "no cell models"; }

# The SRAM model of this check leaves every word unknown, so that only
# the reset and the flags can make the control outputs known.
sram_model=$root/tests/cases/reset_sim/fakeram_256x64.v
bench=$root/scripts/reset_sim/reset_tb.sv

for file in "$sram_model" "$bench"; do
  [ -f "$file" ] || fail "missing $file"
done

designs=(rtl)
printf '%s\n' $rtl_files | sed "s|^|$description_root/|" > "$out_dir/rtl.files"

for netlist in "${netlists[@]}"; do
  [ -f "$netlist" ] || fail "missing netlist $netlist"
  name=$(basename "$(dirname "$(realpath "$netlist")")")_$(basename "$netlist" .v)
  designs+=("$name")
  realpath "$netlist" > "$out_dir/$name.files"
done

# ================================================================
# Runs
# ================================================================

# Each design runs with the resets asserted just after a clk_axi rise
# (phase 0) and just after a clk_axi fall (phase 1).
failed=0
runs=0

for design in "${designs[@]}"; do
  for phase in 0 1; do
    run=$out_dir/${design}_phase$phase
    {
      cat "$out_dir/$design.files"
      echo "$sram_model"
      echo "$out_dir/cells/asap7_cells.v"
      echo "$bench"
      echo "+axi_phase=$phase"
      [ -z "$plusargs" ] || printf '%s\n' $plusargs
    } > "$run.f"

    start=$(date +%s%N)
    timeout "$time_limit" $RESET_SIM_CMD "$run.f" > "$run.log" 2>&1
    status=$?
    seconds=$(( ($(date +%s%N) - start) / 1000000 ))
    seconds=$((seconds / 1000)).$(( (seconds % 1000) / 100 ))
    runs=$((runs + 1))

    if [ $status -eq 0 ] && grep -q '^RESET-TB PASS' "$run.log"; then
      printf 'reset-sim %-28s phase %s  pass  %5s s\n' "$design" "$phase" "$seconds"
    else
      failed=$((failed + 1))
      [ $status -eq 124 ] && echo "reset-sim $design phase $phase: no result within $time_limit s"
      printf 'reset-sim %-28s phase %s  FAIL  %5s s  (exit %s, log %s)\n' \
        "$design" "$phase" "$seconds" "$status" "$run.log"
      grep -E 'RESET-TB (ERROR|FAIL)|error' "$run.log" | head -n 12
    fi
  done
done

if [ $failed -ne 0 ]; then
  fail "$failed of $runs runs failed"
fi
verdict=PASS
echo "RESET-SIM PASS: $runs runs (${designs[*]}), control outputs known after reset and through traffic"
