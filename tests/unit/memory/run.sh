#!/usr/bin/env bash
set -u

cd "$(dirname "$0")/../../.."
root=$(pwd)
here=tests/unit/memory
out=build/memory
mkdir -p "$out"

failures=0
results=()

note() {
    results+=("$1")
    echo "$1"
}

# TOOLS AND KIT
for tool in iverilog vvp verilator python3 timeout; do
    if ! command -v "$tool" >/dev/null 2>&1; then
        echo "FAIL: $tool not found"
        exit 1
    fi
done

kit=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
core_model=$kit/RM_IHPSG13_1P_core_behavioral_bm_bist.v
for file in "$core_model" "$kit/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
            "$kit/RM_IHPSG13_1P_512x32_c2_bm_bist.v" "$kit/RM_IHPSG13_1P_256x16_c2_bm_bist.v"; do
    if [ ! -f "$file" ]; then
        echo "FAIL: SRAM model $file not found (is PDK_ROOT set?)"
        exit 1
    fi
done
kit_wrappers="$kit/RM_IHPSG13_1P_512x64_c2_bm_bist.v $kit/RM_IHPSG13_1P_512x32_c2_bm_bist.v $kit/RM_IHPSG13_1P_256x16_c2_bm_bist.v"

python3 $here/make_faulty_model.py "$core_model" "$out/sram_core_faulty.v" || exit 1

# BENCHES
# Each bench is a list of sources in which rtl/NAME.v can be swapped for a
# broken copy.
wrapper_sources="rtl/sram_512x64.v rtl/sram_512x32.v rtl/sram_256x16.v $kit_wrappers $here/sram_wrapper_tb.v"
init_sources="rtl/memory_init.v $here/memory_init_tb.v"
mbist_sources="rtl/sram_512x64.v rtl/sram_512x32.v rtl/sram_256x16.v rtl/mbist_controller.v rtl/steering_arbiter.v
               $kit_wrappers $here/macro_pin_checker.v $here/mbist_tb.v"
steer_sources="rtl/steering_arbiter.v rtl/sram_512x32.v $kit/RM_IHPSG13_1P_512x32_c2_bm_bist.v $here/steering_arbiter_tb.v"

# run NAME EXPECT SOURCES MODEL DEFINES PLUSARGS
# EXPECT is PASS for a good design or FAIL for a broken one. A bench that
# cannot be built, crashes or times out counts as neither.
run() {
    local name=$1 expect=$2 sources=$3 model=$4 defines=$5 plusargs=$6
    local log=$out/$name.log
    if ! iverilog -g2012 -DFUNCTIONAL $defines -o "$out/$name.vvp" $sources "$model" >"$log" 2>&1; then
        note "ERROR  $name: does not compile (see $log)"
        failures=$((failures + 1))
        return
    fi
    timeout 300 vvp -n "$out/$name.vvp" $plusargs >>"$log" 2>&1
    local verdict
    verdict=$(grep -E '^(PASS|FAIL)' "$log" | tail -1 | cut -d' ' -f1)
    if [ -z "$verdict" ]; then
        note "ERROR  $name: no verdict (see $log)"
        failures=$((failures + 1))
    elif [ "$verdict" = "$expect" ]; then
        note "ok     $name: $verdict as expected"
    else
        note "WRONG  $name: $verdict, expected $expect (see $log)"
        failures=$((failures + 1))
    fi
}

# run_verilator NAME TOP SOURCES MODEL DEFINES PLUSARGS: the same benches on
# the simulator of the top-level testbench, good design only
run_verilator() {
    local name=$1 top=$2 sources=$3 model=$4 defines=$5 plusargs=$6
    local log=$out/$name.log
    rm -rf "$out/$name"
    if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL $defines \
            --top-module "$top" -Mdir "$out/$name" $sources $model >"$log" 2>&1; then
        note "ERROR  $name: does not build (see $log)"
        failures=$((failures + 1))
        return
    fi
    timeout 300 "$out/$name/V$top" $plusargs >>"$log" 2>&1
    local verdict
    verdict=$(grep -E '^(PASS|FAIL)' "$log" | tail -1 | cut -d' ' -f1)
    if [ "$verdict" = "PASS" ]; then
        note "ok     $name: PASS as expected"
    else
        note "WRONG  $name: ${verdict:-no verdict}, expected PASS (see $log)"
        failures=$((failures + 1))
    fi
}

