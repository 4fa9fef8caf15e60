#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
block=${1:-rtu_tile}
stage=${2:-5_detail_place}
netlist=${3:-}
database=${FLOW_BUILD:-$root/build/flow}/$block/$stage.odb
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
out=${SCAN_OUT:-$root/build/scan}
mkdir -p "$out"

fail() {
  echo "scan_shift: FAIL ($1)"
  exit 1
}

[ -f "$database" ] || fail "no $database"

# NETLIST AND CHAINS
SCAN_DB=$database SCAN_NETLIST=$out/$block.v SCAN_CHAINS=$out/$block.chains SCAN_DIR=$out \
  openroad -exit -no_init -threads 4 "$root/scripts/scan_chains.tcl" > "$out/$block.chains.log" 2>&1 \
  || { grep -E '^(ERROR|\[ERROR)' "$out/$block.chains.log"; fail "chain walk"; }
grep -E '^chain|chains hold' "$out/$block.chains.log"
[ -n "$netlist" ] || netlist=$out/$block.v

# The kit has behavioural models of the RVT cells only, and the other
# threshold flavours share their logic, so every cell is mapped to RVT.
sed -E 's/_ASAP7_75t_(L|SL|R)\b/_ASAP7_75t_R/g' "$netlist" > "$out/$block.sim.v"
netlists=("$out/$block.sim.v")
for master in $(awk '$1 == "block" { print $2 }' "$out/$block.chains"); do
  [ -f "$out/$master.sim.v" ] || fail "no netlist of $master, run scan_shift.sh $master first"
  netlists+=("$out/$master.sim.v")
done

# BUILD
chains=$(grep -c '^chain' "$out/$block.chains")
longest=$(awk '$1 == "chain" && $3 > max { max = $3 } END { print max + 0 }' "$out/$block.chains")
cycles=$((longest + 512))
iverilog -g2012 -s scan_shift_tb -DSCAN_TOP="$block" \
  -Pscan_shift_tb.CHAINS="$chains" -Pscan_shift_tb.CYCLES="$cycles" -o "$out/$block.vvp" \
  "$root/tests/scan/scan_shift_tb.sv" "${netlists[@]}" "$root/tests/unit/fakeram_models.sv" \
  "$cells"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
  > "$out/$block.build.log" 2>&1 || { grep -v '^.*: sorry:' "$out/$block.build.log" | tail -20; fail "build"; }

# RUN
echo "shifting $chains chains of $block ($stage) for $cycles cycles"
# The top's 16 chains through twelve tiles took over an hour in Icarus.
limit=${SCAN_TIMEOUT:-3600}
status=0
timeout "$limit" vvp -n "$out/$block.vvp" +chains="$out/$block.chains" > "$out/$block.sim.log" 2>&1 || status=$?
grep -v 'sorry:' "$out/$block.sim.log" || true
if [ "$status" -eq 124 ]; then
  fail "simulation stopped at the time-out of $limit s"
fi
if [ "$status" -ne 0 ] || ! grep -q '^PASS' "$out/$block.sim.log"; then
  fail "simulation"
fi
echo "scan_shift: PASS"
