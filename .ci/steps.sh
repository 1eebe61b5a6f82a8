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
    local level="JOBS=4 THREADS=4 OWN_THREADS=4"
    step model-check
    step cases-check
    step function $level
    step ci-flow $level
    step equiv $level
    step early $level
    step checks
    step landing-check $level
    step xsim-seeds $level
    step xsim-seeds-fail $level
    step gating-check $level
    step hold-check $level
    step hold-check-fail $level
    step lockstep $level
    step lockstep-fail $level
    step spare-distance
    step spare-distance-fail
}

# A level's bench, synthesis, placement and early check, on at most $3 cores
level_steps() {
    local level="GRADE=$1 FLOW_RUN=${run}_$2 JOBS=$3 THREADS=$3 OWN_THREADS=$3"
    step bench $level
    step ci-flow $level
    step early $level
}

# The 12-channel derivative's checks that reach into abeam_cal through u_cal
derivative_steps() {
    local level="GRADE=abeam_cal_12ch FLOW_RUN=${run}_12ch JOBS=4 THREADS=4 OWN_THREADS=4"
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

# The four-SRAM derivative's floorplan plan, lockstep with abeam_cal and SRAM models
four_sram_steps() {
    local level="GRADE=abeam_cal_4ram FLOW_RUN=${run}_4ram JOBS=4 THREADS=4 OWN_THREADS=4"
    step checks $level
    step lockstep $level
    step lockstep-fail $level
    step sram-model-check $level
    step sram-model-check-fail $level
}

# Run the four groups side by side, each with its own log
# The 1.2 GHz grade has the shortest list and runs on 3 cores, so that the groups take 15 cores at most.
groups=(main 1g2 12ch 4ram)
pids=()
for group in "${groups[@]}"; do
    tally="$logs/$group.tally"
    : > "$tally"
    case $group in
        main) main_steps ;;
        1g2) level_steps abeam_cal_1g2 1g2 3 ;;
        12ch) level_steps abeam_cal_12ch 12ch 4; derivative_steps ;;
        4ram) level_steps abeam_cal_4ram 4ram 4; four_sram_steps ;;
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
for group in "${groups[@]}"; do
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
