#!/bin/sh
set -u
cd "$(dirname "$0")/.."

build=${BENCH_BUILD:-build/bench}
kit=${PDK_ROOT:?PDK_ROOT must point at the PDK}/ihp-sg13g2/libs.ref
period_ns=8.510
threads=2

runs="workload pacing levels errors truncation resets control mbist slots settings ring_reset steering"
[ $# -gt 0 ] && runs="$*"

# SOURCES
# The 512x64 and gain macros take the bench's own models, which can inject a fault.
sources="
  $kit/sg13g2_io/verilog/sg13g2_io.v
  $kit/sg13g2_stdcell/verilog/sg13g2_udp.v
  $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v
  tb/palmchat_tb_pkg.sv
  tb/models/sram_fault_512x64.v
  tb/models/sram_fault_256x16.v
  $(ls rtl/*.v)
  tb/rx_host.sv
  tb/tx_sink.sv
  tb/ring_host.sv
  tb/tap_host.sv
  tb/palmchat_bf_tb.sv"

for file in $sources; do
    if [ ! -f "$file" ]; then
        echo "BENCH FAIL missing source $file"
        exit 1
    fi
done

# VECTORS
# The committed vectors must still be what the model gives.
if ! python3 model/cases.py --check > /dev/null; then
    echo "BENCH FAIL tests/cases/bench is stale, rerun python3 model/cases.py"
    exit 1
fi

# BUILD
# The kit's pad models assign to their pad pin, which Verilator rejects on a
# pin that the chip top declares as an input unless ASSIGNIN is waived.
mkdir -p $build
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-ASSIGNIN -DFUNCTIONAL \
        --timescale 1ns/1ps --top-module palmchat_bf_tb -j $threads \
        -Mdir $build/obj -o palmchat_bf_tb $sources > $build/build.log 2>&1; then
    tail -20 $build/build.log
    echo "BENCH FAIL the bench does not build (see $build/build.log)"
    exit 1
fi

# RUNS
status=0
for run in $runs; do
    log=$build/$run.log
    start=$(date +%s.%N)
    timeout 120 $build/obj/palmchat_bf_tb +test=$run +period_ns=$period_ns > $log 2>&1
    code=$?
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    last=$(grep -v '^- ' $log | grep -v '^$' | tail -1)
    grep '^FIGURE' $log
    if [ $code -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL\|%Error' $log; then
        printf '%-12s FAIL %6.1f s  %s\n' $run $seconds "$last"
        status=1
    else
        printf '%-12s PASS %6.1f s\n' $run $seconds
    fi
done
exit $status