# broken NAME FILE OLD NEW: a copy of rtl/FILE with one change, under
# build/memory/NAME/, or nothing if the text is not found exactly once
broken() {
    local name=$1 file=$2 old=$3 new=$4
    mkdir -p "$out/$name"
    python3 - "$file" "$out/$name/$(basename "$file")" "$old" "$new" <<'PY'
import sys
source, target, old, new = sys.argv[1:5]
text = open(source).read()
if text.count(old) != 1:
    sys.exit(f"broken copy: '{old}' found {text.count(old)} times in {source}")
open(target, "w").write(text.replace(old, new))
PY
}

# swap SOURCES FILE NAME: the source list with rtl/FILE replaced
swap() {
    echo "$1" | sed "s#$2#$out/$3/$(basename "$2")#"
}

# negative NAME BENCH_SOURCES FILE OLD NEW MODEL DEFINES PLUSARGS
negative() {
    local name=$1 sources=$2 file=$3 old=$4 new=$5 model=$6 defines=$7 plusargs=$8
    if broken "$name" "$file" "$old" "$new"; then
        run "$name" FAIL "$(swap "$sources" "$file" "$name")" "$model" "$defines" "$plusargs"
    else
        note "ERROR  $name: broken copy not made"
        failures=$((failures + 1))
    fi
}

faulty=$out/sram_core_faulty.v

# GOOD DESIGN
run wrapper_timing PASS "$wrapper_sources" "$core_model" "" ""
run memory_init PASS "$init_sources" "" "" ""
run mbist_good PASS "$mbist_sources" "$core_model" "" ""
run mbist_fault_rn0_sa0 PASS "$mbist_sources" "$faulty" "-DFAULT_MODEL" "+fault_macro=0 +fault_addr=0 +fault_bit=0 +fault_value=0"
run mbist_fault_ry3_sa1 PASS "$mbist_sources" "$faulty" "-DFAULT_MODEL" "+fault_macro=7 +fault_addr=511 +fault_bit=63 +fault_value=1"
run mbist_fault_wr_sa0 PASS "$mbist_sources" "$faulty" "-DFAULT_MODEL" "+fault_macro=9 +fault_addr=300 +fault_bit=40 +fault_value=0"
run mbist_fault_gain_sa1 PASS "$mbist_sources" "$faulty" "-DFAULT_MODEL" "+fault_macro=10 +fault_addr=255 +fault_bit=15 +fault_value=1"
run mbist_fault_steer2_sa0 PASS "$mbist_sources" "$faulty" "-DFAULT_MODEL" "+fault_macro=13 +fault_addr=128 +fault_bit=31 +fault_value=0"
run steering_arbiter PASS "$steer_sources" "$core_model" "" ""

run_verilator verilator_wrapper_timing sram_wrapper_tb "$wrapper_sources" "$core_model" "" ""
run_verilator verilator_memory_init memory_init_tb "$init_sources" "" "" ""
run_verilator verilator_mbist_good mbist_tb "$mbist_sources" "$core_model" "" ""
run_verilator verilator_mbist_fault_gain mbist_tb "$mbist_sources" "$faulty" "-DFAULT_MODEL" \
    "+fault_macro=10 +fault_addr=17 +fault_bit=3 +fault_value=0"
run_verilator verilator_steering_arbiter steering_arbiter_tb "$steer_sources" "$core_model" "" ""

# BROKEN DESIGNS
# Every check above must catch at least one of these.
negative bad_wrapper_no_capture "$wrapper_sources" rtl/sram_512x64.v \
    "assign rdata      = dout_q;" "assign rdata      = macro_dout;" "$core_model" "" ""
negative bad_wrapper_dly "$wrapper_sources" rtl/sram_256x16.v \
    ".A_DLY       (1'b1)" ".A_DLY       (1'b0)" "$core_model" "" ""
negative bad_wrapper_addr_unregistered "$wrapper_sources" rtl/sram_512x32.v \
    ".A_ADDR      (addr_q)" ".A_ADDR      (addr)" "$core_model" "" ""
negative bad_wrapper_bist_capture "$wrapper_sources" rtl/sram_512x64.v \
    "read_done_q <= bist_en_q ? (bist_men_q & bist_ren_q) : (men_q & ren_q);" \
    "read_done_q <= men_q & ren_q;" "$core_model" "" ""

