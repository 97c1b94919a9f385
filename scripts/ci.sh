#!/usr/bin/env bash
# Checks run on every landing; the last line counts them.
set -uo pipefail
cd "$(dirname "$0")/.."
python=${PYTHON:-python3}
passed=0
failed=0

step() {
  local name=$1
  local start=$SECONDS
  shift
  echo "== $name"
  if "$@"; then
    passed=$((passed + 1))
    echo "== $name: passed, $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    echo "== $name: FAILED, $((SECONDS - start)) s"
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

mkdir -p build
threads=${THREADS:-8}
step model "$python" -m pytest -q -p no:cacheprovider tests/test_model.py
step function signoff run signoff/carambola_ipa.toml -j "$threads" --only lock,design,bench,coverage,mutants --out build/signoff-ci
step tile_end_max_lock signoff run signoff/carambola_ipa_tile_end_max.toml --only lock --out build/signoff-ci-tile-end-max
step tile_end_max_function tile_end_max_function
step frame_carry tb/run_bench.sh frame_carry
step counter_carry make check-counter-carry
step counter_carry_fault make check-counter-carry-fault
step place make place
step floorplan make check-floorplan
step floorplan_fault floorplan_fault
step shares make check-shares
step reset make check-reset
step scan make check-scan
step early signoff run signoff/carambola_ipa.toml -j "$threads" --early build/flow/place.odb --out build/signoff-early

echo "ci: $passed passed, $failed failed, $((SECONDS / 60)) min"
test "$failed" -eq 0
