#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
rtl=${XCHECK_RTL:-$root/rtl}
out=$root/build/xcheck
rm -rf "$out"
mkdir -p "$out/rtl"

# SOURCES
# Icarus rejects a whole unpacked array on the right of a nonblocking
# assignment (rtu_collect), so the simulation copy assigns it element by element.
sources=()
for file in $(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "$root/designs/doilyn_rtu.json"); do
  source=$rtl/$(basename "$file")
  if [ "$(basename "$file")" = rtu_collect.sv ]; then
    sed -E 's/^(\s*)(\w+)_q <= (\w+)_beat;$/\1for (int c = 0; c < COLUMNS; c++) \2_q[c] <= \3_beat[c];/' \
      "$source" > "$out/rtl/rtu_collect.sv"
    source=$out/rtl/rtu_collect.sv
  fi
  sources+=("$source")
done

# BUILD
iverilog -g2012 -s reset_xcheck_tb -o "$out/reset_xcheck.vvp" \
  "$root/tests/xcheck/reset_xcheck_tb.sv" "$root/tests/unit/fakeram_models.sv" "$root/tests/unit/icg_model.sv" \
  "${sources[@]}" > "$out/build.log" 2>&1 || { grep -v 'sorry: constant selects' "$out/build.log" | tail -40; echo "reset_xcheck: FAIL"; exit 1; }

# RUN
status=0
timeout 300 vvp -n "$out/reset_xcheck.vvp" > "$out/sim.log" 2>&1 || status=$?
cat "$out/sim.log"
if [ "$status" -ne 0 ] || ! grep -q '^PASS' "$out/sim.log"; then
  echo "reset_xcheck: FAIL"
  exit 1
fi
echo "reset_xcheck: PASS"
