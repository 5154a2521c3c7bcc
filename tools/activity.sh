#!/usr/bin/env bash
# ============================================================================
# activity.sh  Workload activity of the RTL in two windows
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/.."

out=${1:?usage: tools/activity.sh OUT_DIR}
seed=${SEED:-1}
design=${ACTIVITY_DESIGN:-designs/rat_top.json}
mkdir -p "$out"
rm -f "$out"/windows.tsv "$out"/full.saif "$out"/idle.saif

fail() {
    echo "activity: $*" >&2
    exit 1
}

[ -f "$design" ] || fail "no $design"
command -v poppy > /dev/null || fail "poppy is not on PATH"

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

# The testbench runs on the RTL with the project's own models of the SRAMs
# and the clock gate cell, which the RTL instantiates.
sources=$out/sources.f
{
    jq -r '(.inc + .bench.inc) | unique | .[] | "+incdir+" + .' "$design"
    ls model/cells/*.v model/sram/*.v
    jq -r '.files[], .bench.files[]' "$design"
} > "$sources"
timescale=$(jq -r '.bench.timescale' "$design")
while read -r line; do
    case $line in
        +incdir+*) [ -d "${line#+incdir+}" ] || fail "no include folder ${line#+incdir+}" ;;
        *)         [ -f "$line" ] || fail "no source $line" ;;
    esac
done < "$sources"

# The workload run keeps the plusargs that the design gives it, such as the
# revision of the reference model.
workload=$(jq -r '[.bench.plusargs[] | select(split(" ")[0] == "+test=workload")] | if length == 1 then .[0] else empty end' "$design")
[ -n "$workload" ] || fail "no single workload run in $design"

simulate() {
    local log=$1
    shift
    poppy sim -f "$sources" --top rat_tb --timescale "$timescale" --seed "$seed" \
        $workload --status "$log.status" --status-ended "$@" > "$log" 2>&1
}

# ----------------------------------------------------------------------------
# Whole workload run
# ----------------------------------------------------------------------------

# The testbench prints where its windows begin and end. The full-load
# window is 1,000 cycles of ten-operation groups after 200 cycles of warm-up.
# The idle window is 1,100 cycles with clocks running after the pipeline
# has drained, with no group, flush, retire or release.
log=$out/workload.log
status=0
simulate "$log" || status=$?
[ "$status" -eq 0 ] || fail "workload run exited with $status, see $log"
grep -q "^BENCH PASS" "$log" || fail "workload run did not pass, see $log"
[ "$(head -1 "$log.status")" = "ran 0" ] || fail "workload run status: $(head -1 "$log.status")"

figure() {
    local value
    value=$(awk -v name="$1" '$1 == "FIGURE" && $2 == name { print $3 }' "$log")
    [ -n "$value" ] || fail "no FIGURE $1 in $log"
    echo "$value"
}

# Ticks of the testbench's precision (1 ps)
ticks() {
    awk -v ns="$1" 'BEGIN { printf "%d", ns * 1000 + 0.5 }'
}

full_start=$(ticks "$(figure full_start_ns)")
full_end=$(ticks "$(figure full_end_ns)")
idle_start=$(ticks "$(figure idle_start_ns)")
idle_end=$(ticks "$(figure idle_end_ns)")
ops=$(figure ops_per_kcycle)

# ----------------------------------------------------------------------------
# One run a window
# ----------------------------------------------------------------------------

# The run stops at the window's end, so it ends with a time-out status and a
# non-zero exit, which is expected. Any other status is a failure.
window() {
    local name=$1 start=$2 end=$3
    local log=$out/$name.log
    local status=0
    simulate "$log" --activity "$out/$name.saif" --activity-scope rat_tb.dut \
        --activity-from "$start" -timeout "$end" || status=$?
    [ "$(sed -n 1p "$log.status")" = "stopped 0" ] || fail "$name window run status: $(head -1 "$log.status"), see $log"
    [ "$(sed -n 2p "$log.status")" = "timeout $end" ] || fail "$name window run ended as: $(sed -n 2p "$log.status")"
    [ "$status" -le 1 ] || fail "$name window run exited with $status"
    ! grep -q "^ERROR\|BENCH FAIL" "$log" || fail "$name window run reported an error, see $log"
    [ -s "$out/$name.saif" ] || fail "no activity written for the $name window"
}

window full "$full_start" "$full_end"
window idle "$idle_start" "$idle_end"

printf "window\tstart_ps\tend_ps\n" > "$out/windows.tsv"
printf "full\t%s\t%s\n" "$full_start" "$full_end" >> "$out/windows.tsv"
printf "idle\t%s\t%s\n" "$idle_start" "$idle_end" >> "$out/windows.tsv"

echo "activity: full ${full_start}-${full_end} ps, idle ${idle_start}-${idle_end} ps, ops_per_kcycle $ops"
