#!/usr/bin/env bash
# Testbench runs of one build

set -uo pipefail

binary=${1:?usage: run_bench.sh BINARY RUN...}
shift
work=$(dirname "$binary")
passed=0
failed=0

# run each test and read its last line
# The simulator's closing report, whose lines start with a dash, is skipped.
for run in "$@"; do
    log="$work/${run//[=+ ]/_}.log"
    timeout 300 "$binary" +$run > "$log" 2>&1
    status=$?
    last=$(grep -v '^- ' "$log" | tail -n 1)
    if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error" "$log"; then
        echo "run_bench: $run passed"
        passed=$((passed + 1))
    else
        echo "run_bench: $run FAILED (exit $status, last line '$last'), log in $log"
        failed=$((failed + 1))
    fi
done
echo "run_bench: $passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
