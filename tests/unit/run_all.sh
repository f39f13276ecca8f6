#!/usr/bin/env bash
# Runs every unit testbench; one failing unit fails the whole.
set -uo pipefail
cd "$(dirname "$0")"

failed=0
passed=0
for unit in */run.sh; do
    name=${unit%/run.sh}
    echo "=== unit $name"
    if bash "$unit"; then
        passed=$((passed + 1))
    else
        echo "--- unit $name: FAIL"
        failed=$((failed + 1))
    fi
done

echo "units: $passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
