#!/usr/bin/env bash
# The GDS antenna check on a gate with a diode, which must pass; on the same gate without one, which must fail;
# and on two gates without one at ratios of 210 and 230, of which the first stands under the allowance of 220
# and is listed, and the second fails
set -uo pipefail
WORK="${OWNCHECK_DIR:-build/owncheck}/antenna_gds"
PY="${PYTHON_EXE:-python3}"
"$PY" -c 'import klayout.db' 2> /dev/null || { echo "antenna_gds: FAIL no klayout module in $PY"; exit 1; }
rm -rf "$WORK"
mkdir -p "$WORK"
"$PY" tests/cases/antenna_gds/generate.py "$WORK" || { echo "antenna_gds: FAIL the cases were not written"; exit 1; }
failures=0
for case in good bad stand over; do
  scripts/check_antenna_gds.sh "$WORK/$case.gds" antenna_case "$WORK/$case" > "$WORK/$case.log" 2>&1
  status=$?
  if [ $case = good ] && [ $status -eq 0 ] && grep -q '^check_antenna_gds: passed, no marker' "$WORK/$case.log"; then
    echo "antenna_gds: ok   gate with a diode passed"
  elif [ $case = bad ] && [ $status -ne 0 ] && grep -q '^check_antenna_gds: Ant.b_Metal2: 1 markers' "$WORK/$case.log" \
      && grep -q '^check_antenna_gds: FAIL 6 antenna markers' "$WORK/$case.log"; then
    echo "antenna_gds: ok   gate without a diode failed on Metal2 and every layer above"
  elif [ $case = stand ] && [ $status -eq 0 ] \
      && grep -q '^check_antenna_gds: over the limit, stands: Ant.b_Metal2 at .* ratio 210.0 (stands)' "$WORK/$case.log" \
      && grep -q '^check_antenna_gds: passed, 6 markers over the limit stand' "$WORK/$case.log"; then
    echo "antenna_gds: ok   gate at ratio 210 stood and was listed"
  elif [ $case = over ] && [ $status -ne 0 ] && grep -q 'Ant.b_Metal2: 1 markers at .* ratio 230.0' "$WORK/$case.log" \
      && grep -q '^check_antenna_gds: FAIL 6 antenna markers' "$WORK/$case.log"; then
    echo "antenna_gds: ok   gate at ratio 230 failed"
  else
    echo "antenna_gds: FAIL $case case (exit $status), see $WORK/$case.log"
    failures=$((failures + 1))
  fi
done
[ $failures -eq 0 ] && echo "antenna_gds: passed" || echo "antenna_gds: FAIL $failures of 4 cases"
exit $((failures > 0))
