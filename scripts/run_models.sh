#!/usr/bin/env bash
# Murphi model checks

set -u -o pipefail

repo=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
out_dir=${MODEL_BUILD_DIR:-$repo/build/model}
threads=4
time_limit=300

if [ $# -gt 0 ]; then
  models=("$@")
else
  models=("$repo/model/murphi/rsb_messages.m" "$repo/model/murphi/rsb_pipeline.m")
fi

# check the tools
for tool in rumur cc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL: $tool is not installed"
    [ "$tool" = rumur ] && echo "the checker comes from the Debian package rumur"
    echo "0 passed, ${#models[@]} failed"
    exit 1
  fi
done
echo "checker: $(rumur --version 2>&1 | head -n 1)"

mkdir -p "$out_dir" || exit 1
passed=0
failed=0

for model in "${models[@]}"; do
  name=$(basename "$model" .m)
  log=$out_dir/$name.log
  echo "== $name"

  if [ ! -f "$model" ]; then
    echo "FAIL: $name: no such model $model"
    failed=$((failed + 1))
    continue
  fi

  # generate the verifier
  echo "$name: generating C"
  if ! rumur --threads "$threads" --deadlock-detection stuck --value-type int32_t \
       --pack-state off --output "$out_dir/$name.c" "$model" > "$out_dir/$name.gen.log" 2>&1; then
    cat "$out_dir/$name.gen.log"
    echo "FAIL: $name: the checker rejected the model"
    failed=$((failed + 1))
    continue
  fi

  # compile it
  echo "$name: compiling"
  if ! cc -std=c11 -O2 -mcx16 -o "$out_dir/$name" "$out_dir/$name.c" -lpthread \
       > "$out_dir/$name.cc.log" 2>&1; then
    cat "$out_dir/$name.cc.log"
    echo "FAIL: $name: the verifier did not compile"
    failed=$((failed + 1))
    continue
  fi

  # run it with the time limit, a time-out counts as a failure
  echo "$name: checking with $threads threads, at most $time_limit s"
  start=$(date +%s)
  timeout "$time_limit" "$out_dir/$name" > "$log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  states=$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' "$log" | tail -n 1)

  if [ "$status" -eq 124 ]; then
    echo "FAIL: $name: no result within $time_limit s (log $log)"
    failed=$((failed + 1))
  elif [ "$status" -ne 0 ] || ! grep -q 'No error found' "$log"; then
    awk '/error trace for the error/ { found = 1; next } found && NF { print; exit }' "$log"
    grep -E 'cover .* not hit' "$log"
    echo "FAIL: $name: $states, exit status $status, $seconds s (log $log)"
    failed=$((failed + 1))
  else
    echo "PASS: $name: $states, $seconds s"
    passed=$((passed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
