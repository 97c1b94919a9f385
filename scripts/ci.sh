#!/usr/bin/env bash
# Checks run on every landing; the last line counts them.
# The steps run in three lanes side by side, since none reads what another writes: the frozen design's
# function (sign-off bench, coverage and mutants) with the 4,100-tile frame_carry run, release 1.1's
# function in its patched copy with the counter carry benches, and the placement checks, about 10 minutes
# each. Each lane prints its steps in order once all have ended.
# CI_THREADS (6) goes to each sign-off lane; the placement takes the flow's own pinned count.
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

# Release 1.1 in its patched copy: model tests, bench, coverage and mutants on the patched RTL
tile_end_max_function() {
  make --no-print-directory eco-apply ECO=tile_end_max > build/eco_apply.log 2>&1 || { tail -n 5 build/eco_apply.log; return 1; }
  (cd build/eco/tile_end_max &&
    "$python" -m pytest -q -p no:cacheprovider tests/test_model.py &&
    signoff run signoff/carambola_ipa_tile_end_max.toml -j "$threads" --only design,bench,coverage,mutants \
      --out build/signoff-ci)
}

threads=${CI_THREADS:-6}
steps="model function tile_end_max_lock tile_end_max_function frame_carry counter_carry counter_carry_fault
  place floorplan floorplan_fault shares reset scan early"

lane_frozen() {
  step model "$python" -m pytest -q -p no:cacheprovider tests/test_model.py
  step function signoff run signoff/carambola_ipa.toml -j "$threads" --only lock,design,bench,coverage,mutants \
    --out build/signoff-ci
  step frame_carry tb/run_bench.sh frame_carry
}

lane_tile_end_max() {
  step tile_end_max_lock signoff run signoff/carambola_ipa_tile_end_max.toml --only lock --out build/signoff-ci-tile-end-max
  step tile_end_max_function tile_end_max_function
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

lanes="frozen tile_end_max layout"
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
