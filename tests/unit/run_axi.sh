#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${AXI_RTL:-$root/rtl}
out=${AXI_OUT:-$root/build/unit/axi}
mkdir -p "$out"

sources=("$rtl/rtu_pkg.sv" "$rtl/rtu_axi.sv" "$rtl/rtu_counters.sv" "$rtl/rtu_clock_gate.sv" \
  "$root/tests/unit/icg_model.sv")

# LINT
lint=0
verilator --lint-only -Wall --top-module rtu_axi "$root/tests/unit/axi_lint.vlt" "${sources[@]}" \
  > "$out/lint.log" 2>&1 || lint=$?
if [ "$lint" -ne 0 ]; then
  grep '^%' "$out/lint.log"
fi

# BUILD
verilator --binary --timing -j 3 -Wno-fatal -Wno-TIMESCALEMOD --output-split-cfuncs 0 \
  --top-module axi_tb -Mdir "$out/obj" \
  "${sources[@]}" "$rtl/rtu_reset_sync.sv" "$root/tests/unit/axi_tb.sv" \
  > "$out/build.log" 2>&1 || { tail -40 "$out/build.log"; echo "run_axi: FAIL (build)"; exit 1; }

# RUN
status=0
"$out/obj/Vaxi_tb" > "$out/sim.log" 2>&1 || status=$?
cat "$out/sim.log"
if [ "$status" -ne 0 ] || ! grep -q '^PASS$' "$out/sim.log"; then
  echo "run_axi: FAIL"
  exit 1
fi
if [ "$lint" -ne 0 ]; then
  echo "run_axi: FAIL (lint)"
  exit 1
fi
echo "run_axi: PASS"
