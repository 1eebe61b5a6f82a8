#!/usr/bin/env bash
# Continuous integration steps
set -u
run=${FLOW_RUN:-ci}
logs=build/ci
mkdir -p "$logs"

# Run one make target, with any variables after it, and record its verdict
step() {
    local name="$*"
    echo "ci: step $name"
    if make --no-print-directory "$@"; then
        echo "ci: step $name passed"
        echo "passed $name" >> "$tally"
    else
        echo "ci: step $name FAILED"
        echo "FAILED $name" >> "$tally"
    fi
}

# The 16-channel block at 1.0 GHz
main_steps() {
    step model-check
    step cases-check
    step function JOBS=6
    step ci-flow
    step equiv
    step early
    step checks
    step landing-check
    step gating-check
    step hold-check
    step hold-check-fail
    step lockstep
    step lockstep-fail
    step spare-distance
    step spare-distance-fail
    step eco-splice-fail
}

# The 1.2 GHz grade and the 12-channel derivative: bench, synthesis, placement and the early check
level_steps() {
    local level="GRADE=$1 FLOW_RUN=${run}_$2 JOBS=4 THREADS=4"
    step bench $level
    step ci-flow $level
    step early $level
}

# The derivative's checks that reach into abeam_cal through u_cal
derivative_steps() {
    local level="GRADE=abeam_cal_12ch FLOW_RUN=${run}_12ch"
    step gating-check $level
    step gating-check-fail $level
    step hold-check $level
    step hold-check-fail $level
    step lockstep $level
    step lockstep-fail $level
    step rules-check $level
    step rules-check-fail $level
    step cordic-proof $level
}

# Run the three groups side by side, each with its own log, within the machine's cores
pids=()
for group in main 1g2 12ch; do
    tally="$logs/$group.tally"
    : > "$tally"
    case $group in
        main) main_steps ;;
        1g2) level_steps abeam_cal_1g2 1g2 ;;
        12ch) level_steps abeam_cal_12ch 12ch; derivative_steps ;;
    esac > "$logs/$group.log" 2>&1 &
    pids+=($!)
    echo "ci: group $group started, output in $logs/$group.log"
done
for pid in "${pids[@]}"; do
    wait "$pid"
done

# Print each group's log and count the steps
passed=0
failed=0
failures=()
for group in main 1g2 12ch; do
    echo "ci: ---- group $group"
    cat "$logs/$group.log"
    while read -r verdict name; do
        if [ "$verdict" = passed ]; then
            passed=$((passed + 1))
        else
            failed=$((failed + 1))
            failures+=("$name")
        fi
    done < "$logs/$group.tally"
done
if [ "$passed" -eq 0 ] && [ "$failed" -eq 0 ]; then
    echo "ci: no step ran"
    exit 1
fi
if [ "$failed" -gt 0 ]; then
    echo "ci: failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
