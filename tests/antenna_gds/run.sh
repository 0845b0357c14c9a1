#!/usr/bin/env bash
# The GDS antenna check on a gate with a diode, which must pass, and on the same gate without one, which must fail
set -uo pipefail
WORK="${OWNCHECK_DIR:-build/owncheck}/antenna_gds"
PY="${PYTHON_EXE:-python3}"
"$PY" -c 'import klayout.db' 2> /dev/null || { echo "antenna_gds: FAIL no klayout module in $PY"; exit 1; }
rm -rf "$WORK"
mkdir -p "$WORK"
"$PY" tests/cases/antenna_gds/generate.py "$WORK" || { echo "antenna_gds: FAIL the cases were not written"; exit 1; }
failures=0
for case in good bad; do
  scripts/check_antenna_gds.sh "$WORK/$case.gds" antenna_case "$WORK/$case" > "$WORK/$case.log" 2>&1
  status=$?
  if [ $case = good ] && [ $status -eq 0 ] && grep -q '^check_antenna_gds: passed, no marker' "$WORK/$case.log"; then
    echo "antenna_gds: ok   gate with a diode passed"
  elif [ $case = bad ] && [ $status -ne 0 ] && grep -q '^check_antenna_gds: Ant.b_Metal2: 1 markers' "$WORK/$case.log" \
      && grep -q '^check_antenna_gds: FAIL 6 antenna markers' "$WORK/$case.log"; then
    echo "antenna_gds: ok   gate without a diode failed on Metal2 and every layer above"
  else
    echo "antenna_gds: FAIL $case case (exit $status), see $WORK/$case.log"
    failures=$((failures + 1))
  fi
done
[ $failures -eq 0 ] && echo "antenna_gds: passed" || echo "antenna_gds: FAIL $failures of 2 cases"
exit $((failures > 0))
