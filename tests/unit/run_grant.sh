#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/unit/grant
rtl=${GRANT_RTL:-$root/rtl/rtu_grant.sv}
cycles=${GRANT_CYCLES:-24000}
seed=${GRANT_SEED:-1}
mkdir -p "$out"

# VECTORS
python3 "$root/tests/unit/grant_vectors.py" --out "$out" --cycles "$cycles" --seed "$seed"

# BUILD
verilator --binary --timing -j 3 -Wno-fatal --top-module grant_tb -Mdir "$out/obj" \
  "$root/rtl/rtu_pkg.sv" "$root/tests/unit/grant_tb.sv" "$rtl" > "$out/build.log" 2>&1 \
  || { tail -40 "$out/build.log"; exit 1; }

# RUN
status=0
"$out/obj/Vgrant_tb" +stim="$out/grant.stim" +expect="$out/grant.expect" > "$out/sim.log" 2>&1 || status=$?
cat "$out/sim.log"
if [ "$status" -ne 0 ] || ! grep -q '^PASS$' "$out/sim.log" || grep -q '^FAIL$' "$out/sim.log"; then
  echo "run_grant: FAIL"
  exit 1
fi
echo "run_grant: PASS"
