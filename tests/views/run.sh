#!/usr/bin/env bash
# Read-back of the hand-off views on broken inputs
set -uo pipefail
CASES=tests/cases
DESIGN=kamacite_ssw
CHECK=(openroad -no_init -no_splash -threads "${THREADS:-4}" -exit flow/scripts/views_check.tcl)
NETGEN=(netgen -batch source flow/scripts/views_netgen.tcl)
failures=0
runs=0

command -v openroad > /dev/null || { echo "views: FAIL no openroad on PATH"; exit 1; }
command -v netgen > /dev/null || { echo "views: FAIL no netgen on PATH"; exit 1; }
[ -n "${TECH_LEF:-}" ] && [ -n "${BUILD_DIR:-}" ] || { echo "views: FAIL no flow settings; run 'make -f flow/Makefile test-views'"; exit 1; }
VIEWS="$BUILD_DIR/views"
WORK="${OWNCHECK_DIR:-build/owncheck}/views"
[ -f "$VIEWS/readback.ok" ] || { echo "views: FAIL no views in $VIEWS that read back; run 'make views' first"; exit 1; }
[ -f "${SIGNOFF_OUT:-}/report.json" ] || { echo "views: FAIL no sign-off report in '${SIGNOFF_OUT:-}'"; exit 1; }
command -v python3 > /dev/null || { echo "views: FAIL no python3 on PATH"; exit 1; }
rm -rf "$WORK"
mkdir -p "$WORK"

