#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/fp/unit
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
random=${FP_RANDOM:-200000}
seed=${FP_SEED:-1}
mkdir -p "$out"

# VECTORS
python3 "$root/tests/unit/fp_vectors.py" --out "$out" --random "$random" --seed "$seed"

# BUILD
# The kit cell model is read only for the clock gate, and its specify blocks are ignored.
verilator --binary --timing -j 3 -Wno-fatal -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
  --top-module fp_units_tb -Mdir "$out/obj" \
  "$root/tests/unit/fp_units_tb.sv" \
  "$root/rtl/rtu_clock_gate.sv" "$root/rtl/rtu_fadd.sv" "$root/rtl/rtu_fmul.sv" \
  "$cells" > "$out/build.log" 2>&1 || { tail -40 "$out/build.log"; exit 1; }

# RUN
status=0
"$out/obj/Vfp_units_tb" +fadd="$out/fadd.vec" +fmul="$out/fmul.vec" +verilator+seed+"$seed" > "$out/sim.log" 2>&1 || status=$?
cat "$out/sim.log"
if [ "$status" -ne 0 ] || ! grep -q '^PASS$' "$out/sim.log"; then
  echo "run_fp_units: FAIL"
  exit 1
fi

for unit in fadd fmul; do
  expected=$(wc -l < "$out/$unit.vec")
  if ! grep -q "^rtu_$unit: $expected vectors read, $expected checked, 0 result mismatches" "$out/sim.log"; then
    echo "run_fp_units: FAIL (rtu_$unit did not check all $expected vectors)"
    exit 1
  fi
done
echo "run_fp_units: PASS"
