#!/usr/bin/env bash
# Equivalence of a netlist with the RTL

set -uo pipefail

netlist=${1:?usage: equiv.sh NETLIST WORK_FOLDER RTL_FILES...}
work=${2:?usage: equiv.sh NETLIST WORK_FOLDER RTL_FILES...}
shift 2
sources=("$@")
root=$(cd "$(dirname "$0")/.." && pwd)
gatesyn=${GATESYN:-gatesyn}
eqcheck=${EQCHECK:-eqcheck}
budget=${EQUIV_BUDGET_S:-3600}
start=$(date +%s)

if [ ! -f "$netlist" ] || [ "${#sources[@]}" -eq 0 ]; then
    echo "equiv: no netlist $netlist or no RTL files"
    exit 1
fi

# resolve links, which eqcheck refuses
mkdir -p "$work"
work=$(realpath "$work")
netlist=$(realpath "$netlist")
lib_dir=$(realpath "$FLOW_HOME/platforms/asap7/lib/NLDM")
rm -rf "$work/in" "$work"/eqcheck.work.*
mkdir -p "$work/in"
echo "equiv: $netlist in $work"

# list the SS libraries of every threshold voltage and the memories
libraries=()
for vt in RVT LVT SLVT; do
    libraries+=("$lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
    libraries+=("$lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz")
    for group in SIMPLE AO OA; do
        libraries+=("$lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz")
    done
done
for macro in fakeram_256x128 fakeregfile_64x64 fakeregfile_128x64; do
    libraries+=("$lib_dir/$macro.lib")
done

# synthesize again for the inner stages
echo "equiv: synthesis with inner stages, log in $work/synth.log"
cd "$root"
if ! SYNTH_STAGES="$work/in/stages" "$gatesyn" tools/synth.tcl "$work/in/synth.v" "${sources[@]}" > "$work/synth.log" 2>&1; then
    tail -20 "$work/synth.log"
    echo "equiv: synthesis failed"
    exit 1
fi

# write the reference without the scan outputs
echo "equiv: reference, log in $work/reference.log"
library_options=()
for library in "${libraries[@]}"; do
    library_options+=(--lib "$library")
done
if ! "$gatesyn" ref --top pisces_rsb "${library_options[@]}" --remove-port scan_out \
        --findings "$work/findings.txt" -o "$work/in/ref.v" "${sources[@]}" > "$work/reference.log" 2>&1; then
    tail -20 "$work/reference.log"
    echo "equiv: reference failed"
    exit 1
fi
grep -E '^(x|z|undriven|full_case|parallel_case|latch|async) ' "$work/findings.txt" | sed 's/^/equiv: reference finding: /'

# copy the netlists without the scan outputs
python3 "$root/scripts/drop_ports.py" "$work/in/synth.v" "$work/in/synth_net.v" --port scan_out || exit 1
python3 "$root/scripts/drop_ports.py" "$netlist" "$work/in/net.v" --port scan_out || exit 1

# write the jobs
# The first proves the synthesized netlist equal to the RTL, with the inner
# stages as hints. The second proves the given netlist equal to the
# synthesized one, with the clock gate copies of the clock tree allowed.
# Both are one-way (replace), so together they make each power-up of the
# given netlist act as some power-up of the RTL.
liberty_files=$(printf "'%s', " "${libraries[@]}")
for job in synth layout; do
    sed -e "s|@LIBERTY_FILES@|${liberty_files%, }|" -e "s|@BUDGET_S@|$budget|" \
        "$root/tools/equiv_$job.yaml.in" > "$work/$job.yaml"
done

# prove in the work folder
# Only exit 0 passes; 1 is a difference and 2 no answer.
cd "$work"
for job in synth layout; do
    echo "equiv: eqcheck, job $job, budget $budget s"
    "$eqcheck" --config "$job.yaml" > "eqcheck_$job.out" 2>&1
    status=$?
    grep -E "Verdict|differ" "eqcheck_$job.out" | tail -5 | sed "s/^/equiv: $job: /"
    echo "equiv: job $job, eqcheck exit $status, $(( $(date +%s) - start )) s"
    if [ "$status" -ne 0 ]; then
        echo "equiv: FAILED in job $job, see $work/eqcheck_$job.out"
        exit 1
    fi
done
echo "equiv: the synthesized netlist is equivalent to the RTL, and the netlist to the synthesized one"
