#!/usr/bin/env bash
# Runs every CI step, keeps going after a failure, and ends on a count line.
# The benches and the flow run side by side, each step logged on its own and
# printed in order at the end.
set -u
cd "$(dirname "$0")/.."

# The flow takes 8 threads, which leaves cores for the two benches.
export FLOW_THREADS=${FLOW_THREADS:-8}
logs=build/ci
rm -rf "$logs"
mkdir -p "$logs"

step() {
    local name=$1
    shift
    echo "=== $name: $*" > "$logs/$name.log"
    if "$@" >> "$logs/$name.log" 2>&1; then
        echo pass > "$logs/$name.result"
    else
        echo FAIL > "$logs/$name.result"
    fi
}

# FUNCTION
function_steps() {
    step slice-function make bench-slice
    step top-function make bench-top
}

# FLOW THROUGH GLOBAL PLACEMENT, THEN CONSTRAINTS
# The checks on the placed slice and the top's synthesis start once the
# slice is placed, and run side by side.
flow_steps() {
    step slice-place make slice-place
    step slice-floorplan-check make slice-check &
    step slice-early make early-slice &
    step top-early make early-top &
    wait
}

function_steps &
flow_steps &
wait

passed=0
failed=0
failures=()
for name in slice-function top-function slice-place slice-floorplan-check slice-early top-early; do
    cat "$logs/$name.log"
    result=$(cat "$logs/$name.result" 2>/dev/null || echo FAIL)
    echo "=== $name: $result"
    if [ "$result" = pass ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        failures+=("$name")
    fi
done

for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
