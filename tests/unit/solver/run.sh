#!/bin/sh
set -eu
cd "$(dirname "$0")/../../.."

build=build/unit/solver
mkdir -p "$build"

for tool in verilator iverilog vvp python3; do
    command -v $tool >/dev/null || { echo "FAIL: $tool not found"; exit 1; }
done

python3 tests/unit/solver/make_vectors.py "$build"

sources="rtl/weight_solver.v rtl/solver_sweep.v rtl/solver_scale.v rtl/solver_sequencer.v rtl/solver_lane.v rtl/recip_unit.v
         rtl/clock_gate.v tests/unit/solver/gate_cell.v"
status=0

check() {
    grep -E "FIGURE|ERROR|^frame|^solver|^weight|^datapath" "$1" || true
    if [ "$(grep '^BENCH' "$1" | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$1"; then
        echo "PASS: $2"
    else
        echo "FAIL: $2, see $1"
        status=1
    fi
}

for lanes in 1 2; do
    work=$build/verilator$lanes
    rm -rf "$work"
    if verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
        --top-module solver_tb -GSOLVER_LANES=$lanes -GVECTORS="\"$build\"" \
        -Mdir "$work" -o solver_tb $sources tests/unit/solver/solver_tb.sv > "$work.build.log" 2>&1; then
        timeout 600 "$work/solver_tb" > "$work.log" 2>&1 || true
        check "$work.log" "verilator, $lanes lanes"
    else
        echo "FAIL: verilator build for $lanes lanes, see $work.build.log"
        status=1
    fi

    work=$build/icarus$lanes
    if iverilog -g2012 -o "$work.vvp" -P solver_tb.SOLVER_LANES=$lanes -P "solver_tb.VECTORS=\"$build\"" \
        $sources tests/unit/solver/solver_tb.sv > "$work.build.log" 2>&1; then
        timeout 600 vvp -n "$work.vvp" > "$work.log" 2>&1 || true
        check "$work.log" "icarus, $lanes lanes"
    else
        echo "FAIL: icarus build for $lanes lanes, see $work.build.log"
        status=1
    fi
done
exit $status
