#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${COLLECT_OUT:-$root/build/unit/collect}
rtl=${COLLECT_RTL:-$root/rtl}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
cycles=${COLLECT_CYCLES:-20000}
seed=${COLLECT_SEED:-1}
idle_valid=${COLLECT_IDLE_VALID:-0.1}
mkdir -p "$out"

# LINT
verilator --lint-only -Wall --top-module rtu_collect "$root/tests/unit/collect_lint.vlt" "$root/rtl/rtu_pkg.sv" \
  "$rtl/rtu_collect.sv" "$rtl/rtu_sort.sv" "$root/rtl/rtu_clock_gate.sv" "$root/tests/unit/icg_model.sv" \
  > "$out/lint.log" 2>&1 || { grep '^%' "$out/lint.log"; echo "run_collect: lint FAIL"; exit 1; }

# VECTORS
python3 "$root/tests/unit/collect_vectors.py" --out "$out" --cycles "$cycles" --seed "$seed" --idle-valid "$idle_valid"

# BUILD
verilator --binary --timing -j 3 -Wno-fatal -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
  --top-module collect_tb -Mdir "$out/obj" \
  "$root/rtl/rtu_pkg.sv" "$root/tests/unit/collect_tb.sv" "$rtl/rtu_collect.sv" "$rtl/rtu_sort.sv" \
  "$root/rtl/rtu_clock_gate.sv" "$cells" > "$out/build.log" 2>&1 || { tail -40 "$out/build.log"; exit 1; }

# RUN
status=0
"$out/obj/Vcollect_tb" +stim="$out/collect.stim" +expect="$out/collect.expect" +links="$out/collect.links" \
  > "$out/sim.log" 2>&1 || status=$?
cat "$out/sim.log"
if [ "$status" -ne 0 ] || ! grep -q '^PASS$' "$out/sim.log"; then
  echo "run_collect: FAIL"
  exit 1
fi
echo "run_collect: PASS"
