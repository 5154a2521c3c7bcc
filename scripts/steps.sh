# ============================================================================
# steps.sh  Step scheduler on pinned cores, shared by CI and sign-off
# ============================================================================

# Sourced after the caller has set run_name, log_dir, cores_total, the step
# table (steps: name, cores, steps needed) and run_step NAME CORES. Lines of
# a step's log that match figure_lines, if set, are shown after its result.
figure_lines=${figure_lines:-}

if ((BASH_VERSINFO[0] * 100 + BASH_VERSINFO[1] < 501)); then
    echo "$run_name: needs bash 5.1 or newer (wait -n -p)"
    exit 1
fi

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
            echo "$run_name: step $name needs $earlier, which is not listed before it"
            exit 1
        fi
    done
    if ((count < 1 || count > cores_total)); then
        echo "$run_name: step $name holds $count cores, outside 1 to $cores_total"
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
    echo "$run_name: cancelled after $SECONDS s, ${#step_of[@]} steps stopped"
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
    if [ -n "$figure_lines" ]; then
        grep -h "$figure_lines" "$log_dir/$name.log" | sed 's/^/    /'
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
echo "$run_name: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
