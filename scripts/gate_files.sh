#!/usr/bin/env bash
# Gate-level file list

set -euo pipefail

netlist=$1
work=$2
testbench=$3
root=$(cd "$(dirname "$0")/.." && pwd)
models=$FLOW_HOME/platforms/asap7/verilog/stdcell

if [ ! -f "$netlist" ]; then
    echo "gate files: no netlist $netlist"
    exit 1
fi
mkdir -p "$work"

# map LVT and SLVT cells onto the RVT models
# The kit has simulation models for its RVT cells only. The other threshold
# voltages have the same functions and pins, so the simulation copy of the
# netlist names the RVT cell.
sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' "$netlist" > "$work/netlist_sim.v"

# list the cell models, memory models, netlist and testbench
{
    ls "$models"/asap7sc7p5t_*.v
    ls "$root"/macros/*.sv
    echo "$work/netlist_sim.v"
    echo "$testbench"
} > "$work/files.f"
echo "gate files: $(wc -l < "$work/files.f") files listed in $work/files.f"
