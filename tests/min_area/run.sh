#!/usr/bin/env bash
# Minimum-area patches beside an SRAM obstruction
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

# Judge the island's patch against the Metal4 OBS of obs_block
# The OBS box is in DEF units (block.lef, placed at 0 0). The island is a
# Via3_XY and Via4_YX stack 0.5 um above its top edge, so a centred patch
# comes 0.155 um from it.
python3 - "$WORK/obstruction.tsv" 2>&1 <<'PYTHON'
import math
import sys

OBS = (2000, 0, 6000, 4120)
SPACING = 210
MIN_AREA = 144000
ISLAND = (-100, -145, 100, 145)
LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]

patches, left, totals = [], [], []
for line in open(sys.argv[1]):
    fields = line.rstrip("\n").split("\t")
    if fields[0] == "patch" and len(fields) == 9:
        patches.append((fields[1], fields[2], *map(int, fields[3:])))
    elif fields[0] == "left" and len(fields) == 6:
        left.append(fields)
    elif fields[0] == "total" and len(fields) == 8:
        totals.append(fields[1])
    else:
        sys.exit(f"min_area: FAIL unparsed plan line: {line.rstrip()}")
if totals != LAYERS:
    sys.exit(f"min_area: FAIL plan totals for {totals}, expected {LAYERS}")
if left or len(patches) != 1 or patches[0][:2] != ("island_net", "Metal4"):
    sys.exit(f"min_area: FAIL expected one Metal4 patch on island_net, got {patches} and left {left}")

net, layer, x, y, x1, y1, x2, y2 = patches[0]
rect = (x + x1, y + y1, x + x2, y + y2)
print(f"min_area: patch on {net} {layer} from {rect[0] / 1000:.3f},{rect[1] / 1000:.3f} "
      f"to {rect[2] / 1000:.3f},{rect[3] / 1000:.3f} um")

# Check the island's area with the patch
island = (x + ISLAND[0], y + ISLAND[1], x + ISLAND[2], y + ISLAND[3])
low = (min(island[0], rect[0]), min(island[1], rect[1]))
high = (max(island[2], rect[2]), max(island[3], rect[3]))
if not (rect[0] <= island[0] and rect[2] >= island[2]) or rect[1] > island[3] or rect[3] < island[1]:
    sys.exit("min_area: FAIL patch does not cover the island's width along its length")
area = (high[0] - low[0]) * (high[1] - low[1])
print(f"min_area: island with patch {area / 1e6:.4f} um2 (AREA 0.144)")
if area < MIN_AREA:
    sys.exit("min_area: FAIL island still under the minimum area")

# Check the spacing to the obstruction
dx = max(OBS[0] - rect[2], rect[0] - OBS[2], 0)
dy = max(OBS[1] - rect[3], rect[1] - OBS[3], 0)
gap = math.hypot(dx, dy)
print(f"min_area: patch {gap / 1000:.3f} um from the Metal4 OBS of obs_block (SPACING 0.21)")
if gap < SPACING:
    sys.exit("min_area: FAIL patch is closer to the obstruction than the spacing")
PYTHON
status=$?
[ $status -eq 0 ] && echo "min_area: passed" || echo "min_area: FAIL obstruction case, see $WORK"
exit $status
