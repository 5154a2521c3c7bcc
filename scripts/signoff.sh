#!/usr/bin/env bash
# ============================================================================
# signoff.sh  Both revisions to GDS, sign-off and the project's checks
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

unset MAKEFLAGS MFLAGS

log_dir=build/signoff-steps
mkdir -p "$log_dir"

slice=build/rat_slice
top=build/rat_top
eco=build/eco

# ----------------------------------------------------------------------------
# Steps
# ----------------------------------------------------------------------------

# The layout steps build every database, the slice ahead of the top, since
# the top is built on its views, and the base ahead of the ECO. Only they
# let make walk the content stamps. Every later make step names the
# databases and sources that it reads with -o, and the project's own checks
# run one after another, because two makes that walk one stamp at the same
# time can corrupt it. Each level's whole sign-off run follows the slice's,
# which the top's levels check reads.
cores_total=15
steps="
    layout              8  -
    layout-eco          8  layout
    signoff-slice       6  layout
    signoff-top         6  signoff-slice
    slice-power         1  signoff-slice
    parasitics          2  signoff-top
    flat-timing         2  parasitics
    view-accuracy       1  parasitics
    signoff-slice-eco   6  layout-eco
    signoff-top-eco     6  signoff-slice-eco
    slice-power-eco     1  signoff-slice-eco
    parasitics-eco      2  signoff-top-eco
    flat-timing-eco     2  parasitics-eco
    view-accuracy-eco   1  parasitics-eco
    equiv-slice         4  layout-eco
    equiv-top           4  equiv-slice
    scan-slice          4  equiv-top
    scan-top            4  scan-slice
    xcheck              1  scan-top
    slvt-share          1  xcheck
    util-slice          1  slvt-share
    util-top            1  util-slice
    idle-power          4  util-top
    lead                1  idle-power
    straps              1  lead
    cases               1  straps
    moves-eco           1  cases
    equiv-slice-eco     4  moves-eco
    equiv-top-eco       4  equiv-slice-eco
    scan-slice-eco      4  equiv-top-eco
    scan-top-eco        4  scan-slice-eco
    xcheck-eco          1  scan-top-eco
    slvt-share-eco      1  xcheck-eco
    util-slice-eco      1  slvt-share-eco
    util-top-eco        1  util-slice-eco
    lead-eco            1  util-top-eco
    straps-eco          1  lead-eco
    idle-power-eco      4  straps-eco
"

# Databases, views and sources that the later steps must not rebuild
built=(
    "$slice/place.odb" "$slice/final.odb" "$slice/rat_slice_slow.lib" "$slice/rat_slice.lef"
    "$top/place.odb" "$top/final.odb"
    "$eco/rtl/patched" "$eco/tb/patched" "$eco/synth/rat_slice/netlist.v" "$eco/synth/rat_top/netlist.v"
    "$eco/rat_slice/final.odb" "$eco/rat_slice/rat_slice_slow.lib" "$eco/rat_top/final.odb"
)
kept=()
for file in "${built[@]}"; do
    kept+=(-o "$file")
done

run_step() {
    local cores=$2
    case $1 in
        layout)
            make gds-slice views-slice gds-top ;;
        layout-eco)
            make eco-sources synth-slice-eco synth-top-eco eco-slice eco-top ;;

        signoff-slice)
            signoff run signoff/rat_slice.toml -j "$cores" ;;
        signoff-top)
            signoff run signoff/rat_top.toml -j "$cores" ;;
        slice-power)
            make "${kept[@]}" slice-power-entry ;;
        parasitics)
            make "${kept[@]}" signoff-parasitics ;;
        flat-timing)
            make "${kept[@]}" flat-timing ;;
        view-accuracy)
            make "${kept[@]}" view-accuracy ;;

        signoff-slice-eco)
            signoff run signoff/rat_slice_eco.toml -j "$cores" ;;
        signoff-top-eco)
            signoff run signoff/rat_top_eco.toml -j "$cores" ;;
        slice-power-eco)
            make "${kept[@]}" slice-power-entry-eco ;;
        parasitics-eco)
            make "${kept[@]}" signoff-parasitics-eco ;;
        flat-timing-eco)
            make "${kept[@]}" flat-timing-eco ;;
        view-accuracy-eco)
            make "${kept[@]}" view-accuracy-eco ;;

        equiv-slice)    make "${kept[@]}" equiv-slice EQUIV_THREADS="$cores" ;;
        equiv-top)      make "${kept[@]}" equiv-top EQUIV_THREADS="$cores" ;;
        scan-slice)     make "${kept[@]}" scan-sim-slice ;;
        scan-top)       make "${kept[@]}" scan-sim-top ;;
        xcheck)         make "${kept[@]}" xcheck ;;
        slvt-share)     make "${kept[@]}" slvt-share ;;
        util-slice)     make "${kept[@]}" utilization-slice ;;
        util-top)       make "${kept[@]}" utilization-top TOP_STAGE=final ;;
        idle-power)     make "${kept[@]}" power-idle ;;

        lead)           make "${kept[@]}" clock-lead-slice THREADS="$cores" ;;
        straps)         make "${kept[@]}" strap-check ;;
        cases)          make check-cases ;;
        moves-eco)      make "${kept[@]}" eco-moves-slice eco-moves-top ;;
        equiv-slice-eco) make "${kept[@]}" equiv-slice-eco EQUIV_THREADS="$cores" ;;
        equiv-top-eco)  make "${kept[@]}" equiv-top-eco EQUIV_THREADS="$cores" ;;
        scan-slice-eco) make "${kept[@]}" scan-sim-slice-eco ;;
        scan-top-eco)   make "${kept[@]}" scan-sim-top-eco ;;
        xcheck-eco)     make "${kept[@]}" xcheck-eco ;;
        slvt-share-eco) make "${kept[@]}" slvt-share-eco ;;
        util-slice-eco) make "${kept[@]}" utilization-slice-eco ;;
        util-top-eco)   make "${kept[@]}" utilization-top-eco ;;
        lead-eco)       make "${kept[@]}" clock-lead-slice-eco THREADS="$cores" ;;
        straps-eco)     make "${kept[@]}" strap-check-eco ;;
        idle-power-eco) make "${kept[@]}" power-idle-eco ;;

        *)
            echo "signoff: step $1 has no command"
            return 1 ;;
    esac
}

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

run_name=signoff
figure_lines="^SIGNOFF\|^clock_lead: \(slow\|fast\), [0-9]\|^clock_lead: [a-z]* \(PASS\|FAIL\)\|^strap_check: \(PASS\|FAIL\)\|^cases: [0-9]\|^eco_moves: \(changed\|PASS\|FAIL\)\|^equivalence\|^scan_sim\|^XCHECK\|^slvt\|^check\|^util\|^idle\|^flat\|^view_accuracy\|^slice_power"
source scripts/steps.sh
