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
report=build/sighet_txs/views/latency.rpt

while [ $# -gt 0 ]; do
  case "$1" in
    --netlist) netlist=$2; shift 2 ;;
    --bound)   bound=$2; shift 2 ;;
    --blocks)  blocks=$2; shift 2 ;;
    --report)  report=$2; shift 2 ;;
    *) echo "usage: $0 [--netlist FILE] [--bound CYCLES] [--blocks N] [--report FILE]"; echo "LATENCY FAIL bad arguments"; exit 2 ;;
  esac
done

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

if [ -z "$netlist" ]; then
  key=RTL
  design="RTL, the files of design.json"
  out=build/own-sim/latency/rtl
else
  key=$netlist
  out=build/own-sim/latency/$(basename "$netlist" .v)
  if [ -f "$netlist" ]; then
    design="netlist $netlist, sha256 $(sha256sum "$netlist" | cut -c1-16), written $(date -r "$netlist" '+%Y-%m-%d %H:%M')"
  else
    design="netlist $netlist, not found"
  fi
fi

# Commit of the checkout that runs the test, marked when tracked files
# differ from it
if commit=$(git rev-parse --short HEAD 2>/dev/null); then
  if [ -n "$(git status --porcelain --untracked-files=no 2>/dev/null)" ]; then
    commit="$commit of the checkout, with local changes"
  else
    commit="$commit of the checkout"
  fi
else
  commit="none, not a git checkout"
fi
run="$(date '+%Y-%m-%d %H:%M'), $blocks blocks of tests/cases/workload.stim.hex from a random start state"

turnaround=""
latency_best=""
latency_worst=""

# Section of this design; without python3 no report can be written, and the
# run fails all the same
write_report() {
  local figures=()
  [ -n "$bound" ] && figures+=(--bound "$bound")
  [ -n "$turnaround" ] && figures+=(--turnaround "$turnaround")
  [ -n "$latency_best" ] && figures+=(--latency-best "$latency_best")
  [ -n "$latency_worst" ] && figures+=(--latency-worst "$latency_worst")
  python3 tests/latency/report.py --report "$report" --key "$key" --design "$design" \
    --commit "$commit" --run "$run" --log "$out/run.log" \
    "${figures[@]}" --verdict "$1" --reason "${2:-}" \
    || echo "LATENCY FAIL report $report not written"
}

fail() {
  echo "LATENCY FAIL $1"
  write_report FAIL "$1"
  exit 1
}

mkdir -p "$out"
rm -f "$out/run.log"

for tool in verilator python3; do
  command -v $tool > /dev/null || fail "$tool not found"
done

# Bound of the specification at four lanes, scaled by 4 / LANES
lanes=$(sed -n 's/^ *localparam int LANES *= *\([0-9]*\);.*/\1/p' rtl/txs_pkg.sv)
[ -n "$lanes" ] || fail "LANES not found in rtl/txs_pkg.sv"
if [ -z "$bound" ]; then
  bound=$((104 * 4 / lanes))
fi

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

# Sources: the RTL, or a netlist with cell models from the kit's Liberty
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
  || fail "design.json not readable"
if [ -z "$netlist" ]; then
  sources="tb/models/ICGx1_ASAP7_75t_L.v tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v $rtl"
  options=""
else
  [ -f "$netlist" ] || fail "netlist $netlist not found"
  command -v yosys > /dev/null || fail "yosys not found"
  CELL_MODELS=$out/cells.v FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow} \
    yosys -q -c tests/cell_models.tcl > "$out/cells.log" 2>&1 || fail "cell models not written, see $out/cells.log"
  sources="$out/cells.v tb/models/ICGx1_ASAP7_75t_L.v tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v $netlist"
  options="-DNETLIST"

  # Without the data-flow pass and with unoptimised C++ the netlist builds in
  # under three minutes instead of seven, and still runs in about a second
  options="$options -fno-dfg -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_SLOW=-O0 -MAKEFLAGS OPT_GLOBAL=-O0"
fi

for file in $sources tests/latency/latency_tb.sv tests/cases/workload.stim.hex; do
  [ -f "$file" ] || fail "$file not found"
done
verilator --binary --timing --timescale 1ns/1ps -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
  --x-assign unique --x-initial unique $options --top-module latency_tb -Mdir "$out/obj" -o latency_tb \
  $sources tests/latency/latency_tb.sv > "$out/build.log" 2>&1 || fail "build failed, see $out/build.log"

# ----------------------------------------------------------------------------
# Run and verdict
# ----------------------------------------------------------------------------

# From a random start state
"$out/obj/latency_tb" +verilator+rand+reset+2 +verilator+seed+1 +blocks="$blocks" +bound="$bound" \
  > "$out/run.log" 2>&1
status=$?
grep -E "^(leaf_turnaround|pass_through_latency|leaves measured|ERROR)" "$out/run.log"

turnaround=$(sed -n 's/^leaf_turnaround \([0-9]\+\) cycles$/\1/p' "$out/run.log")
latency_worst=$(sed -n 's/^pass_through_latency \([0-9]\+\) cycles$/\1/p' "$out/run.log")
latency_best=$(sed -n 's/^pass_through_latency_best \([0-9]\+\) cycles$/\1/p' "$out/run.log")

# The bench judges the same bounds; the figures are held to them here as
# well, so that a bench verdict alone never passes a figure
[ -n "$turnaround" ] && [ -n "$latency_worst" ] && [ -n "$latency_best" ] \
  || fail "figures not found in $out/run.log"
[ "$turnaround" -le "$bound" ] || fail "leaf turnaround $turnaround cycles over the bound of $bound"
[ "$latency_best" -eq 2 ] && [ "$latency_worst" -eq 2 ] \
  || fail "pass-through latency from $latency_best to $latency_worst cycles, exactly 2 required"
if [ $status -ne 0 ] || ! grep -qx "LATENCY PASS" "$out/run.log" || grep -q "^LATENCY FAIL" "$out/run.log"; then
  fail "bench verdict, see $out/run.log (bound $bound cycles)"
fi

write_report PASS
echo "LATENCY PASS ${netlist:-RTL}, leaf turnaround bound $bound cycles, report $report"
