#!/bin/sh
# Builds counter_carry_tb with Verilator on an RTL folder (rtl by default) and runs it
set -e
cd "$(dirname "$0")/.."

rtl=${1:-rtl}
folder=${2:-build/counter_carry/design}
mkdir -p "$folder"
verilator --binary --timing -Wno-fatal -j 4 --top-module counter_carry_tb -Mdir "$folder/obj" \
  "$rtl"/*.v tb/macros/*.v tb/counter_carry_tb.sv > "$folder/build.log" 2>&1 || {
  grep -m 20 '%Error' "$folder/build.log"
  echo "counter_carry: the bench does not build, see $folder/build.log"
  exit 1
}

"$folder/obj/Vcounter_carry_tb" +period_ns=1.0 > "$folder/run.log" 2>&1 || true
grep '^FRAME_ERRORS' "$folder/run.log" || true
verdict=$(grep -m 1 'BENCH FAIL' "$folder/run.log" || grep -v '^- ' "$folder/run.log" | tail -n 1)
echo "counter_carry: $verdict"
test "$verdict" = "BENCH PASS"
