#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

out=${VIEW_OUT:-build/views}
if [ -z "${VIEW_LIBS:-}" ]; then
    echo "load_views: VIEW_LIBS is not set, run scripts/write_views.sh"
    exit 1
fi
table=$out/views_table.txt
printf "%-34s  %-10s  %-9s  %s\n" view size tool result > "$table"
failed=0

load() {
    local view=$1 tool=$2 log=$out/load_${1//./_}.log
    shift 2
    local size="missing" result
    [ -f "$out/$view" ] && size=$(du -h "$out/$view" | cut -f1)
    if "$@" > "$log" 2>&1; then
        result=$(grep '^LOADED' "$log" | tail -1 | cut -d: -f2- | sed 's/^ //')
    else
        result="FAIL, see $log"
        failed=$((failed + 1))
    fi
    printf "%-34s  %-10s  %-9s  %s\n" "$view" "$size" "$tool" "$result" >> "$table"
}

openroad_load() {
    env "$@" openroad -no_init -no_splash -threads 2 -exit scripts/load_views.tcl
}

# LAYOUT AND ABSTRACT
load palmchat_bf.gds klayout "${PYTHON_EXE:-python3}" scripts/load_views.py "$out/palmchat_bf.gds"
load palmchat_bf.lef openroad openroad_load LOAD_VIEW=abstract LOAD_FILE="$out/palmchat_bf.lef"

# TIMING VIEWS
for corner in slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C; do
    load palmchat_bf_$corner.lib openroad openroad_load LOAD_VIEW=liberty LOAD_FILE="$out/palmchat_bf_$corner.lib"
done

# NETLISTS
load palmchat_bf.v openroad openroad_load LOAD_VIEW=netlist LOAD_FILE="$out/palmchat_bf.v"
load palmchat_bf.pg.v openroad openroad_load LOAD_VIEW=supply_netlist LOAD_FILE="$out/palmchat_bf.pg.v"

# PARASITICS AND CONSTRAINTS ON THE NETLIST
for corner in slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C; do
    load palmchat_bf_$corner.spef openroad openroad_load LOAD_VIEW=netlist LOAD_FILE="$out/palmchat_bf.v" \
        LOAD_SPEF="$out/palmchat_bf_$corner.spef"
done
for mode in func shift capture bist; do
    load palmchat_bf_$mode.sdc openroad openroad_load LOAD_VIEW=netlist LOAD_FILE="$out/palmchat_bf.v" \
        LOAD_SDC="$out/palmchat_bf_$mode.sdc"
done

cat "$table"
if [ "$failed" -gt 0 ]; then
    echo "load_views: $failed views failed to load"
    exit 1
fi
echo "load_views: every view written and loaded"
