#!/bin/sh
set -eu

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD="${COVARIANCE_BUILD:-$ROOT/build/covariance}"
SRAM="${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
cd "$ROOT"
mkdir -p "$BUILD"

for tool in python3 iverilog vvp; do
    command -v "$tool" >/dev/null || { echo "FAIL: $tool not found"; exit 1; }
done

# MODEL
python3 model/test_covariance.py

# CASES
# The committed cases must be what the generator writes from the current model.
python3 tests/unit/covariance/make_cases.py "$BUILD/cases"
for name in stimulus ry_writes rn_writes gains counts; do
    cmp "$BUILD/cases/$name.hex" "tests/cases/covariance/$name.hex" || {
        echo "FAIL: tests/cases/covariance/$name.hex is stale, rerun make_cases.py"
        exit 1
    }
done

# RTL
iverilog -g2012 -DFUNCTIONAL -o "$BUILD/covariance_tb.vvp" \
    -s covariance_tb \
    tests/unit/covariance/covariance_tb.sv \
    rtl/recip_unit.v \
    rtl/covariance_update.v rtl/covariance_lane.v rtl/covariance_exponent.v rtl/covariance_arbiter.v \
    rtl/coherence_gain.v rtl/coherence_reduce.v rtl/sram_512x64.v \
    "$SRAM/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v"

for run in plain reset recip_busy sweep; do
    log="$BUILD/covariance_tb_$run.log"
    timeout 600 vvp -n "$BUILD/covariance_tb.vvp" "+$run" > "$log" 2>&1 || true
    grep -E "^(frame|FIGURE|BENCH)" "$log" | sed "s/^/$run: /"
    if grep -q "BENCH FAIL" "$log" || ! grep -qx "BENCH PASS" "$log"; then
        echo "FAIL: covariance bench, run $run"
        exit 1
    fi
done
echo "COVARIANCE UNIT PASS"