# Build a folder of links to the good views, with one file replaced
views_folder() {
  local folder="$WORK/$1"
  mkdir -p "$folder/views" "$folder/reports"
  ln -s "$(realpath "$BUILD_DIR/final.odb")" "$folder/final.odb"
  for view in "$VIEWS"/*; do
    ln -s "$(realpath "$view")" "$folder/views/$(basename "$view")"
  done
  if [ $# -gt 2 ]; then
    rm "$folder/views/$3"
    cp "$2" "$folder/views/$3"
  fi
  echo "$folder"
}

# Build a sign-off folder from the good report, with figures moved by a file of offsets
# or with another database's digest, or from a given report
signoff_folder() {
  local folder="$WORK/$1/signoff"
  mkdir -p "$folder"
  case $2 in
    offsets|database)
      python3 - "$SIGNOFF_OUT/report.json" "$folder/report.json" "$2" "${3:-}" <<'EOF'
import json, sys
source, target, change, offsets = sys.argv[1:]
report = json.load(open(source))
if change == "offsets":
    for line in open(offsets):
        if line.strip():
            name, offset = line.split()
            report["figures"][name] += float(offset)
else:
    inputs = report.setdefault("inputs", {})
    for name in [name for name in inputs if name.endswith("final.odb")]:
        del inputs[name]
    inputs["build/kamacite_ssw/final.odb"] = "0" * 64
json.dump(report, open(target, "w"), indent=1)
EOF
      ;;
    *) cp "$2" "$folder/report.json" ;;
  esac
  echo "$folder"
}

# Run one check on a folder, then compare its status and output with the expected ones
# A failing case must also never print the line that passes the view.
expect() {
  local outcome=$1 name=$2 reason=$3 folder=$4
  shift 4
  local log="$WORK/$name.log"
  runs=$((runs + 1))
  BUILD_DIR="$folder" "$@" > "$log" 2>&1
  local status=$?
  if [ "$outcome" = pass ] && [ "$status" -eq 0 ] && grep -qF -- "$reason" "$log"; then
    echo "views: ok   $name passes"
  elif [ "$outcome" = fail ] && [ "$status" -ne 0 ] && grep -qF -- "$reason" "$log" \
      && ! grep -qE -- 'views: the .* reads? back' "$log"; then
    echo "views: ok   $name fails with '$reason'"
  else
    echo "views: FAIL $name gave status $status, expected to $outcome with '$reason' (see $log)"
    failures=$((failures + 1))
  fi
}

# Make the broken abstracts from the good one
good_lef="$VIEWS/$DESIGN.lef"
awk '{ print } /^  OBS$/ { print "    LAYER TopMetal2 ;"; print "      RECT  0 0 10 10 ;" }' \
  "$good_lef" > "$WORK/topmetal2.lef"
awk '/^  PIN VDD$/ { supply = 1 } supply && /^    PORT$/ && !dropped { skip = 1; dropped = 1 }
  !skip { print } skip && /^    END$/ { skip = 0 } /^  END VDD$/ { supply = 0 }' \
  "$good_lef" > "$WORK/four_taps.lef"
awk -v size="$(awk '/^  SIZE/ { print $2, $4 }' "$good_lef")" '
  BEGIN { split(size, outline, " ") }
  /^  OBS$/ { cover = 1; print; next }
  cover && /LAYER/ { print; printf "      RECT  0 0 %s %s ;\n", outline[1], outline[2]; next }
  cover && /RECT/ { next }
  /^  END$/ { cover = 0 }
  { print }' "$good_lef" > "$WORK/covered.lef"
awk '/^  OBS$/ { obs = 1 } /^  END$/ { obs = 0 }
  obs && /LAYER/ { skip = ($2 == "Metal4") }
  !skip { print }' "$good_lef" > "$WORK/open_metal4.lef"

# Make a constraint file that names a pin the netlist lacks
cp "$VIEWS/${DESIGN}_func.sdc" "$WORK/stale.sdc"
echo "set_case_analysis 0 [get_pins {u_removed_register/Q}]" >> "$WORK/stale.sdc"

# Abstract
echo "views: checking the abstract"
abstract=(env VIEW_CHECK=abstract "${CHECK[@]}")
expect pass abstract_good "the abstract views read back" "$(views_folder abstract_good)" "${abstract[@]}"
expect fail abstract_truncated "cannot read" \
  "$(views_folder abstract_truncated "$CASES/views_truncated.lef" "$DESIGN.lef")" "${abstract[@]}"
expect fail abstract_topmetal2 "TopMetal2 carries 1 obstructions" \
  "$(views_folder abstract_topmetal2 "$WORK/topmetal2.lef" "$DESIGN.lef")" "${abstract[@]}"
expect fail abstract_four_taps "VDD has 4 taps on TopMetal1" \
  "$(views_folder abstract_four_taps "$WORK/four_taps.lef" "$DESIGN.lef")" "${abstract[@]}"
expect fail abstract_covered "an obstruction on TopMetal1 covers a pin" \
  "$(views_folder abstract_covered "$WORK/covered.lef" "$DESIGN.lef")" "${abstract[@]}"
expect fail abstract_open "Metal4 obstruction and pins leave more than 1% of the outline open" \
  "$(views_folder abstract_open "$WORK/open_metal4.lef" "$DESIGN.lef")" "${abstract[@]}"

# Timing models
echo "views: checking the timing models"
model=(env VIEW_CHECK=model "${CHECK[@]}")
expect pass model_good "the model views read back" "$(views_folder model_good)" "${model[@]}"
expect fail model_truncated "cannot read" \
  "$(views_folder model_truncated "$CASES/views_truncated.lib" "${DESIGN}_slow.lib")" "${model[@]}"

# Netlist, parasitics and constraints
echo "views: checking the constraints on the netlist"
expect fail netlist_stale_sdc "unmatched names: 1" \
  "$(views_folder netlist_stale_sdc "$WORK/stale.sdc" "${DESIGN}_func.sdc")" env VIEW_CHECK=netlist VIEW_MODE=func "${CHECK[@]}"

# Slack of the netlist against sign-off
# Every case but the good one and the moved figure fails on the report,
# before the netlist is read.
echo "views: checking the netlist's slack against sign-off in $SIGNOFF_OUT"
netlist=(env VIEW_CHECK=netlist VIEW_MODE=func "${CHECK[@]}")
expect pass netlist_good "func mode setup slack at the slow corner agrees with sign-off" \
  "$(views_folder netlist_good)" "${netlist[@]}"
expect fail netlist_signoff_50ps "func mode setup slack at the slow corner differs from sign-off" \
  "$(views_folder netlist_signoff_50ps)" env SIGNOFF_OUT="$(signoff_folder netlist_signoff_50ps offsets "$CASES/views_signoff_50ps.tsv")" "${netlist[@]}"
expect fail netlist_signoff_truncated "cannot read the sign-off figures" \
  "$(views_folder netlist_signoff_truncated)" env SIGNOFF_OUT="$(signoff_folder netlist_signoff_truncated "$CASES/views_signoff_truncated.json")" "${netlist[@]}"
expect fail netlist_signoff_no_slack "has 0 setup slack figures for func mode at the slow corner" \
  "$(views_folder netlist_signoff_no_slack)" env SIGNOFF_OUT="$(signoff_folder netlist_signoff_no_slack "$CASES/views_signoff_no_slack.json")" "${netlist[@]}"
expect fail netlist_signoff_other_database "are of another database" \
  "$(views_folder netlist_signoff_other_database)" env SIGNOFF_OUT="$(signoff_folder netlist_signoff_other_database database)" "${netlist[@]}"
expect fail netlist_signoff_missing "no sign-off figures" \
  "$(views_folder netlist_signoff_missing)" env SIGNOFF_OUT="$WORK/netlist_signoff_missing/signoff" "${netlist[@]}"

# Power netlist
# netgen stops with a crash on a cut-off netlist, after it has started on
# the cells, so the case looks for that start and a failing status.
echo "views: checking the power netlist"
expect pass power_good "the power netlist reads back" "$(views_folder power_good)" "${NETGEN[@]}"
expect fail power_truncated "Creating placeholder cell definition" \
  "$(views_folder power_truncated "$CASES/views_truncated_power.v" "${DESIGN}_power.v")" "${NETGEN[@]}"

echo "views: $((runs - failures)) of $runs cases as expected"
[ "$failures" -eq 0 ]
