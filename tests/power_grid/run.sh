#!/usr/bin/env bash
# Power grid and clock trunk checks on known inputs
set -uo pipefail
CASES=tests/cases/power_grid
WORK="${OWNCHECK_DIR:-build/owncheck}/power_grid"
OPENROAD=(openroad -no_init -no_splash -python -exit)
failures=0
runs=0

command -v openroad > /dev/null || { echo "power_grid: FAIL no openroad on PATH"; exit 1; }
rm -rf "$WORK"
mkdir -p "$WORK"

# Build a sign-off folder from the good inputs, with some files replaced
signoff_folder() {
  local folder="$WORK/$1"
  shift
  mkdir -p "$folder/ir"
  cp "$CASES/report.json" "$folder/"
  cp "$CASES"/VDD.current.csv "$CASES"/VSS.current.csv "$CASES"/VDD.voltage.csv "$CASES"/VSS.voltage.csv "$folder/ir/"
  while [ $# -gt 1 ]; do
    cp "$CASES/$1" "$folder/$2"
    shift 2
  done
  echo "$folder"
}

# Run one case, then compare its status and its last verdict with the expected ones
expect() {
  local outcome=$1 name=$2 reason=$3
  shift 3
  local log="$WORK/$name.log"
  runs=$((runs + 1))
  "${OPENROAD[@]}" "$@" > "$log" 2>&1
  local status=$?
  local verdict
  verdict=$(grep -E '^(check_power_grid|clock_trunk_current): (PASS|FAIL)' "$log" | tail -1)
  if [ "$outcome" = pass ] && [ "$status" -eq 0 ] && [[ "$verdict" == *PASS ]] && grep -qF -- "$reason" "$log"; then
    echo "power_grid: ok   $name passes"
  elif [ "$outcome" = fail ] && [ "$status" -ne 0 ] && [[ "$verdict" == *FAIL* ]] && grep -qF -- "$reason" "$log"; then
    echo "power_grid: ok   $name fails with '$reason'"
  else
    echo "power_grid: FAIL $name gave status $status and '$verdict', expected to $outcome with '$reason' (see $log)"
    failures=$((failures + 1))
  fi
}

# Supply grid
grid=(scripts/check_power_grid.py)
expect pass grid_good "VDD  5" "${grid[@]}" "$(signoff_folder good)" "$CASES/grid.def"
expect fail grid_four_taps "VDD has 4 TopMetal1 pins" "${grid[@]}" "$(signoff_folder four_taps)" "$CASES/grid_four_taps.def"
expect fail grid_high_drop "VDD drop 2.125 %" \
  "${grid[@]}" "$(signoff_folder high_drop report_high_drop.json report.json)" "$CASES/grid.def"
expect fail grid_no_vss_drop "no drop for VSS" \
  "${grid[@]}" "$(signoff_folder no_vss_drop report_no_vss.json report.json)" "$CASES/grid.def"
expect fail grid_over_limit "VDD: 1 segments or vias over the limit" \
  "${grid[@]}" "$(signoff_folder over_limit VDD_over_limit.current.csv ir/VDD.current.csv)" "$CASES/grid.def"
expect fail grid_off_grid "lies on no wire, via or pin of VDD" \
  "${grid[@]}" "$(signoff_folder off_grid VDD_off_grid.current.csv ir/VDD.current.csv)" "$CASES/grid.def"
expect fail grid_empty_currents "holds no segment" \
  "${grid[@]}" "$(signoff_folder empty_currents VDD_empty.current.csv ir/VDD.current.csv)" "$CASES/grid.def"
missing=$(signoff_folder missing_currents)
rm "$missing/ir/VSS.current.csv"
expect fail grid_missing_currents "no current file" "${grid[@]}" "$missing" "$CASES/grid.def"

# Clock trunk
trunk=(scripts/clock_trunk_current.py)
expect pass trunk_good "clk_sample_trunk_0  clk_sample  Metal5" "${trunk[@]}" "$CASES/trunk.def" "$CASES/trunk.spef"
expect fail trunk_unrouted "clk_s has no routed wire" "${trunk[@]}" "$CASES/trunk_unrouted.def" "$CASES/trunk.spef"
expect fail trunk_narrow "clk_sample_trunk_0 narrower than clock_trunk on Metal5" \
  "${trunk[@]}" "$CASES/trunk_narrow.def" "$CASES/trunk.spef"
expect fail trunk_heavy "clk_sample_trunk_0 on Metal5" "${trunk[@]}" "$CASES/trunk.def" "$CASES/trunk_heavy.spef"
expect fail trunk_no_spef "no file" "${trunk[@]}" "$CASES/trunk.def" "$CASES/missing.spef"
expect pass trunk_write_rate "clk_write_delay_1   clk_write   Metal5  clock_trunk  0.40 um  152.4 um  126.0, 90.0  98.5 fF   0.0185 mA" "${trunk[@]}" "$CASES/trunk.def" "$CASES/trunk.spef"
expect fail trunk_no_write "no trunk with the rule clock_trunk from clk_w" \
  "${trunk[@]}" "$CASES/trunk_no_write.def" "$CASES/trunk.spef"
expect fail trunk_write_heavy "clk_write_delay_1 on Metal4" \
  "${trunk[@]}" "$CASES/trunk.def" "$CASES/trunk_write_heavy.spef"

echo "power_grid: $((runs - failures)) of $runs cases as expected"
[ "$failures" -eq 0 ]
