#!/usr/bin/env bash
# The patch stage's antenna check on a good and a bad routed block; the bad one must stop
set -uo pipefail
WORK="${OWNCHECK_DIR:-build/owncheck}/patch_antenna"
command -v openroad > /dev/null || { echo "patch_antenna: FAIL no openroad on PATH"; exit 1; }
command -v klayout > /dev/null || { echo "patch_antenna: FAIL no klayout on PATH"; exit 1; }
rm -rf "$WORK"
failures=0
for case in good bad; do
  dir="$WORK/$case"
  mkdir -p "$dir"
  echo "patch_antenna: building the $case case"
  if ! make --no-print-directory -f flow/Makefile BUILD_DIR="$dir" CASE=$case \
      --eval 'patch-antenna-case: ; $(OPENROAD) tests/cases/patch_antenna/build.tcl' patch-antenna-case \
      > "$dir/build.log" 2>&1 || [ ! -f "$dir/8_trim.odb" ]; then
    echo "patch_antenna: FAIL $case case not built, see $dir/build.log"
    failures=$((failures + 1))
    continue
  fi
  echo "patch_antenna: running the patch stage on the $case case"
  # The case is routed on Metal2 and Metal3 only, so the patch plan covers those two
  make --no-print-directory -f flow/Makefile BUILD_DIR="$dir" PATCH_LAYERS="Metal2 Metal3" \
    --eval 'patch-antenna-run: ; $(OPENROAD) flow/scripts/patch.tcl' patch-antenna-run > "$dir/patch.log" 2>&1
  status=$?
  if [ $case = good ] && [ $status -eq 0 ] && grep -q '^patch: no antenna violation on the patched block' "$dir/patch.log"; then
    echo "patch_antenna: ok   good case passed the antenna check"
  elif [ $case = bad ] && [ $status -ne 0 ] && grep -q 'patch: 1 nets over their antenna ratio after the patches: far_in$' "$dir/patch.log"; then
    echo "patch_antenna: ok   bad case stopped on far_in"
  else
    echo "patch_antenna: FAIL $case case (exit $status), see $dir/patch.log"
    failures=$((failures + 1))
  fi
done
[ $failures -eq 0 ] && echo "patch_antenna: passed" || echo "patch_antenna: FAIL $failures of 2 cases"
exit $((failures > 0))
