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
check scan_shift bash scripts/scan_shift.sh --self-test
check current_density python3 scripts/current_density.py
check apply_latency openroad -exit -no_init -no_splash scripts/apply_latency.tcl
check utilization openroad -exit -no_init -no_splash scripts/utilization.tcl
check ir_em python3 scripts/ir_em.py
check clock_report bash scripts/clock_report.sh
check top_layer python3 scripts/top_layer.py
check mbist_power bash scripts/mbist_power.sh --self-test
check topmetal2_space bash scripts/topmetal2_space.sh --self-test
check antenna_gds bash scripts/antenna_gds.sh --self-test

echo "own checks: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
