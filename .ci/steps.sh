#!/usr/bin/env bash
# Continuous integration steps
set -u
passed=0
failed=0
failures=()

# Run one make target, with any variables after it, and count it
step() {
    local name="$*"
    echo "ci: step $name"
    if make --no-print-directory "$@"; then
        passed=$((passed + 1))
        echo "ci: step $name passed"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "ci: step $name FAILED"
    fi
}

step model-check
step cases-check
step function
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

# The 1.2 GHz grade: its bench at 0.833 ns, and its own synthesis and placement with the early check
grade="GRADE=abeam_cal_1g2 FLOW_RUN=${FLOW_RUN:-ci}_1g2"
step bench $grade
step ci-flow $grade
step early $grade

if [ "$failed" -gt 0 ]; then
    echo "ci: failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
