#!/usr/bin/env bash
# ============================================================================
# run.sh : scan shift simulation of a stitched netlist
# ============================================================================

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

netlist=${1:-build/sighet_txs/final.v}
threads=${THREADS:-4}

fail() {
  echo "SCAN FAIL $1"
  exit 1
}

for tool in verilator yosys python3; do
  command -v $tool > /dev/null || fail "$tool not found"
done
models="tb/models/ICGx1_ASAP7_75t_L.v tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v"
for file in "$netlist" $models tests/scan/scan_tb.sv tests/scan/trace_chains.py; do
  [ -f "$file" ] || fail "$file not found"
done

out=build/own-sim/scan/$(basename "$netlist" .v)
mkdir -p "$out"

# Cell models
CELL_MODELS=$out/cells.v FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow} \
  yosys -q -c tests/cell_models.tcl > "$out/cells.log" 2>&1 || fail "cell models not written, see $out/cells.log"

# Chains traced from scan_in through each QN to the next SI. A broken chain
# is still shifted, so that the simulation shows what it holds.
python3 tests/scan/trace_chains.py --netlist "$netlist" --models "$out/cells.v" $models \
  --out "$out/chains.hex" | tee "$out/trace.log"
traced=${PIPESTATUS[0]}
[ -f "$out/chains.hex" ] || fail "no chain table written"

# Without the data-flow pass and with unoptimised C++ the netlist builds in
# under three minutes instead of seven
verilator --binary --timing --timescale 1ns/1ps -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
  --x-assign unique --x-initial unique -fno-dfg \
  -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_SLOW=-O0 -MAKEFLAGS OPT_GLOBAL=-O0 \
  --top-module scan_tb -Mdir "$out/obj" -o scan_tb \
  "$out/cells.v" $models "$netlist" tests/scan/scan_tb.sv > "$out/build.log" 2>&1 \
  || fail "build failed, see $out/build.log"

# Shift from a random start state
"$out/obj/scan_tb" +verilator+rand+reset+2 +verilator+seed+1 +chains="$out/chains.hex" > "$out/run.log" 2>&1
status=$?
grep -E "^chain|flops shifted" "$out/run.log"
if [ $status -ne 0 ] || [ $traced -ne 0 ] || ! grep -qx "SCAN PASS" "$out/run.log"; then
  fail "$netlist, see $out/trace.log and $out/run.log"
fi
echo "SCAN PASS $netlist"
