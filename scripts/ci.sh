#!/usr/bin/env bash
# ============================================================================
# ci.sh  Integration steps with a pass and fail count
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

log_dir=build/ci
mkdir -p "$log_dir"
passed=0
failed=0
failures=""

# Runs one named step into its own log
step() {
    local name=$1
    shift
    local log=$log_dir/$name.log
    local start=$SECONDS
    if "$@" > "$log" 2>&1; then
        passed=$((passed + 1))
        echo "step $name: pass ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "step $name: FAIL ($((SECONDS - start)) s), last lines of $log:"
        tail -25 "$log" | sed 's/^/    /'
    fi
}

# Sign-off checks on the sources, with mutants now that the bench passes
for level in rat_slice rat_top; do
    step "$level-function" signoff run signoff/$level.toml -j 8 \
        --only lock,design,bench,mutants --out build/signoff/$level.function
done

# Flow at full size, as far as it goes
step slice-place  make place-slice
step slice-check  make check-slice
step slice-timing make timing-slice
step slice-views  make views-slice
step slice-early  make early-slice
step top-place    make place-top
step top-check    make check-top

step top-groute   make groute-top
step top-timing   make timing-top TOP_STAGE=groute
step top-early    make early-top

# Slack that the pending list does not name
step slack-pending python3 scripts/check_slack.py \
    build/rat_slice/timing.func.log build/rat_slice/timing.shift.log \
    build/rat_top/timing.func.log build/rat_top/timing.shift.log

echo
[ -n "$failures" ] && echo "failed steps:$failures"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
