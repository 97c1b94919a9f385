#!/usr/bin/env bash
# Checks run on every landing; the last line counts them.
# The steps run in three lanes side by side, since none reads what another writes: the function (sign-off
# lock, bench, coverage and mutants) after the model's tests, the FRAME_ERRORS carry benches with the
# 4,100-tile frame_carry run, and the placement checks.
# CI_THREADS (6) goes to the sign-off lanes; the placement takes the flow's own pinned count.
set -uo pipefail
cd "$(dirname "$0")/.."
python=${PYTHON:-python3}
results=build/ci
rm -rf "$results"
mkdir -p "$results"

step() {
  local name=$1
  local start=$SECONDS
  shift
  echo "== $name"
  if "$@"; then
    echo "== $name: passed, $((SECONDS - start)) s"
    echo passed > "$results/$name.result"
  else
    echo "== $name: FAILED, $((SECONDS - start)) s"
    echo failed > "$results/$name.result"
  fi
}

# The check must see a bad floorplan
floorplan_fault() {
  local name
  openroad -no_init -exit scripts/floorplan_fault.tcl > build/flow/floorplan_fault.log 2>&1 || return 1
  if CHECK_DB=build/flow/bad_place.odb openroad -no_init -exit scripts/check_floorplan.tcl > build/flow/bad_check.log 2>&1; then
    echo "the floorplan check passed a bad floorplan"
    return 1
  fi
  for name in outline_frozen macro_orientation; do
    grep -q "^FAIL $name:" build/flow/bad_check.log || { echo "the floorplan check missed $name"; return 1; }
  done
  grep -c '^FAIL' build/flow/bad_check.log
}

threads=${CI_THREADS:-6}
steps="model function frame_carry counter_carry counter_carry_fault place floorplan floorplan_fault shares reset
  scan early"

lane_function() {
  step model "$python" -m pytest -q -p no:cacheprovider tests/test_model.py
  step function signoff run signoff/carambola_ipa.toml -j "$threads" --only lock,design,bench,coverage,mutants \
    --out build/signoff-ci
}

lane_carry() {
  step frame_carry tb/run_bench.sh frame_carry
  step counter_carry make check-counter-carry
  step counter_carry_fault make check-counter-carry-fault
}

lane_layout() {
  step place env -u THREADS make place
  step floorplan make check-floorplan
  step floorplan_fault floorplan_fault
  step shares make check-shares
  step reset make check-reset
  step scan make check-scan
  step early signoff run signoff/carambola_ipa.toml -j "$threads" --early build/flow/place.odb --out build/signoff-early
}

lanes="function carry layout"
for lane in $lanes; do
  "lane_$lane" > "$results/$lane.log" 2>&1 &
done
wait
for lane in $lanes; do
  cat "$results/$lane.log"
done

# A step that left no result did not run, and counts as failed.
passed=0
failed=0
for name in $steps; do
  case "$(cat "$results/$name.result" 2>/dev/null)" in
    passed) passed=$((passed + 1)) ;;
    failed) failed=$((failed + 1)) ;;
    *) echo "== $name: no result"; failed=$((failed + 1)) ;;
  esac
done
echo "ci: $passed passed, $failed failed, $((SECONDS / 60)) min"
test "$failed" -eq 0
