#!/usr/bin/env bash
# Reset X check of a gate netlist

set -uo pipefail

netlist=${1:?usage: xcheck.sh NETLIST [WORK_FOLDER]}
work=${2:-build/xcheck}
root=$(cd "$(dirname "$0")/.." && pwd)
start=$(date +%s)
echo "xcheck: $netlist, work folder $work"

# prepare the simulation sources
# GATE_SIM_CMD is the simulator command, which takes the top, a file list and
# plusargs.
gate_sim=${GATE_SIM_CMD:-$root/tools/gate_sim.sh}
"$root/scripts/gate_files.sh" "$netlist" "$work" "$root/tests/xcheck/xcheck_tb.sv" || exit 1

# reset from X and watch the control outputs
$gate_sim xcheck_tb "$work/files.f" 2>&1 | tee "$work/sim.log"
sim_status=${PIPESTATUS[0]}

# A run that ends without its closing line crashed or was cut short.
if ! grep -Eq '^xcheck: [0-9]+ passed, 0 failed$' "$work/sim.log" && [ "$sim_status" -eq 0 ]; then
    sim_status=1
fi
echo "xcheck: simulation exit $sim_status, $(( $(date +%s) - start )) s"
if [ "$sim_status" -ne 0 ]; then
    echo "xcheck: FAILED"
    exit 1
fi
echo "xcheck: every control output is known after reset"
