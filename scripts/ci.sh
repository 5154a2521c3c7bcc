#!/usr/bin/env bash
# ============================================================================
# ci.sh  Integration steps side by side on pinned cores
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

if ((BASH_VERSINFO[0] * 100 + BASH_VERSINFO[1] < 501)); then
    echo "ci: needs bash 5.1 or newer (wait -n -p)"
    exit 1
fi

# Each step's make runs one recipe at a time, whatever make ci was given, so
# that a step never uses more cores than it holds.
unset MAKEFLAGS MFLAGS

log_dir=build/ci
mkdir -p "$log_dir"

slice=build/rat_slice
top=build/rat_top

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
# only at that count. The xcheck and scan scripts pin 1 and 4 threads of
# their own. Steps are listed in order of priority, each after what it needs.
cores_total=15
steps="
    slice-place     8  -
    slice-final     8  slice-place
    top-place       8  slice-final
    top-final       8  top-place
    top-feed        1  top-final
    top-equiv       4  top-final
    top-layout      7  top-final
    top-function    5  -
    slice-function  2  -
    xcheck          1  -
    slice-check     2  slice-place
    slice-early     2  slice-place
    slice-equiv     4  slice-final
    slice-scan      4  slice-final
    slice-layout    4  slice-final
    top-check       2  top-place
    top-early       2  top-place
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
        slice-layout)
            signoff run signoff/rat_slice.toml -j "$cores" --only "$layout_checks" \
                --out build/signoff/rat_slice.layout ;;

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
# Step list
# ----------------------------------------------------------------------------

# Read and check the table
order=()
declare -A cores needs state started
while read -r name count need; do
    [ -n "$name" ] || continue
    [ "$need" = - ] && need=""
    for earlier in ${need//,/ }; do
        if [ -z "${state[$earlier]:-}" ]; then
            echo "ci: step $name needs $earlier, which is not listed before it"
            exit 1
        fi
    done
    if ((count < 1 || count > cores_total)); then
        echo "ci: step $name holds $count cores, outside 1 to $cores_total"
        exit 1
    fi
    order+=("$name")
    cores[$name]=$count
    needs[$name]=${need//,/ }
    state[$name]=waiting
done <<< "$steps"

# ----------------------------------------------------------------------------
# Scheduler
# ----------------------------------------------------------------------------

# Each step runs in a process group of its own, so that a cancelled run can
# stop every tool that a step started.
set -m
declare -A step_of
free=$cores_total
running=0
passed=0
failed=0
failures=""

cancel() {
    local pid
    for pid in "${!step_of[@]}"; do
        kill -TERM -- "-$pid" 2> /dev/null
    done
    echo "ci: cancelled after $SECONDS s, ${#step_of[@]} steps stopped"
    exit 1
}
trap cancel INT TERM

report() {
    local name=$1 status=$2 seconds=$3
    if [ "$status" -eq 0 ]; then
        state[$name]=pass
        passed=$((passed + 1))
        echo "step $name: pass ($seconds s)"
    else
        state[$name]=FAIL
        failed=$((failed + 1))
        failures="$failures $name"
        echo "step $name: FAIL ($seconds s), last lines of $log_dir/$name.log:"
        tail -25 "$log_dir/$name.log" | sed 's/^/    /'
    fi
}

while :; do
    # Start what is ready and fits
    for name in "${order[@]}"; do
        [ "${state[$name]}" = waiting ] || continue
        ready=1
        blocked=""
        for need in ${needs[$name]}; do
            case ${state[$need]} in
                pass) ;;
                FAIL) blocked=$need ;;
                *)    ready=0 ;;
            esac
        done
        if [ -n "$blocked" ]; then
            echo "not run, because step $blocked failed" > "$log_dir/$name.log"
            report "$name" 1 0
            continue
        fi
        ((ready && cores[$name] <= free)) || continue
        run_step "$name" "${cores[$name]}" < /dev/null > "$log_dir/$name.log" 2>&1 &
        step_of[$!]=$name
        started[$name]=$SECONDS
        state[$name]=running
        free=$((free - cores[$name]))
        running=$((running + 1))
        echo "start $name on ${cores[$name]} cores at $SECONDS s"
    done

    # Collect the next step to end
    ((running > 0)) || break
    wait -n -p pid
    status=$?
    name=${step_of[$pid]}
    unset "step_of[$pid]"
    free=$((free + cores[$name]))
    running=$((running - 1))
    report "$name" "$status" $((SECONDS - started[$name]))
done

# Summary
echo
[ -n "$failures" ] && echo "failed steps:$failures"
echo "wall time: $((SECONDS / 60)) min $((SECONDS % 60)) s"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
