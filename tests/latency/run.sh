#!/usr/bin/env bash
# ============================================================================
# run.sh : leaf turnaround and pass-through latency measurement
# ============================================================================

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

netlist=""
bound=""
blocks=3
threads=${THREADS:-4}

while [ $# -gt 0 ]; do
  case "$1" in
    --netlist) netlist=$2; shift 2 ;;
    --bound)   bound=$2; shift 2 ;;
    --blocks)  blocks=$2; shift 2 ;;
    *) echo "usage: $0 [--netlist FILE] [--bound CYCLES] [--blocks N]"; echo "LATENCY FAIL bad arguments"; exit 2 ;;
  esac
done

fail() {
  echo "LATENCY FAIL $1"
  exit 1
}

for tool in verilator python3; do
  command -v $tool > /dev/null || fail "$tool not found"
done

# Bound of the specification at four lanes, scaled by 4 / LANES
lanes=$(sed -n 's/^ *localparam int LANES *= *\([0-9]*\);.*/\1/p' rtl/txs_pkg.sv)
[ -n "$lanes" ] || fail "LANES not found in rtl/txs_pkg.sv"
if [ -z "$bound" ]; then
  bound=$((104 * 4 / lanes))
fi

# Sources: the RTL, or a netlist with cell models from the kit's Liberty
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
  || fail "design.json not readable"
if [ -z "$netlist" ]; then
  out=build/own-sim/latency/rtl
  mkdir -p "$out"
  sources="tb/models/ICGx1_ASAP7_75t_L.v tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v $rtl"
  options=""
else
  [ -f "$netlist" ] || fail "netlist $netlist not found"
  command -v yosys > /dev/null || fail "yosys not found"
  out=build/own-sim/latency/$(basename "$netlist" .v)
  mkdir -p "$out"
  CELL_MODELS=$out/cells.v FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow} \
    yosys -q -c tests/cell_models.tcl > "$out/cells.log" 2>&1 || fail "cell models not written, see $out/cells.log"
  sources="$out/cells.v tb/models/ICGx1_ASAP7_75t_L.v tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v $netlist"
  options="-DNETLIST"

  # Without the data-flow pass and with unoptimised C++ the netlist builds in
  # under three minutes instead of seven, and still runs in about a second
  options="$options -fno-dfg -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_SLOW=-O0 -MAKEFLAGS OPT_GLOBAL=-O0"
fi

# Build
for file in $sources tests/latency/latency_tb.sv tests/cases/workload.stim.hex; do
  [ -f "$file" ] || fail "$file not found"
done
verilator --binary --timing --timescale 1ns/1ps -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
  --x-assign unique --x-initial unique $options --top-module latency_tb -Mdir "$out/obj" -o latency_tb \
  $sources tests/latency/latency_tb.sv > "$out/build.log" 2>&1 || fail "build failed, see $out/build.log"

# Run from a random start state
"$out/obj/latency_tb" +verilator+rand+reset+2 +verilator+seed+1 +blocks="$blocks" +bound="$bound" \
  > "$out/run.log" 2>&1
status=$?
grep -E "^(leaf_turnaround|pass_through_latency|leaves measured|ERROR)" "$out/run.log"
if [ $status -ne 0 ] || ! grep -qx "LATENCY PASS" "$out/run.log" || grep -q "^LATENCY FAIL" "$out/run.log"; then
  fail "see $out/run.log (bound $bound cycles)"
fi
echo "LATENCY PASS ${netlist:-RTL}, leaf turnaround bound $bound cycles"
