#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/tile/unit
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
cycles=${TILE_CYCLES:-20000}
seed=${TILE_SEED:-1}
mkdir -p "$out"

# VECTORS
python3 "$root/tests/unit/tile_vectors.py" --out "$out" --cycles "$cycles" --seed "$seed"

# BUILD
verilator --binary --timing -j 3 -Wno-fatal -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
  --top-module tile_tb -Mdir "$out/obj" \
  "$root/tests/unit/tile_tb.sv" "$root/rtl/rtu_tile.sv" \
  "$root/rtl/rtu_clock_gate.sv" "$root/rtl/rtu_fadd.sv" "$root/rtl/rtu_fmul.sv" \
  "$cells" > "$out/build.log" 2>&1 || { tail -40 "$out/build.log"; exit 1; }

# RUN
status=0
"$out/obj/Vtile_tb" +stim="$out/tile.stim" +expect="$out/tile.expect" > "$out/sim.log" 2>&1 || status=$?
cat "$out/sim.log"
if [ "$status" -ne 0 ] || ! grep -q '^PASS$' "$out/sim.log"; then
  echo "run_tile: FAIL"
  exit 1
fi
echo "run_tile: PASS"
