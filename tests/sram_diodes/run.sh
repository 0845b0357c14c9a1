#!/usr/bin/env bash
# The SRAM pin diodes: insertion and the check on a one-SRAM block, good and with faults
set -uo pipefail
WORK="${OWNCHECK_DIR:-build/owncheck}/sram_diodes"
command -v openroad > /dev/null || { echo "sram_diodes: FAIL no openroad on PATH"; exit 1; }
rm -rf "$WORK"
mkdir -p "$WORK"
make --no-print-directory -f flow/Makefile BUILD_DIR="$WORK" \
  --eval 'sram-diodes-case: ; $(OPENROAD) tests/cases/sram_diodes/case.tcl' sram-diodes-case > "$WORK/case.log" 2>&1
status=$?
grep '^sram_diodes:' "$WORK/case.log"
if [ $status -eq 0 ] && grep -q '^sram_diodes: passed$' "$WORK/case.log" && ! grep -q '^sram_diodes: FAIL' "$WORK/case.log"; then
  exit 0
fi
echo "sram_diodes: FAIL (exit $status), see $WORK/case.log"
exit 1
