#!/bin/sh
set -u
cd "$(dirname "$0")/.."

build=${BENCH_BUILD:-build/own_power/bench}
kit=${PDK_ROOT:?PDK_ROOT must point at the PDK}/ihp-sg13g2/libs.ref
threads=3

if [ "${1:-}" = "--self-test" ]; then
    exec python3 scripts/mbist_power.py --self-test
fi

# SOURCES
# The bench's own source list, with the window recorder as the top.
eval "$(sed -n '/^sources="/,/palmchat_bf_tb.sv"$/p' tests/bench.sh)"
case "$sources" in
    *tb/palmchat_bf_tb.sv*) ;;
    *) echo "mbist_power: cannot read the source list of tests/bench.sh"; echo "mbist_power FAIL"; exit 1 ;;
esac
for file in $sources tests/power/mbist_window.sv; do
    if [ ! -f "$file" ]; then
        echo "mbist_power: missing source $file"
        echo "mbist_power FAIL"
        exit 1
    fi
done

# BUILD
mkdir -p $build
if ! verilator --binary --timing --trace -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-ASSIGNIN -DFUNCTIONAL \
        --timescale 1ns/1ps --top-module mbist_window -j $threads \
        -Mdir $build/obj -o mbist_window $sources tests/power/mbist_window.sv > $build/build.log 2>&1; then
    tail -20 $build/build.log
    echo "mbist_power: the recorder does not build (see $build/build.log)"
    echo "mbist_power FAIL"
    exit 1
fi

# WINDOW
# The recorder ends the run at the end of its window, so the bench's own verdict is never printed.
rm -f $build/mbist_window.vcd
timeout 600 $build/obj/mbist_window +test=mbist +period_ns=8.510 +vcd=$build/mbist_window.vcd > $build/mbist_window.log 2>&1
if ! grep -q '^MBIST WINDOW' $build/mbist_window.log || [ ! -s $build/mbist_window.vcd ]; then
    tail -5 $build/mbist_window.log
    echo "mbist_power: no MBIST window was recorded (see $build/mbist_window.log)"
    echo "mbist_power FAIL"
    exit 1
fi

# POWER
exec python3 scripts/mbist_power.py --vcd $build/mbist_window.vcd "$@"
