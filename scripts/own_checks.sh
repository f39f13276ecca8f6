#!/usr/bin/env bash
# The project's own sign-off scripts, for what the sign-off command does not measure.
# Each is run; one that is missing or fails fails the whole.
set -uo pipefail
cd "$(dirname "$0")/.."

failed=0
passed=0

check() {
    local name=$1
    shift
    echo "=== $name"
    if "$@"; then
        passed=$((passed + 1))
    else
        echo "--- $name: FAIL"
        failed=$((failed + 1))
    fi
}

missing() {
    echo "$1: no script yet"
    return 1
}

check reset_xcheck bash scripts/xcheck.sh --self-test
check floorplan make -s flow-check-floorplan
check scan_shift missing "scan shift simulation through every chain on the final netlist"
check current_density missing "current density of every strap, via and pad connection at 1.25 times the burst load"
check apply_latency missing "apply latency pad to pad with the routed pad and tree delays"
check mbist_power missing "power of the MBIST run against the functional peak"

echo "own checks: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
