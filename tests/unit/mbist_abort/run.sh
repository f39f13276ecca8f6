#!/usr/bin/env bash
set -u

cd "$(dirname "$0")/../../.."
here=tests/unit/mbist_abort
out=build/mbist_abort
mkdir -p "$out"

# TOOLS AND KIT
for tool in iverilog vvp python3 timeout; do
    if ! command -v "$tool" >/dev/null 2>&1; then
        echo "FAIL: $tool not found"
        exit 1
    fi
done

kit=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
core_model=$kit/RM_IHPSG13_1P_core_behavioral_bm_bist.v
kit_wrappers="$kit/RM_IHPSG13_1P_512x64_c2_bm_bist.v $kit/RM_IHPSG13_1P_512x32_c2_bm_bist.v $kit/RM_IHPSG13_1P_256x16_c2_bm_bist.v"
for file in "$core_model" $kit_wrappers; do
    if [ ! -f "$file" ]; then
        echo "FAIL: SRAM model $file not found (is PDK_ROOT set?)"
        exit 1
    fi
done

python3 tests/unit/memory/make_faulty_model.py "$core_model" "$out/sram_core_faulty.v" || exit 1

sources="rtl/sync_cell.v rtl/tap_controller.v rtl/mbist_controller.v rtl/sram_512x64.v rtl/sram_512x32.v rtl/sram_256x16.v
         $kit_wrappers $out/sram_core_faulty.v $here/mbist_abort_tb.v"

failures=0

# build NAME CORE_CONTROL
build() {
    if ! iverilog -g2012 -DFUNCTIONAL -I "$here" -o "$out/$1.vvp" $sources "$2" >"$out/$1_build.log" 2>&1; then
        echo "ERROR  $1: does not compile (see $out/$1_build.log)"
        failures=$((failures + 1))
        return 1
    fi
}

# broken NAME OLD NEW: a copy of rtl/core_control.v with one change
broken() {
    mkdir -p "$out/$1"
    python3 - rtl/core_control.v "$out/$1/core_control.v" "$2" "$3" <<'PY'
import sys
source, target, old, new = sys.argv[1:5]
text = open(source).read()
if text.count(old) != 1:
    sys.exit(f"broken copy: '{old}' found {text.count(old)} times in {source}")
open(target, "w").write(text.replace(old, new))
PY
}

# RUNS
# At most three simulations run at once. The end sweep is split by phase
# parity, each half still in order of reset time.
names=()
expects=()

start() {
    local name=$1 bench=$2 expect=$3
    shift 3
    while [ "$(jobs -rp | wc -l)" -ge 3 ]; do
        wait -n
    done
    names+=("$name")
    expects+=("$expect")
    timeout 300 vvp -n "$out/$bench.vvp" "$@" >"$out/$name.log" 2>&1 &
}

build good rtl/core_control.v || exit 1
start end_even good PASS +end +phase_first=0 +phase_stride=2
start end_odd good PASS +end +phase_first=1 +phase_stride=2
start mid good PASS +mid
start full_gate good PASS +full +gate

# BROKEN DESIGNS
# Each part must catch one of these. The sweeps stop at 1 ns of lead, which
# holds the window in which the reset branches disagree.
broken bad_late_map "fail_map <= result_map;" "fail_map <= mbist_fail_map;" &&
    build bad_late_map "$out/bad_late_map/core_control.v" &&
    start bad_late_map bad_late_map FAIL +end +lead_max=1.0
broken bad_abort_unseen "        end else if (~datapath_running) begin
            mbist_active <= 1'b0;
" "" &&
    build bad_abort_unseen "$out/bad_abort_unseen/core_control.v" &&
    start bad_abort_unseen bad_abort_unseen FAIL +mid +lead_max=0.3
broken bad_gate_open "wire mbist_allowed = core_quiet & core_idle" "wire mbist_allowed = datapath_running & core_idle" &&
    build bad_gate_open "$out/bad_gate_open/core_control.v" &&
    start bad_gate_open bad_gate_open FAIL +gate +lead_max=1.0

wait

# SUMMARY
for i in "${!names[@]}"; do
    name=${names[$i]}
    log=$out/$name.log
    verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1 | cut -d' ' -f2)
    summary=$(grep -E '^(mid_run|run_end|gate|checks)' "$log" | paste -sd ';' -)
    if [ -z "$verdict" ]; then
        echo "ERROR  $name: no verdict (see $log)"
        failures=$((failures + 1))
    elif [ "$verdict" = "${expects[$i]}" ]; then
        echo "ok     $name: $verdict as expected ($summary)"
        if [ "$verdict" = FAIL ]; then
            grep -m 1 "CHECK FAIL" "$log" | sed 's/^/       /'
        fi
    else
        echo "WRONG  $name: $verdict, expected ${expects[$i]} (see $log)"
        grep -m 5 "CHECK FAIL" "$log" | sed 's/^/       /'
        failures=$((failures + 1))
    fi
done

if [ "$failures" -eq 0 ]; then
    echo "PASS: ${#names[@]} runs as expected"
    exit 0
fi
echo "FAIL: $failures runs not as expected"
exit 1
