#!/usr/bin/env bash
# Four-state power-up reset simulation of the synthesized netlist and the RTL (Icarus)
set -uo pipefail
cd "$(dirname "$0")/.."

netlist=${RESET_NETLIST:-build/flow/synth.v}
with_rtl=${RESET_RTL:-1}
extra_models=${RESET_MODELS:-}
folder=${RESET_FOLDER:-build/checks/reset}
export PLATFORM_DIR=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}

mkdir -p "$folder"
results=$folder/results.txt
rm -f "$results" "$folder"/*.vvp "$folder"/*.sim.log
touch "$results"

finish() {
  cat "$results"
  local passed failed
  passed=$(grep -c '^PASS' "$results")
  failed=$(grep -c '^FAIL' "$results")
  echo "reset check: $passed passed, $failed failed"
  [ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
  exit
}

# One compile and run; the bench prints its own items
simulate() {
  local label=$1
  shift
  if ! iverilog -g2012 -o "$folder/$label.vvp" -s reset_tb "$@" tb/reset_tb.sv > "$folder/$label.compile.log" 2>&1; then
    echo "FAIL ${label}_bench: Icarus failed to compile, see $folder/$label.compile.log" >> "$results"
    return
  fi
  timeout 600 vvp -n "$folder/$label.vvp" +label="$label" > "$folder/$label.sim.log" 2>&1
  local status=$?
  grep -E '^(PASS|FAIL) ' "$folder/$label.sim.log" >> "$results"
  if [ "$status" -ne 0 ] || ! grep -q '^reset bench: ' "$folder/$label.sim.log"; then
    echo "FAIL ${label}_bench: the simulation ended without its summary (exit $status), see $folder/$label.sim.log" >> "$results"
  fi
}

# Netlist with the kit's cells from Liberty
# A placed netlist also needs empty modules for its taps (RESET_MODELS, as written by the scan check).
if [ ! -s "$netlist" ]; then
  echo "FAIL netlist_bench: $netlist does not exist" >> "$results"
elif ! CELL_MODELS=$folder/cells.v yosys -q -c scripts/cell_models.tcl > "$folder/cells.log" 2>&1; then
  echo "FAIL cell_models: yosys failed, see $folder/cells.log" >> "$results"
else
  # shellcheck disable=SC2086
  simulate netlist "$folder/cells.v" $extra_models tb/macros/*.v "$netlist"
fi

# RTL
if [ "$with_rtl" = 1 ]; then
  rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || rtl=""
  if [ -z "$rtl" ]; then
    echo "FAIL rtl_bench: no RTL files in design.json" >> "$results"
  else
    # shellcheck disable=SC2086
    simulate rtl tb/macros/*.v $rtl
  fi
fi
finish