negative bad_init_gate_closed "$init_sources" rtl/memory_init.v \
    "16'hC000" "16'h4000" "" "" ""
negative bad_init_right_e0 "$init_sources" rtl/memory_init.v \
    "weight_addr[0] ? WEIGHT_ONE : 64'd0" "weight_addr[0] ? 64'd0 : WEIGHT_ONE" "" "" ""
negative bad_init_no_autostart "$init_sources" rtl/memory_init.v \
    "kick <= 1'b1;" "kick <= 1'b0;" "" "" ""
negative bad_init_request_in_reset "$init_sources" rtl/memory_init.v \
    "assign gain_init_req   = gain_active;" "assign gain_init_req   = gain_active | ~rst_n;" "" "" ""
negative bad_init_never_done "$init_sources" rtl/memory_init.v \
    "gain_active <= ~&gain_addr;" "gain_active <= 1'b1;" "" "" ""
negative bad_init_restart_when_busy "$init_sources" rtl/memory_init.v \
    "wire restart = kick | (start & ~busy);" "wire restart = kick | start;" "" "" ""

negative bad_mbist_no_settle "$mbist_sources" rtl/mbist_controller.v \
    "phase <= SETTLE_IN;" "phase <= RUN;" "$core_model" "" ""
negative bad_mbist_groups_of_four "$mbist_sources" rtl/mbist_controller.v \
    "localparam integer MACRO_GROUP = m / 3;" "localparam integer MACRO_GROUP = m / 4;" "$core_model" "" ""
negative bad_mbist_gain_aliased "$mbist_sources" rtl/mbist_controller.v \
    "(group == MACRO_GROUP[2:0]) & ~address[8]" "(group == MACRO_GROUP[2:0])" "$core_model" "" ""
negative bad_mbist_gain_unchecked "$mbist_sources" rtl/mbist_controller.v \
    "assign mismatch[10] = read_d3[10] &" "assign mismatch[10] = 1'b0 &" \
    "$faulty" "-DFAULT_MODEL" "+fault_macro=10 +fault_addr=255 +fault_bit=15 +fault_value=1"
negative bad_mbist_wrong_bit "$mbist_sources" rtl/mbist_controller.v \
    "assign mismatch[4+m] = read_d3[4+m]" "assign mismatch[4+m] = read_d3[5+m]" \
    "$faulty" "-DFAULT_MODEL" "+fault_macro=7 +fault_addr=511 +fault_bit=63 +fault_value=1"
negative bad_mbist_no_reset_quiet "$mbist_sources" rtl/mbist_controller.v \
    "    always @(posedge clk) begin
        bist_en_q <=" "    always @(posedge clk or negedge rst_n) if (!rst_n) bist_en_q <= 1'b0; else begin
        bist_en_q <=" "$core_model" "" ""

negative bad_steer_ring_priority "$steer_sources" rtl/steering_arbiter.v \
    "assign sw_gnt = ready & sw_req & ~st_req & ~second_word;" \
    "assign sw_gnt = ready & sw_req & ~second_word;" "$core_model" "" ""
negative bad_steer_early_rvalid "$steer_sources" rtl/steering_arbiter.v \
    "assign st_rvalid = read_pipe[2];" "assign st_rvalid = read_pipe[1];" "$core_model" "" ""
negative bad_steer_busy "$steer_sources" rtl/steering_arbiter.v \
    "assign busy = sw_req | write_pending;" "assign busy = sw_req;" "$core_model" "" ""
negative bad_steer_grant_in_reset "$steer_sources" rtl/steering_arbiter.v \
    "assign st_gnt = ready & st_req & ~second_word;" "assign st_gnt = st_req & ~second_word;" "$core_model" "" ""
negative bad_steer_odd_word "$steer_sources" rtl/steering_arbiter.v \
    "{pair_bin, 1'b1}" "{pair_bin, 1'b0}" "$core_model" "" ""

# SUMMARY
echo
printf '%s\n' "${results[@]}" > "$out/summary.txt"
if [ "$failures" -eq 0 ]; then
    echo "PASS: ${#results[@]} runs as expected"
    exit 0
fi
echo "FAIL: $failures of ${#results[@]} runs not as expected"
exit 1
