#!/usr/bin/env bash
# Scan shift simulation of every chain of a placed or routed database
set -uo pipefail
cd "$(dirname "$0")/.."

database=${SCAN_DB:-build/flow/place.odb}
report=${SCAN_REPORT:-build/flow/scan_chains.rpt}
folder=${SCAN_FOLDER:-build/checks/scan}
netlist=${SCAN_NETLIST:-}
export PLATFORM_DIR=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
threads=${THREADS:-4}

mkdir -p "$folder"
results=$folder/results.txt
rm -f "$results" "$folder/netlist.v" "$folder/physical.v" "$folder/chains.hex" "$folder/sim.log"
touch "$results"

finish() {
  cat "$results"
  local passed failed
  passed=$(grep -c '^PASS' "$results")
  failed=$(grep -c '^FAIL' "$results")
  echo "scan check: $passed passed, $failed failed"
  [ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
  exit
}

# Netlist and chain table
# SCAN_NETLIST replaces the database's netlist, for example by the hand-off netlist; the chain table
# still comes from the scan report and the database.
SCAN_DB=$database SCAN_REPORT=$report SCAN_FOLDER=$folder \
  openroad -no_init -exit -threads "$threads" scripts/scan_netlist.tcl > "$folder/netlist.log" 2>&1
grep -E '^(PASS|FAIL) ' "$folder/netlist.log" >> "$results"
if [ ! -s "$folder/chains.hex" ] || [ ! -s "$folder/netlist.v" ]; then
  echo "FAIL scan_netlist: no netlist or chain table from $database, see $folder/netlist.log" >> "$results"
  finish
fi
if [ -n "$netlist" ]; then
  if [ ! -s "$netlist" ]; then
    echo "FAIL scan_netlist: $netlist does not exist" >> "$results"
    finish
  fi
  cp "$netlist" "$folder/netlist.v"
fi

# Cell models
if ! CELL_MODELS=$folder/cells.v yosys -q -c scripts/cell_models.tcl > "$folder/cells.log" 2>&1; then
  echo "FAIL cell_models: yosys failed, see $folder/cells.log" >> "$results"
  finish
fi

# Bench
# Verilator is run again only when one of its inputs has changed.
sources=("$folder/cells.v" "$folder/physical.v" tb/macros/*.v "$folder/netlist.v" tb/scan_shift_tb.sv)
sha256sum "${sources[@]}" > "$folder/sources.sum.new"
if ! cmp -s "$folder/sources.sum.new" "$folder/sources.sum" || [ ! -x "$folder/obj/Vscan_shift_tb" ]; then
  rm -f "$folder/sources.sum"
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j "$threads" --top-module scan_shift_tb \
      -Mdir "$folder/obj" -CFLAGS -O1 "${sources[@]}" > "$folder/verilator.log" 2>&1; then
    echo "FAIL scan_bench: Verilator failed, see $folder/verilator.log" >> "$results"
    finish
  fi
  mv "$folder/sources.sum.new" "$folder/sources.sum"
fi

timeout 600 "$folder/obj/Vscan_shift_tb" +chains="$folder/chains.hex" > "$folder/sim.log" 2>&1
status=$?
grep -E '^(PASS|FAIL) ' "$folder/sim.log" >> "$results"
if [ "$status" -ne 0 ] || ! grep -q '^scan bench: ' "$folder/sim.log"; then
  echo "FAIL scan_bench: the simulation ended without its summary (exit $status), see $folder/sim.log" >> "$results"
fi
finish
