#!/usr/bin/env bash
# Testbench runs on a gate netlist

set -uo pipefail

netlist=${1:?usage: gate_bench.sh NETLIST WORK_FOLDER MODEL TESTBENCH RUN...}
work=${2:?usage: gate_bench.sh NETLIST WORK_FOLDER MODEL TESTBENCH RUN...}
model=${3:?usage: gate_bench.sh NETLIST WORK_FOLDER MODEL TESTBENCH RUN...}
testbench=${4:?usage: gate_bench.sh NETLIST WORK_FOLDER MODEL TESTBENCH RUN...}
shift 4
root=$(cd "$(dirname "$0")/.." && pwd)
gate_sim=${GATE_SIM_CMD:-$root/tools/gate_sim.sh}
echo "gate bench: $netlist, work folder $work"

# list the cells, memories, netlist, model and testbench
# The netlist has no lane parameter, so the testbench instantiates it with
# its default.
"$root/scripts/gate_files.sh" "$netlist" "$work" "$testbench" || exit 1
{
    echo "+define+RSB_LANES_DEFAULT"
    grep -v "$testbench" "$work/files.f"
    echo "$model"
    echo "$testbench"
} > "$work/bench.f"

# run each test and read its last line
passed=0
failed=0
for run in "$@"; do
    log="$work/${run//[=+ ]/_}.log"
    timeout 1800 $gate_sim pisces_rsb_tb "$work/bench.f" +$run > "$log" 2>&1
    status=$?
    last=$(grep -v '^- ' "$log" | tail -n 1)
    if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
        echo "gate bench: $run passed"
        passed=$((passed + 1))
    else
        echo "gate bench: $run FAILED (exit $status, last line '$last'), log in $log"
        failed=$((failed + 1))
    fi
done
echo "gate bench: $passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
