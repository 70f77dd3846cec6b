#!/usr/bin/env bash
# Runs every CI step, keeps going after a failure, and ends on a count line.
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "=== $name: $*"
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name: pass"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== $name: FAIL"
    fi
}

# FUNCTION
step slice-function make bench-slice
step top-function make bench-top

# FLOW THROUGH GLOBAL PLACEMENT
step slice-place make slice-place
step slice-floorplan-check make slice-check

# CONSTRAINTS
step slice-early make early-slice
step top-early make early-top

for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
