#!/usr/bin/env bash
# Clock tree figures of a database at the slow and the fast corner
set -uo pipefail
cd "$(dirname "$0")/.."

export CLOCK_DB=${CLOCK_DB:-build/flow/cts.odb}
export PLATFORM_DIR=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
folder=${CLOCK_FOLDER:-build/checks/clock}
threads=${THREADS:-4}
mkdir -p "$folder"
results=$folder/results.txt
rm -f "$results"
touch "$results"

# Extracted parasitics are used where the final stage wrote them, else the placement estimate.
for corner in ss ff; do
  spef=""
  if [ "$(basename "$CLOCK_DB")" = final.odb ] && [ -s "$(dirname "$CLOCK_DB")/final_$corner.spef" ]; then
    spef=$(dirname "$CLOCK_DB")/final_$corner.spef
  fi
  CLOCK_CORNER=$corner CLOCK_SPEF=$spef timeout 1200 openroad -no_init -exit -threads "$threads" scripts/check_clock.tcl \
    > "$folder/$corner.log" 2>&1
  status=$?
  grep -E '^(PASS|FAIL|INFO) ' "$folder/$corner.log" >> "$results"
  if [ "$status" -ne 0 ] && ! grep -q '^FAIL ' "$folder/$corner.log"; then
    echo "FAIL clock_$corner: OpenROAD ended with exit $status, see $folder/$corner.log" >> "$results"
  elif ! grep -q '^clock check' "$folder/$corner.log"; then
    echo "FAIL clock_$corner: no summary, see $folder/$corner.log" >> "$results"
  fi
done

cat "$results"
passed=$(grep -c '^PASS' "$results")
failed=$(grep -c '^FAIL' "$results")
echo "clock check: $passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
