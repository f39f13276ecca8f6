#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../../.."

out=build/stream
mkdir -p "$out"
failures=0

step() {
  local name=$1
  shift
  if "$@" > "$out/$name.log" 2>&1; then
    echo "PASS $name"
  else
    echo "FAIL $name (see $out/$name.log)"
    failures=$((failures + 1))
  fi
}

bench_passes() {
  local log=$1
  shift
  "$@" > "$log" 2>&1
  tail -n 5 "$log" | grep -q "^BENCH PASS"
}

for tool in verilator iverilog yosys python3; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL $tool is not installed"
    exit 1
  fi
done

rtl="rtl/rx_port.v rtl/frame_input.v rtl/apply_path.v rtl/tx_port.v rtl/weight_arbiter.v rtl/gain_arbiter.v"
models="tests/unit/stream/models/sync_cell.v tests/unit/stream/models/sram_512x64.v tests/unit/stream/models/sram_256x16.v"
build="verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style"

# MODEL AND CASES
step model python3 -m pytest -q model/test_stream.py
step cases python3 tests/unit/stream/gen_cases.py --check --expected "$out"

# RTL READS IN EVERY TOOL
lint_all() {
  for top in rx_port frame_input apply_path tx_port weight_arbiter gain_arbiter; do
    verilator --lint-only -Wall -Wno-TIMESCALEMOD $rtl $models --top-module $top || return 1
  done
}
step lint lint_all
step icarus iverilog -g2005 -o "$out/icarus.vvp" $rtl $models
step slang yosys -q -p "read_slang $rtl tests/unit/stream/models/blackboxes.v; hierarchy -check"

# FRAME RULES AGAINST THE MODEL
frames_trace() {
  $build --top-module tb_frame_input -Mdir "$out/frames" tests/unit/stream/tb_frame_input.v rtl/frame_input.v -o tb \
    && "$out/frames/tb" +stim=tests/cases/stream/frames.stim +trace="$out/frames.trace" \
    && diff -q "$out/frames.trace" "$out/frames.expect"
}
step frames frames_trace

# RX TO TX PATH AGAINST THE MODEL
path_runs() {
  $build --top-module tb_stream -Mdir "$out/path" tests/unit/stream/tb_stream.v $rtl $models -o tb || return 1
  bench_passes "$out/path_nominal.out" "$out/path/tb" +cases=tests/cases/stream +expected="$out" || return 1
  bench_passes "$out/path_slow_rx.out" "$out/path/tb" +cases=tests/cases/stream +expected="$out" +slow_rx +verilator+seed+3 || return 1
  grep -h "FIGURE" "$out/path_nominal.out" "$out/path_slow_rx.out"
}
step path path_runs

# RX TO TX PATH WITH THE MEMORY WRAPPERS, KIT SRAM MODELS AND SYNC_CELL
path_kit_run() {
  local kit="${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
  $build -DFUNCTIONAL --top-module tb_stream -Mdir "$out/path_kit" tests/unit/stream/tb_stream.v $rtl \
    rtl/sync_cell.v rtl/sram_512x64.v rtl/sram_256x16.v "$kit/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
    "$kit/RM_IHPSG13_1P_256x16_c2_bm_bist.v" "$kit/RM_IHPSG13_1P_core_behavioral_bm_bist.v" -o tb || return 1
  bench_passes "$out/path_kit.out" "$out/path_kit/tb" +cases=tests/cases/stream +expected="$out"
}
step path_kit path_kit_run

# RX PORT RESETS AND OVERFLOW
rx_runs() {
  $build --top-module tb_rx_port -Mdir "$out/rx" tests/unit/stream/tb_rx_port.v rtl/rx_port.v \
    tests/unit/stream/models/sync_cell.v -o tb || return 1
  for seed in 1 2 3 4 5 6; do
    bench_passes "$out/rx_$seed.out" "$out/rx/tb" +verilator+rand+reset+2 +verilator+seed+$seed || return 1
  done
}
step rx_port rx_runs

# ARBITERS
arbiter_runs() {
  $build --top-module tb_arbiters -Mdir "$out/arbiters" tests/unit/stream/tb_arbiters.v rtl/weight_arbiter.v \
    rtl/gain_arbiter.v tests/unit/stream/models/sram_512x64.v tests/unit/stream/models/sram_256x16.v -o tb || return 1
  for seed in 1 2 3 4; do
    bench_passes "$out/arbiters_$seed.out" "$out/arbiters/tb" +verilator+rand+reset+2 +verilator+seed+$seed || return 1
  done
}
step arbiters arbiter_runs

if [ "$failures" -ne 0 ]; then
  echo "STREAM UNIT TESTS FAIL ($failures steps)"
  exit 1
fi
echo "STREAM UNIT TESTS PASS"
