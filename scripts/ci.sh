#!/usr/bin/env bash
# ============================================================================
# ci.sh  Integration steps side by side on pinned cores
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

# Each step's make runs one recipe at a time, whatever make ci was given, so
# that a step never uses more cores than it holds.
unset MAKEFLAGS MFLAGS

log_dir=build/ci
mkdir -p "$log_dir"

slice=build/rat_slice
top=build/rat_top
eco=build/eco

function_checks=lock,design,bench,coverage,mutants

# Checks of the routed layout that CI holds each level to: constraints,
# macros, supplies, routing and slack against signoff/pending
layout_checks=sdc,constrained,exceptions,macros,grid,routing,slack

# ----------------------------------------------------------------------------
# Steps
# ----------------------------------------------------------------------------

# A step holds its cores from start to end, and the steps that run at once
# never hold more than the 15 cores of the machine. The layout chain holds
# the 8 threads that tools/tools.mk pins, because the layout repeats exactly
# only at that count. The slice's ECO stage runs its 8 threads on 2 cores
# for about a minute beside that chain. The xcheck and scan scripts pin 1
# and 4 threads of their own. Steps are listed in order of priority, each
# after what it needs. The function checks of both tops stand ahead of the
# layout checks, because the ECO top's is the longest step (14 min on 5
# cores) and needs only the patched sources.
cores_total=15
steps="
    slice-place     8  -
    slice-final     8  slice-place
    top-place       8  slice-final
    top-final       8  top-place
    eco-sources     1  -
    eco-slice       2  slice-final
    eco-top         8  top-final,eco-slice,eco-sources
    eco-top-layout  7  eco-top
    top-feed        1  top-final
    top-straps      1  top-final
    check-cases     1  top-final
    top-function    5  -
    top-function-eco   5  eco-sources
    slice-function  2  -
    xcheck          1  -
    slice-check     2  slice-place
    slice-early     2  slice-place
    slice-scan      4  slice-final
    top-equiv       4  top-final
    slice-equiv     4  slice-final
    slice-layout    4  slice-final
    slice-lead      1  slice-final
    top-check       2  top-place
    top-early       2  top-place
    eco-moves       1  eco-top
    eco-slice-layout 4 eco-slice,eco-sources
    top-layout      7  top-final
    slice-function-eco 2  eco-sources
"

# Only the layout chain lets make walk the content stamps. Every other make
# step names the databases that it reads with -o, because two makes that
# walk one stamp at the same time can corrupt it, and the chain is walking
# them while these steps run.
run_step() {
    local cores=$2
    case $1 in
        slice-place)
            make place-slice ;;
        slice-final)
            make final-slice gds-slice views-slice ;;
        top-place)
            make place-top ;;
        top-final)
            make final-top gds-top ;;

        top-feed)
            python3 scripts/feed_points.py --def "$top/final.def" --out "$top/feed_points.toml" &&
                cmp "$top/feed_points.toml" signoff/rat_top.power.toml ;;
        top-straps)
            make -o "$top/final.odb" strap-check ;;
        check-cases)
            make check-cases ;;
        top-equiv)
            make -o "$top/final.odb" -o "$slice/rat_slice_slow.lib" equiv-top EQUIV_THREADS="$cores" ;;
        top-layout)
            signoff run signoff/rat_top.toml -j "$cores" --only "$layout_checks" \
                --out build/signoff/rat_top.layout ;;

        top-function)
            signoff run signoff/rat_top.toml -j "$cores" --only "$function_checks" \
                --out build/signoff/rat_top.function ;;
        slice-function)
            signoff run signoff/rat_slice.toml -j "$cores" --only "$function_checks" \
                --out build/signoff/rat_slice.function ;;
        xcheck)
            make xcheck ;;

        slice-check)
            make -o "$slice/place.odb" check-slice THREADS="$cores" ;;
        slice-early)
            signoff run signoff/rat_slice.toml -j "$cores" --early "$slice/place.def" \
                --out build/signoff/rat_slice.early ;;
        slice-equiv)
            make -o "$slice/final.odb" equiv-slice EQUIV_THREADS="$cores" ;;
        slice-scan)
            make scan-sim-slice ;;
        slice-lead)
            make -o "$slice/final.odb" clock-lead-slice THREADS="$cores" ;;
        slice-layout)
            signoff run signoff/rat_slice.toml -j "$cores" --only "$layout_checks" \
                --out build/signoff/rat_slice.layout ;;

        eco-sources)
            make eco-sources synth-slice-eco THREADS="$cores" ;;
        eco-slice)
            make -o "$slice/final.odb" eco-slice ;;
        eco-top)
            make -o "$slice/final.odb" -o "$slice/rat_slice_slow.lib" -o "$top/final.odb" \
                -o "$eco/rat_slice/final.odb" -o "$eco/rtl/patched" eco-top synth-top-eco ;;
        eco-moves)
            make -o "$slice/final.odb" -o "$top/final.odb" -o "$eco/rat_slice/final.odb" \
                -o "$eco/rat_top/final.odb" eco-moves-slice eco-moves-top ;;
        eco-top-layout)
            signoff run signoff/rat_top_eco.toml -j "$cores" --only "frozen,$layout_checks" \
                --out build/signoff/rat_top_eco.layout ;;
        eco-slice-layout)
            signoff run signoff/rat_slice_eco.toml -j "$cores" --only "frozen,$layout_checks" \
                --out build/signoff/rat_slice_eco.layout ;;
        top-function-eco)
            signoff run signoff/rat_top_eco.toml -j "$cores" --only "$function_checks" \
                --out build/signoff/rat_top_eco.function ;;
        slice-function-eco)
            signoff run signoff/rat_slice_eco.toml -j "$cores" --only "$function_checks" \
                --out build/signoff/rat_slice_eco.function ;;

        top-check)
            make -o "$top/place.odb" check-top THREADS="$cores" ;;
        top-early)
            signoff run signoff/rat_top.toml -j "$cores" --early "$top/place.def" \
                --out build/signoff/rat_top.early ;;

        *)
            echo "ci: step $1 has no command"
            return 1 ;;
    esac
}

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

run_name=ci
source scripts/steps.sh
