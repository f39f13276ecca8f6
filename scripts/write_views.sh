#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

export VIEW_RESULTS=${VIEW_RESULTS:-build/flow/results/ihp-sg13g2/palmchat_bf/eco}
export VIEW_OUT=${VIEW_OUT:-build/views}
mkdir -p "$VIEW_OUT"
rm -f "$VIEW_OUT"/palmchat_bf* "$VIEW_OUT"/*.log "$VIEW_OUT"/views_table.txt
for file in 6_final.odb 6_final_finished.gds; do
    if [ ! -f "$VIEW_RESULTS/$file" ]; then
        echo "views: $VIEW_RESULTS/$file is missing, run make flow-final"
        exit 1
    fi
done

# LIBRARIES BY CORNER
# Standard cells come from the platform, as in the flow and in sign-off. The kit has no SRAM view at -40 C,
# so the fast corner takes the -55 C one, as the flow does.
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
libraries() {
    local cells pads macros
    case $1 in
        slow_1p08V_125C) cells=slow_1p08V_125C pads=slow_1p08V_3p0V_125C macros=slow_1p08V_125C ;;
        typ_1p20V_25C) cells=typ_1p20V_25C pads=typ_1p2V_3p3V_25C macros=typ_1p20V_25C ;;
        fast_1p32V_m40C) cells=fast_1p32V_m40C pads=fast_1p32V_3p6V_m40C macros=fast_1p32V_m55C ;;
    esac
    echo "$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cells.lib $kit/sg13g2_io/lib/sg13g2_io_$pads.lib"
    for macro in RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist; do
        echo "$kit/sg13g2_sram/lib/${macro}_$macros.lib"
    done
}
corners="slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C"
modes="func shift capture bist"

session() {
    local log=$VIEW_OUT/$1.log
    shift
    if ! env "$@" openroad -no_init -no_splash -threads 2 -exit scripts/write_views.tcl > "$log" 2>&1; then
        echo "views: session failed, see $log"
        tail -5 "$log"
        exit 1
    fi
}

# GDS
cp "$VIEW_RESULTS/6_final_finished.gds" "$VIEW_OUT/palmchat_bf.gds"

# EXTRACTION, NETLISTS AND LEF
session write_layout VIEW_STEP=layout VIEW_LIBS="$(libraries slow_1p08V_125C)"

# SPEF BY CORNER
# Sign-off extracts once and scales the capacitance of each corner in the header alone.
raw=$VIEW_OUT/palmchat_bf.raw.spef
if [ "$(head -20 "$raw" | grep -c '^\*C_UNIT 1 PF$')" -ne 1 ]; then
    echo "views: $raw has no *C_UNIT 1 PF line in its header"
    exit 1
fi
for corner in $corners; do
    case $corner in
        slow_1p08V_125C) scale=1.12 ;;
        typ_1p20V_25C) scale=1 ;;
        fast_1p32V_m40C) scale=0.88 ;;
    esac
    sed "1,20s/^\*C_UNIT 1 PF$/*C_UNIT $scale PF/" "$raw" > "$VIEW_OUT/palmchat_bf_$corner.spef"
done
rm "$raw"

# SDC BY MODE
for mode in $modes; do
    session write_sdc_$mode VIEW_STEP=mode VIEW_MODE=$mode VIEW_LIBS="$(libraries slow_1p08V_125C)"
done

# TIMING VIEWS
# One corner a session: with several corners loaded, the fast view would get the slow corner's delays.
for corner in $corners; do
    session write_lib_$corner VIEW_STEP=timing VIEW_CORNER=$corner VIEW_LIBS="$(libraries $corner)"
done

# LOAD CHECK
VIEW_LIBS="$(libraries slow_1p08V_125C)" bash scripts/load_views.sh
