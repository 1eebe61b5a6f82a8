#!/usr/bin/env bash
# Continuous integration steps
set -u
passed=0
failed=0
failures=()

# Run one make target and count it
step() {
    echo "ci: step $1"
    if make --no-print-directory "$1"; then
        passed=$((passed + 1))
        echo "ci: step $1 passed"
    else
        failed=$((failed + 1))
        failures+=("$1")
        echo "ci: step $1 FAILED"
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

if [ "$failed" -gt 0 ]; then
    echo "ci: failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
