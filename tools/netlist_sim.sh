#!/usr/bin/env bash
# tools/netlist_sim.sh NAME NETLIST WORK_DIR TESTBENCH TOP [OPTIONS...]
set -uo pipefail

if [ $# -lt 5 ]; then
  echo "netlist_sim: FAIL usage: tools/netlist_sim.sh NAME NETLIST WORK_DIR TESTBENCH TOP [OPTIONS...]"
  exit 2
fi
name=$1
netlist=$2
work=$3
testbench=$4
top=$5
shift 5
timeout_s=${SIM_TIMEOUT_S:-600}

# kit cell models where they lie, RVT only, and empty.v for the taps
models=${FLOW_HOME:-/nonexistent}/platforms/asap7/verilog/stdcell
cells=("$models"/asap7sc7p5t_*.v "$models/empty.v")
macros=(tb/sram/fakeram7_64x256.sv tb/sram/fakeram_256x128.sv)
for input in "$netlist" "$testbench" "${cells[@]}" "${macros[@]}"; do
  if [ ! -e "$input" ]; then
    echo "$name: FAIL $input is missing"
    exit 2
  fi
done

mkdir -p "$work"
echo "$name: $netlist"
python3 scripts/sim_netlist.py "$netlist" "$work/netlist.v" > "$work/copy.log" 2>&1 || {
  cat "$work/copy.log"
  echo "$name: FAIL no simulation copy of $netlist"
  exit 2
}

start=$SECONDS
timeout "$timeout_s" poppy sim -nospecify --timescale 1ns/1ps "$@" "${cells[@]}" "${macros[@]}" \
  "$work/netlist.v" "$testbench" --top "$top" > "$work/sim.log" 2>&1
status=$?
echo "$name: simulated in $((SECONDS - start)) s"
python3 scripts/sim_verdict.py "$name" "$status" "$work/sim.log"
