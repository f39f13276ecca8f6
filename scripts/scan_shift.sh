#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

results=build/flow/results/ihp-sg13g2/palmchat_bf/eco
netlist=$results/6_final.v
database=$results/6_final.odb
self_test=0
while [ $# -gt 0 ]; do
    case $1 in
        --self-test) self_test=1 ;;
        --db) database=${2:?--db needs a database}; shift ;;
        -*) echo "SCAN FAIL unknown option $1"; exit 1 ;;
        *) netlist=$1 ;;
    esac
    shift
done

# TOOLS AND FILES
for tool in iverilog vvp openroad python3 timeout; do
    command -v $tool >/dev/null || { echo "SCAN FAIL $tool is missing"; exit 1; }
done
kit=${PDK_ROOT:?PDK_ROOT must point at the PDK}/ihp-sg13g2/libs.ref
models=(
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
    "$kit/sg13g2_io/verilog/sg13g2_io.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x16_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)
for file in "$netlist" "$database" "${models[@]}"; do
    [ -f "$file" ] || { echo "SCAN FAIL $file is missing"; exit 1; }
done
build=build/scan
mkdir -p "$build"

# CELL MODELS
# Icarus rejects the kit's specify blocks, and without them the delayed_* copies of the pins are
# undriven, so both are stripped and the pins used directly. Q also gets 0.1 ns, because with zero
# delay a flop behind more clock buffers samples its neighbour's new value and a bit is lost.
sed -E -e '/^\s*specify/,/^\s*endspecify/d' -e 's/delayed_//g' \
    -e 's/^(\s*)buf \((Q|Q_N), /\1buf #(0.1) (\2, /' "${models[0]}" > "$build/cells.v"
if [ "$(grep -c 'buf #(0.1) (Q' "$build/cells.v")" -eq 0 ]; then
    echo "SCAN FAIL no flop output delay was set in $build/cells.v"
    exit 1
fi
models[0]=$build/cells.v

# CHAINS
rm -f "$build/chains.txt"
SCAN_DB=$database SCAN_CHAINS=$build/chains.txt timeout 300 openroad -no_init -exit tests/scan/chains.tcl \
    > "$build/chains.log" 2>&1
status=$?
grep "^SCAN" "$build/chains.log"
if [ $status -ne 0 ]; then
    echo "SCAN FAIL chain tracing in $database failed, see $build/chains.log"
    exit 1
fi
heads=$(grep -E '^[0-9]' "$build/chains.txt" | cut -d' ' -f1 | tr '\n' ' ')
if [ "$heads" != "0 1 2 3 " ]; then
    echo "SCAN FAIL expected four chains on rx_data[0] to rx_data[3], found them on: $heads"
    exit 1
fi
parameters=()
while read -r bit flops falling cycles; do
    echo "SCAN chain $bit: $flops flops, $falling on the falling edge, $cycles shift cycles"
    parameters+=("-Pscan_shift_tb.LENGTH$bit=$cycles")
done < <(grep -E '^[0-9]' "$build/chains.txt")

# SIMULATION
simulate() {
    local name=$1 design=$2
    rm -f "$build/$name.vvp" "$build/$name.log"
    iverilog -g2012 -DFUNCTIONAL -o "$build/$name.vvp" -s scan_shift_tb "${parameters[@]}" \
        tests/scan/scan_shift_tb.v tests/scan/bond_pad.v "${models[@]}" "$design" \
        > "$build/$name.build.log" 2>&1 || { echo "SCAN FAIL $design does not build, see $build/$name.build.log"; return 1; }
    timeout 600 vvp -n "$build/$name.vvp" > "$build/$name.log" 2>&1
}

passed() {
    [ "$(grep -c '^SCAN chain .* PASS$' "$build/$1.log")" -eq 4 ] && grep -q '^SCAN PASS' "$build/$1.log"
}

simulate good "$netlist" &
good_job=$!

# The self-test swaps the scan inputs of flop 100 of chains 0 and 2 in a copy of the netlist and runs
# alongside, with the lengths of the good database, so it must see both chains fail.
if [ $self_test -eq 1 ]; then
    member() {
        awk -v want="$1" '/^[0-9]/ {chain = $1; position = 0; next} {position++} chain == want && position == 100 {print $1}' "$build/chains.txt"
    }
    first=$(member 0)
    second=$(member 2)
    python3 tests/scan/swap_scan_inputs.py "$netlist" "$build/swapped.v" "$first" "$second" || exit 1
    if cmp -s "$netlist" "$build/swapped.v"; then
        echo "SCAN FAIL the self-test could not swap the scan inputs of $first and $second"
        exit 1
    fi
    simulate swapped "$build/swapped.v" &
    swapped_job=$!
fi

wait $good_job
grep "^SCAN" "$build/good.log"
result=0
passed good || { echo "SCAN FAIL the shift through $netlist failed, see $build/good.log"; result=1; }

if [ $self_test -eq 1 ]; then
    wait $swapped_job
    grep "^SCAN" "$build/swapped.log" | sed 's/^/self-test: /'
    if passed swapped || ! grep -q '^SCAN FAIL' "$build/swapped.log"; then
        echo "SCAN FAIL the self-test did not see the swapped scan inputs of $first and $second"
        result=1
    else
        echo "SCAN self-test: swapping the scan inputs of $first and $second was seen"
    fi
fi

exit $result
