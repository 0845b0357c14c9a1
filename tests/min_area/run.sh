#!/usr/bin/env bash
# Minimum-area patches beside an SRAM obstruction and off a neighbour's corner
set -uo pipefail
WORK="${OWNCHECK_DIR:-build/owncheck}/min_area"
CASES="$PWD/tests/cases/min_area"
SCRIPT="${MIN_AREA_SCRIPT:-flow/scripts/min_area.py}"
command -v klayout > /dev/null || { echo "min_area: FAIL no klayout on PATH"; exit 1; }
[ -n "${PDK_ROOT:-}" ] || { echo "min_area: FAIL PDK_ROOT is not set"; exit 1; }
TECH_LEF="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef"
[ -f "$TECH_LEF" ] || { echo "min_area: FAIL no $TECH_LEF"; exit 1; }
rm -rf "$WORK"
mkdir -p "$WORK"

# Plan the patches
# KLayout takes a relative LEF path from the DEF's folder and puts in an
# empty macro when it finds none, so the case files are given in full.
echo "min_area: planning $CASES/obstruction.def with $SCRIPT"
klayout -b -zz -rd def_file="$CASES/obstruction.def" -rd lef_files="$TECH_LEF,$CASES/block.lef" \
  -rd layers=Metal2,Metal3,Metal4,Metal5 -rd output="$WORK/obstruction.tsv" \
  -r "$SCRIPT" > "$WORK/obstruction.log" 2>&1
status=$?
if [ $status -ne 0 ]; then
  echo "min_area: FAIL planning exited with $status, see $WORK/obstruction.log"
  exit 1
fi
if grep -q 'Macro not found' "$WORK/obstruction.log"; then
  echo "min_area: FAIL obs_block not read from $CASES/block.lef, see $WORK/obstruction.log"
  exit 1
fi

# Judge the patches
# The OBS box is in DEF units (block.lef, placed at 0 0). island_net's island
# is a Via3_XY and Via4_YX stack 0.5 um above the OBS's top edge, so a centred
# patch comes 0.155 um from it. corner_ok's and corner_tight's islands are
# Via1_XY and Via2_YX stacks with a neighbour's Metal2 wire ending off their
# lower-left corner: 0.185 um across and 0.130 um down for corner_ok (0.226 um
# Euclidean, so the patch straight up is legal), 0.150 and 0.130 um for
# corner_tight (0.198 um, so no patch is legal and the island is left).
python3 - "$WORK/obstruction.tsv" 2>&1 <<'PYTHON'
import math
import sys

SPACING = 210
MIN_AREA = 144000
# Island and blocked box of each net, in DEF units
CASES = {
    "island_net": ("Metal4", (3900, 4475, 4100, 4765), (2000, 0, 6000, 4120)),
    "corner_ok": ("Metal2", (4895, 14855, 5105, 15145), (4510, 11900, 4710, 14725)),
}
LEFT = {("corner_tight", "Metal2")}
LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]

patches, left, totals = {}, set(), []
for line in open(sys.argv[1]):
    fields = line.rstrip("\n").split("\t")
    if fields[0] == "patch" and len(fields) == 9:
        patches.setdefault(fields[1], []).append((fields[2], *map(int, fields[3:])))
    elif fields[0] == "left" and len(fields) == 6:
        left.add((fields[1], fields[2]))
    elif fields[0] == "total" and len(fields) == 8:
        totals.append(fields[1])
    else:
        sys.exit(f"min_area: FAIL unparsed plan line: {line.rstrip()}")
if totals != LAYERS:
    sys.exit(f"min_area: FAIL plan totals for {totals}, expected {LAYERS}")
if left != LEFT:
    sys.exit(f"min_area: FAIL islands left {sorted(left)}, expected {sorted(LEFT)}")
if sorted(patches) != sorted(CASES) or any(len(found) != 1 for found in patches.values()):
    sys.exit(f"min_area: FAIL expected one patch on each of {sorted(CASES)}, got {patches}")

for net, (layer, island, blocked) in CASES.items():
    found_layer, x, y, x1, y1, x2, y2 = patches[net][0]
    if found_layer != layer:
        sys.exit(f"min_area: FAIL patch of {net} on {found_layer}, expected {layer}")
    rect = (x + x1, y + y1, x + x2, y + y2)
    print(f"min_area: patch on {net} {layer} from {rect[0] / 1000:.3f},{rect[1] / 1000:.3f} "
          f"to {rect[2] / 1000:.3f},{rect[3] / 1000:.3f} um")

    # The island's area with the patch
    if rect[0] > island[0] or rect[2] < island[2]:
        if rect[1] > island[1] or rect[3] < island[3]:
            sys.exit(f"min_area: FAIL patch of {net} does not cover the island's width along its length")
    low = (min(island[0], rect[0]), min(island[1], rect[1]))
    high = (max(island[2], rect[2]), max(island[3], rect[3]))
    area = (high[0] - low[0]) * (high[1] - low[1])
    print(f"min_area: {net} island with patch {area / 1e6:.4f} um2 (AREA 0.144)")
    if area < MIN_AREA:
        sys.exit(f"min_area: FAIL {net} island still under the minimum area")

    # The Euclidean spacing to the blocked box
    dx = max(blocked[0] - rect[2], rect[0] - blocked[2], 0)
    dy = max(blocked[1] - rect[3], rect[1] - blocked[3], 0)
    gap = math.hypot(dx, dy)
    print(f"min_area: {net} patch {gap / 1000:.3f} um from its neighbour (SPACING 0.21)")
    if gap < SPACING:
        sys.exit(f"min_area: FAIL {net} patch is closer to its neighbour than the spacing")
PYTHON
status=$?
[ $status -eq 0 ] && echo "min_area: passed" || echo "min_area: FAIL, see $WORK"
exit $status
