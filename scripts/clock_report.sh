#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

results=${CLOCK_REPORT_RESULTS:-build/flow/results/ihp-sg13g2/palmchat_bf/eco}
layout=${CLOCK_REPORT_LAYOUT:-$results/6_final.odb}
out=${CLOCK_REPORT_OUT:-build/reports/clock}
rules=$PDK_ROOT/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

give_up() {
    echo "clock_report: $1"
    echo "clock_report FAIL"
    exit 1
}

for file in "$layout" "$rules"; do
    [ -r "$file" ] || give_up "cannot read $file"
done
mkdir -p "$out"

# EXTRACTION
# OpenRCX with the kit's rules and cut resistances, as sign-off extracts. The rules are nominal, so the slow
# and fast corners take the same SPEF with its capacitance unit scaled to 1.12 and 0.88.
openroad -no_init -no_splash -threads 1 -exit > "$out/extract.log" 2>&1 <<EOF
read_db $layout
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [[ord::get_db_tech] findLayer \$layer] setResistance \$ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $out/nominal.spef
EOF
grep -q '^\*C_UNIT 1 PF' "$out/nominal.spef" 2>/dev/null || give_up "extraction wrote no SPEF, see $out/extract.log"

for entry in slow_1p08V_125C:1.12 typ_1p20V_25C:1 fast_1p32V_m40C:0.88; do
    sed "1,30s/^\*C_UNIT 1 PF/*C_UNIT ${entry#*:} PF/" "$out/nominal.spef" > "$out/${entry%%:*}.spef"
done
rm "$out/nominal.spef"

# ONE SESSION PER CORNER AND MODE
# The timer holds the constraints of one mode at a time, so each mode gets its own session. Two run at once.
failed=0
for corner in slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C; do
    for mode in func shift; do
        CLOCK_REPORT_CORNER=$corner CLOCK_REPORT_MODE=$mode CLOCK_REPORT_LAYOUT=$layout \
            CLOCK_REPORT_SPEF=$out/$corner.spef \
            openroad -no_init -no_splash -threads 1 -exit scripts/clock_report.tcl > "$out/$corner.$mode.log" 2>&1 &
    done
    for job in $(jobs -p); do
        wait "$job" || failed=1
    done
    for mode in func shift; do
        grep -q "^clock_report $corner $mode \(PASS\|FAIL\)$" "$out/$corner.$mode.log" || failed=1
        grep "^clock_report " "$out/$corner.$mode.log" || echo "clock_report $corner $mode: no report, see $out/$corner.$mode.log"
    done
done

if [ "$failed" -ne 0 ]; then
    echo "clock_report FAIL"
    exit 1
fi
echo "clock_report PASS"
