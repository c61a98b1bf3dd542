#!/usr/bin/env bash
# Scan flush of a gate netlist

set -uo pipefail

netlist=${1:?usage: scan_flush.sh NETLIST [WORK_FOLDER]}
work=${2:-build/scan_flush}
root=$(cd "$(dirname "$0")/.." && pwd)
start=$(date +%s)
echo "scan flush: $netlist, work folder $work"

# check the netlist
if [ ! -f "$netlist" ]; then
    echo "scan flush: no netlist $netlist"
    echo "scan_flush: 0 passed, 12 failed"
    exit 1
fi

# trace the chains
# ECO_TABLE, when set, is the table of the spare cells that a metal-only ECO
# uses (eco/<name>/cells.csv): its spare flops are traced as scan flops, and
# every other spare flop must stay off the chains.
mkdir -p "$work"
rm -f "$work/chains.txt"
eco_args=()
if [ -n "${ECO_TABLE:-}" ]; then
    eco_args=(--eco-table "$ECO_TABLE")
fi
python3 "$root/scripts/scan_chains.py" "$netlist" --output "$work/chains.txt" "${eco_args[@]}"
trace_status=$?
if [ ! -s "$work/chains.txt" ]; then
    echo "scan flush: no chain could be traced"
    echo "scan_flush: 0 passed, 12 failed"
    exit 1
fi

# prepare the simulation sources
# GATE_SIM_CMD is the simulator command, which takes the top, a file list and
# plusargs.
gate_sim=${GATE_SIM_CMD:-$root/tools/gate_sim.sh}
"$root/scripts/gate_files.sh" "$netlist" "$work" "$root/tests/scan/scan_flush_tb.sv" || exit 1

# shift every chain
$gate_sim scan_flush_tb "$work/files.f" +chains="$work/chains.txt" 2>&1 | tee "$work/sim.log"
sim_status=${PIPESTATUS[0]}

# A run that ends without its closing line crashed or was cut short.
if ! grep -Eq '^scan_flush: [0-9]+ passed, 0 failed$' "$work/sim.log" && [ "$sim_status" -eq 0 ]; then
    sim_status=1
fi
echo "scan flush: trace exit $trace_status, simulation exit $sim_status, $(( $(date +%s) - start )) s"
if [ "$trace_status" -ne 0 ] || [ "$sim_status" -ne 0 ]; then
    echo "scan flush: FAILED"
    exit 1
fi
echo "scan flush: all chains pass"
