#!/usr/bin/env bash
# ============================================================================
# signoff.sh  Every level to GDS, sign-off and the project's checks
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

log_dir=build/signoff-steps
mkdir -p "$log_dir"
passed=0
failed=0
failures=""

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
        echo "step $name: FAIL ($((SECONDS - start)) s)"
    fi
    grep -h "^SIGNOFF\|^eco_moves\|^equivalence\|^scan_sim\|^XCHECK\|^slvt\|^check\|^util\|^idle\|^flat\|^view_accuracy\|^slice_power" "$log" \
        | sed 's/^/    /'
}

# Layout of both levels, the slice first, since the top is built on its views
step layout        make gds-slice views-slice gds-top

# Whole sign-off runs, the slice first: the top's levels check reads it
step signoff-slice signoff run signoff/rat_slice.toml -j 8
step signoff-top   signoff run signoff/rat_top.toml -j 8

# Checks that sign-off does not make
step equiv-slice   make equiv-slice
step equiv-top     make equiv-top
step scan-slice    make scan-sim-slice
step scan-top      make scan-sim-top
step xcheck        make xcheck
step slvt-share    make slvt-share
step util-slice    make utilization-slice
step util-top      make utilization-top TOP_STAGE=final
step idle-power    make power-idle
step parasitics    make signoff-parasitics
step flat-timing   make flat-timing
step view-accuracy make view-accuracy
step slice-power   make slice-power-entry

# Late change on the routed layouts, the slice first, since the top's ECO
# is built on the slice's ECO views
step layout-eco          make eco-slice eco-top

# Whole sign-off runs of the ECO revision
step signoff-slice-eco   signoff run signoff/rat_slice_eco.toml -j 8
step signoff-top-eco     signoff run signoff/rat_top_eco.toml -j 8

# Checks that sign-off does not make, on the ECO revision
step moves-slice-eco     make eco-moves-slice
step moves-top-eco       make eco-moves-top
step equiv-slice-eco     make equiv-slice-eco
step equiv-top-eco       make equiv-top-eco
step scan-slice-eco      make scan-sim-slice-eco
step scan-top-eco        make scan-sim-top-eco
step xcheck-eco          make xcheck-eco
step slvt-share-eco      make slvt-share-eco
step util-slice-eco      make utilization-slice-eco
step util-top-eco        make utilization-top-eco
step idle-power-eco      make power-idle-eco
step parasitics-eco      make signoff-parasitics-eco
step flat-timing-eco     make flat-timing-eco
step view-accuracy-eco   make view-accuracy-eco
step slice-power-eco     make slice-power-entry-eco

echo
[ -n "$failures" ] && echo "failed steps:$failures"
echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
