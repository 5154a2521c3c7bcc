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

# Checks of the routed layout that CI holds each level to: constraints,
# macros, supplies, routing and slack against signoff/pending
layout_checks=sdc,constrained,exceptions,macros,grid,routing,slack

# Sign-off checks on the sources, with coverage from RTL freeze on
for level in rat_slice rat_top; do
    step "$level-function" signoff run signoff/$level.toml -j 8 \
        --only lock,design,bench,coverage,mutants --out build/signoff/$level.function
done
step xcheck         make xcheck

# Slice at full size through detailed routing
step slice-place    make place-slice
step slice-check    make check-slice
step slice-early    make early-slice
step slice-final    make final-slice gds-slice views-slice
step slice-layout   signoff run signoff/rat_slice.toml -j 8 \
    --only $layout_checks --out build/signoff/rat_slice.layout
step slice-equiv    make equiv-slice
step slice-scan     make scan-sim-slice

# Top on the routed slice's views
step top-place      make place-top
step top-check      make check-top
step top-early      make early-top
step top-final      make final-top gds-top
step top-feed       bash -c "python3 scripts/feed_points.py --def build/rat_top/final.def \
    --out build/rat_top/feed_points.toml && cmp build/rat_top/feed_points.toml signoff/rat_top.power.toml"
step top-layout     signoff run signoff/rat_top.toml -j 8 \
    --only $layout_checks --out build/signoff/rat_top.layout
step top-equiv      make equiv-top

echo
[ -n "$failures" ] && echo "failed steps:$failures"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
