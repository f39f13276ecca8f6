#!/usr/bin/env bash
# Four-state Icarus simulation of the chip RTL after rst_n; --self-test also runs it on a copy of the RTL
# whose tx phase register has lost its reset, and passes only if that copy fails.
set -uo pipefail
cd "$(dirname "$0")/.."

kit=${PDK_ROOT:?PDK_ROOT must point at the PDK}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
build=build/xcheck
mkdir -p "$build"
command -v iverilog >/dev/null || { echo "XCHECK FAIL iverilog is missing"; exit 1; }

run() {
    local rtl_dir=$1 name=$2
    local files
    files=$(python3 -c 'import json,sys; print(" ".join(json.load(open("design.json"))["files"]))' | sed "s|rtl/|$rtl_dir/|g")
    iverilog -g2012 -DFUNCTIONAL -o "$build/$name.vvp" -s xcheck_tb tests/xcheck/xcheck_tb.v tests/xcheck/kit_cells.v \
        $files "$kit/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$kit/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
        "$kit/RM_IHPSG13_1P_256x16_c2_bm_bist.v" "$kit/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
        > "$build/$name.build.log" 2>&1 || { echo "XCHECK FAIL $name does not build, see $build/$name.build.log"; return 2; }
    timeout 600 vvp -n "$build/$name.vvp" > "$build/$name.log" 2>&1
    grep "^XCHECK" "$build/$name.log" | tail -11
    grep "^XCHECK" "$build/$name.log" | tail -1 | grep -q "^XCHECK PASS"
}

run rtl good
good=$?

if [ "${1:-}" = "--self-test" ]; then
    rm -rf "$build/bad_rtl"
    cp -r rtl "$build/bad_rtl"
    sed -i 's/^\(\s*\)phase <= 1.b0;/\1phase <= phase;/' "$build/bad_rtl/tx_port.v"
    if cmp -s rtl/tx_port.v "$build/bad_rtl/tx_port.v"; then
        echo "XCHECK FAIL the self-test could not plant its fault"
        exit 1
    fi
    if run "$build/bad_rtl" bad; then
        echo "XCHECK FAIL the self-test fault was not seen"
        exit 1
    fi
    echo "XCHECK self-test: the planted fault was seen"
fi

exit $good
