#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${FILL_RTL:-$root/rtl}
out=${FILL_OUT:-$root/build/unit/fill}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
cycles=${FILL_CYCLES:-200000}
seed=${FILL_SEED:-1}
mkdir -p "$out"

# BUILD
# The kit's fakeram models OR a write into the old word, so the behavioural models stand in for them.
verilator --binary --timing -j 3 -Wno-fatal -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
  --top-module fill_tb -Mdir "$out/obj" \
  "$root/tests/unit/fill_tb.sv" "$root/tests/unit/fakeram_models.sv" \
  "$rtl/rtu_pkg.sv" "$rtl/rtu_fill.sv" "$rtl/rtu_node_store.sv" "$rtl/rtu_triangle_store.sv" \
  "$rtl/rtu_sram_256x256.sv" "$rtl/rtu_sram_256x128.sv" "$rtl/rtu_sram_256x64.sv" \
  "$rtl/rtu_clock_gate.sv" "$cells" > "$out/build.log" 2>&1 || { tail -40 "$out/build.log"; exit 1; }

# RUN
status=0
"$out/obj/Vfill_tb" +cycles="$cycles" +seed="$seed" > "$out/sim.log" 2>&1 || status=$?
cat "$out/sim.log"
if [ "$status" -ne 0 ] || ! grep -q '^PASS$' "$out/sim.log"; then
  echo "run_fill: FAIL"
  exit 1
fi
echo "run_fill: PASS"
