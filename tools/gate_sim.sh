#!/usr/bin/env bash
# Gate-level simulation with poppy

set -euo pipefail

top=${1:?usage: gate_sim.sh TOP FILE_LIST [PLUSARGS...]}
file_list=${2:?usage: gate_sim.sh TOP FILE_LIST [PLUSARGS...]}
shift 2

# run four-state from X at zero delay, which exits 1 on $error or $fatal
exec "${POPPY:-poppy}" sim -f "$file_list" --top "$top" -nospecify --threads 4 "$@"
