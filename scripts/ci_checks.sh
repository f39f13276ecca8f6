#!/usr/bin/env bash
# Landing checks: model tests, sign-off's function checks, the flow through
# global placement with its own checks, early sign-off and the floorplan check.
set -euo pipefail
cd "$(dirname "$0")/.."

export TMPDIR=/tmp
export TERM=${TERM:-xterm}
config=signoff/palmchat_bf.toml
failed=0
passed=0

step() {
    local name=$1
    shift
    echo "=== $name"
    if "$@"; then
        echo "--- $name: pass"
        passed=$((passed + 1))
    else
        echo "--- $name: FAIL"
        failed=$((failed + 1))
    fi
}

for tool in signoff verilator yosys openroad klayout python3; do
    command -v "$tool" >/dev/null || { echo "missing tool: $tool"; exit 1; }
done

step model python3 -m pytest -q model
step unit bash tests/unit/run_all.sh
step xcheck bash scripts/xcheck.sh --self-test
step function signoff run "$config" --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci_function
step flow make flow-ci
step early bash -c "signoff run $config --early \$(make -s flow-placed-odb) --out build/signoff/ci_early"
step floorplan make flow-check-floorplan

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
