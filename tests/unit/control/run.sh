#!/bin/sh
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
out="$root/build/control/unit"
cells="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
kit="$cells/sg13g2_udp.v $cells/sg13g2_stdcell.v"
rtl="rtl/clock_reset.v rtl/register_ring.v rtl/tap_controller.v rtl/core_control.v rtl/sync_cell.v rtl/clock_mux.v rtl/clock_gate.v"
bench="tests/unit/control/control_tb.v"
mkdir -p "$out"
cd "$root"

# Kit cell models are read for their ports and function only, so their own
# warnings are switched off by file.
printf '`verilator_config\nlint_off -file "%s/*"\n' "$cells" > "$out/kit_cells.vlt"

# LINT
for module in sync_cell clock_gate clock_mux clock_reset register_ring tap_controller core_control; do
    if ! verilator --lint-only -Wall -Wno-SPECIFYIGN -Wno-DECLFILENAME -Wno-TIMESCALEMOD \
        --top-module "$module" "$out/kit_cells.vlt" $rtl $kit > "$out/lint_$module.log" 2>&1; then
        cat "$out/lint_$module.log"
        echo "FAIL lint $module"
        exit 1
    fi
done
echo "PASS lint"

status=0

judge() {
    if grep -q "BENCH FAIL" "$2" || ! grep -qx "BENCH PASS" "$2"; then
        grep "CHECK FAIL" "$2" || true
        echo "FAIL $1, see $2"
        status=1
    else
        echo "PASS $1 ($(grep '^checks' "$2"))"
    fi
}

# ICARUS
if ! iverilog -g2012 -o "$out/control_tb.vvp" -I tests/unit/control $bench $rtl $kit > "$out/icarus_build.log" 2>&1; then
    grep -v "sorry: ifnone" "$out/icarus_build.log"
    echo "FAIL icarus build"
    exit 1
fi
for seed in 1 2 3; do
    timeout 600 vvp -n "$out/control_tb.vvp" +seed=$seed > "$out/icarus_seed$seed.log" 2>&1 || true
    judge "icarus seed $seed" "$out/icarus_seed$seed.log"
done

# VERILATOR
rm -rf "$out/obj_dir"
if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    --Mdir "$out/obj_dir" --top-module control_tb -Itests/unit/control \
    "$out/kit_cells.vlt" $bench $rtl $kit > "$out/verilator_build.log" 2>&1; then
    tail -n 20 "$out/verilator_build.log"
    echo "FAIL verilator build"
    exit 1
fi
timeout 600 "$out/obj_dir/Vcontrol_tb" +seed=1 > "$out/verilator_seed1.log" 2>&1 || true
judge "verilator seed 1" "$out/verilator_seed1.log"

exit $status
