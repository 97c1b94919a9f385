#!/usr/bin/env bash
# Read-back of the hand-off views in $VIEWS
set -uo pipefail
cd "$(dirname "$0")/.."

export VIEWS=${VIEWS:-build/flow/views}
export DESIGN_TOP=${DESIGN_TOP:-carambola_ipa}
export PLATFORM_DIR=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
folder=${VIEWS_CHECK_FOLDER:-$VIEWS/check}
parts=${VIEWS_CHECK_PARTS:-ports func shift}
threads=${THREADS:-4}
mkdir -p "$folder"
results=$folder/results.txt
rm -f "$results"
touch "$results"

# Every view present
for suffix in .gds .lef _ss.lib _ff.lib .v _ss.spef _ff.spef _func.sdc _shift.sdc; do
  file=$VIEWS/$DESIGN_TOP$suffix
  if [ -s "$file" ]; then
    echo "PASS view $DESIGN_TOP$suffix: $(du -h "$file" | cut -f1)" >> "$results"
  else
    echo "FAIL view $DESIGN_TOP$suffix: missing or empty" >> "$results"
  fi
done

# One session for the pins and one for each mode, because OpenSTA crashes after an input delay with a
# reference pin is replaced, as the second mode's constraints would do.
for part in $parts; do
  CHECK_PART=$part timeout 900 openroad -no_init -exit -threads "$threads" scripts/check_views.tcl \
    > "$folder/$part.log" 2>&1
  status=$?
  grep -E '^(PASS|FAIL) ' "$folder/$part.log" >> "$results"
  if [ "$status" -ne 0 ] && ! grep -q '^FAIL ' "$folder/$part.log"; then
    echo "FAIL views_$part: OpenROAD ended with exit $status, see $folder/$part.log" >> "$results"
  elif ! grep -q '^views check' "$folder/$part.log"; then
    echo "FAIL views_$part: no summary, see $folder/$part.log" >> "$results"
  fi
done

cat "$results"
passed=$(grep -c '^PASS' "$results")
failed=$(grep -c '^FAIL' "$results")
echo "views check: $passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
