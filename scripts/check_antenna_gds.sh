#!/usr/bin/env bash
# Antenna ratios on the GDS, with the gates and metal inside the macros
# The router's antenna check reads the LEF and sees neither the gates inside
# an SRAM nor the macro's own wire behind its pins. This check runs the kit's
# antenna deck on the streamed GDS, read in place from the kit and changed in
# three places so that a driver or diode protects a gate only from the layer
# at which it joins the gate's metal: the deck's diode flag for the whole net
# is cleared, and each layer's ratio is counted as zero where a diode (any
# contacted active area of over 0.16 um2, drivers included) is joined at that
# layer. The changed deck is written to the work folder, never to the
# repository. Every rule of the deck counts. A marker of the cumulative metal
# rule (Ant.b, limit 200) at a ratio of at most ANTENNA_GDS_STAND (220) stands
# and is listed as over the limit; the sign-off command's guide to closing
# (section ihp-sg13g2) gives that allowance for this copy of the deck. Any
# other marker fails the check.
#   check_antenna_gds.sh GDS TOPCELL WORK_DIR
set -uo pipefail
gds="${1:?GDS}"
top="${2:?top cell}"
work="${3:?work folder}"
limit_s="${ANTENNA_GDS_TIMEOUT:-7200}"
stand="${ANTENNA_GDS_STAND:-220}"
fail() { echo "check_antenna_gds: FAIL $*"; exit 1; }

command -v klayout > /dev/null || fail "no klayout on PATH"
command -v python3 > /dev/null || fail "no python3 on PATH"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
decks="$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"
[ -f "$decks/antenna.drc" ] || fail "no antenna deck at $decks/antenna.drc"
[ -f "$gds" ] || fail "no GDS at $gds"
mkdir -p "$work"
# klayout reads the report's and the input's paths from the deck's folder
gds="$(realpath "$gds")"
work="$(realpath "$work")"
deck="$work/strict.drc"
report="$work/antenna.lyrdb"
rm -f "$deck" "$report"

sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$decks'|" "$decks/antenna.drc" > "$deck" || fail "could not write $deck"
# Each change must have taken, or the deck would be the kit's own
grep -q "put('has_diode', 0)" "$deck" || fail "the deck's diode flag was not cleared"
grep -q '{ "d" => diode, var =>' "$deck" || fail "the deck's layer ratios do not see the diodes"
grep -q 'area(d) > 0.16 ? 0 : area(#{var})' "$deck" || fail "the deck's layer ratios are not cleared at a diode"
grep -q "^ *script_dir = '$decks'" "$deck" || fail "the deck's script folder was not set"

echo "check_antenna_gds: running the strict antenna deck on $gds (top cell $top)"
started=$SECONDS
timeout "$limit_s" klayout -b -r "$deck" -rd input="$gds" -rd topcell="$top" -rd report="$report" \
    > "$work/klayout.log" 2>&1
status=$?
echo "check_antenna_gds: klayout ended with status $status after $((SECONDS - started)) s"
[ $status -eq 124 ] && fail "klayout did not finish within $limit_s s, see $work/klayout.log"
[ $status -eq 0 ] || fail "klayout ended with status $status, see $work/klayout.log"
python3 "$(dirname "$0")/antenna_gds_report.py" "$report" --report "$work/antenna.txt" --stand "$stand"
