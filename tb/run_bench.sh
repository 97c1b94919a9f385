#!/bin/sh
# Builds the testbench with Verilator and runs one test, or every test when none is given
set -e
cd "$(dirname "$0")/.."

folder=build/bench
mkdir -p "$folder"
verilator --binary --timing -Wno-fatal -j 4 --top-module carambola_ipa_tb -Mdir "$folder/obj" \
  rtl/*.v tb/macros/*.v tb/carambola_ipa_tb.sv > "$folder/build.log" 2>&1 || {
  grep -m 20 '%Error' "$folder/build.log"
  exit 1
}

tests=${1:-"workload backpressure gaps core_reset fabric_reset registers frame_errors flat_after_busy conflicts noise late_updates review"}
if [ $# -gt 0 ]; then
  shift
fi
status=0
for test in $tests; do
  "$folder/obj/Vcarambola_ipa_tb" +test="$test" "$@" +period_ns=1.0 > "$folder/$test.log" 2>&1 || true
  verdict=$(grep -m 1 'BENCH FAIL' "$folder/$test.log" || grep -v '^- ' "$folder/$test.log" | tail -n 1)
  seconds=$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' "$folder/$test.log")
  echo "$test: $verdict (${seconds:-?} s)"
  grep '^FIGURE' "$folder/$test.log" || true
  case "$verdict" in
    "BENCH PASS") ;;
    *) status=1 ;;
  esac
done
exit $status
