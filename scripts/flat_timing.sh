#!/bin/bash
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
corners=${*:-slow fast}
out=${FLAT_OUT:-$root/build/flat_timing}
threads=${NUM_THREADS:-4}
mkdir -p "$out"

# One sta session for each corner, since each reads its own cell libraries.
status=0
for corner in $corners; do
  log=$out/flat_timing_$corner.log
  CORNER=$corner timeout "${FLAT_TIMEOUT:-3600}" sta -no_init -exit -threads "$threads" \
    "$root/scripts/flat_timing.tcl" > "$log" 2>&1
  code=$?
  grep -E '^(FIGURE|flat_timing)' "$log"
  if [ "$code" -ne 0 ] || ! grep -q "^flat_timing $corner: PASS" "$log"; then
    grep -q "^flat_timing $corner: FAIL" "$log" \
      || echo "flat_timing $corner: FAIL (sta stopped with exit code $code, see $log)"
    status=1
  fi
done

if [ "$status" -ne 0 ]; then
  echo "flat_timing: FAIL"
  exit 1
fi
echo "flat_timing: PASS"
