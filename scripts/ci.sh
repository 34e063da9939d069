#!/usr/bin/env bash
# ============================================================================
# ci.sh
# Integration checks in two parallel lanes
# ============================================================================
set -uo pipefail

cd "$(dirname "$0")/.."
logs=build/ci
mkdir -p "$logs"

# Lanes: the testbench and mutants on one side, the slice's flow, the
# floorplan checks and the early constraint runs on the other.
{ make ci-function SIGNOFF_JOBS=8 && make ci-replay THREADS=2; } > "$logs/function.log" 2>&1 &
function_pid=$!
make ci-physical THREADS=4 VIEW_STAGE=3_place > "$logs/physical.log" 2>&1 &
physical_pid=$!

wait $function_pid
function_status=$?
wait $physical_pid
physical_status=$?

passed=0
failed=0
for lane in function physical; do
    echo "==== $lane"
    grep -E "^(PASS|FAIL|N/A|ERROR) |^SIGNOFF |^(PASS|FAIL)  |^make: \*\*\*|Error" "$logs/$lane.log" | sed 's/^/  /'
done

for status in $function_status $physical_status; do
    if [ "$status" -eq 0 ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
    fi
done

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
