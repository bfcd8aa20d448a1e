#!/usr/bin/env bash
# ============================================================================
# run.sh : four-state reset simulation of the netlist in Icarus
# ============================================================================

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

# Icarus does not read the RTL (unpacked array parameters, and statements in
# the quantizer and inverse engine), so the synthesized netlist is simulated
# with cell models generated from the kit's Liberty.
netlist=build/sighet_txs/synth.v
reset_ns=40

while [ $# -gt 0 ]; do
  case "$1" in
    --netlist)  netlist=$2; shift 2 ;;
    --reset-ns) reset_ns=$2; shift 2 ;;
    *) echo "usage: $0 [--netlist FILE] [--reset-ns NS]"; echo "FOURSTATE FAIL bad arguments"; exit 2 ;;
  esac
done

fail() {
  echo "FOURSTATE FAIL $1"
  exit 1
}

for tool in iverilog vvp yosys; do
  command -v $tool > /dev/null || fail "$tool not found"
done
for file in "$netlist" tests/fourstate/fourstate_tb.sv tb/models/ICGx1_ASAP7_75t_L.v \
    tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v; do
  [ -f "$file" ] || fail "$file not found"
done

out=build/own-sim/fourstate/$(basename "$netlist" .v)
mkdir -p "$out"

# Cell models
CELL_MODELS=$out/cells.v FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow} \
  yosys -q -c tests/cell_models.tcl > "$out/cells.log" 2>&1 || fail "cell models not written, see $out/cells.log"

# Build and run
iverilog -g2012 -o "$out/fourstate.vvp" -s fourstate_tb "$out/cells.v" tb/models/ICGx1_ASAP7_75t_L.v \
  tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v "$netlist" tests/fourstate/fourstate_tb.sv \
  > "$out/build.log" 2>&1 || fail "build failed, see $out/build.log"
vvp -n "$out/fourstate.vvp" +reset_ns="$reset_ns" > "$out/run.log" 2>&1
status=$?
grep -E "^(ERROR|resets held|[0-9]+ clk cycles)" "$out/run.log"
if [ $status -ne 0 ] || ! grep -qx "FOURSTATE PASS" "$out/run.log"; then
  fail "$netlist, see $out/run.log"
fi
echo "FOURSTATE PASS $netlist, resets held $reset_ns ns"
