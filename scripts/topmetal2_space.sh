#!/usr/bin/env bash
# The kit's recommended rule TM2.bR on the finished GDS (scripts/topmetal2_space.drc), which sign-off's DRC
# does not show. Fails on any marker, and on a report that lacks the rule or read no TopMetal2 shape.
# --self-test first runs three small layouts (tests/cases/topmetal2_spacing.py): 20 um lines 3 um apart over
# 100 um must fail, 5 um apart and 3 um apart over 40 um must pass.
set -euo pipefail
cd "$(dirname "$0")/.."

gds=build/flow/results/ihp-sg13g2/palmchat_bf/eco/6_final_finished.gds
self_test=0
for argument in "$@"; do
    case $argument in
        --self-test) self_test=1 ;;
        *) gds=$argument ;;
    esac
done
out=$(realpath -m build/topmetal2_space)
mkdir -p "$out"

# Runs the rule on a GDS; exit status 0 when it finds no marker.
run() {
    local layout=$1 top=$2 name=$3
    if [[ ! -s $layout ]]; then
        echo "topmetal2_space: $layout not found"
        return 2
    fi
    rm -f "$out/$name.lyrdb"
    if ! klayout -b -r scripts/topmetal2_space.drc -rd input="$(realpath "$layout")" -rd topcell="$top" \
            -rd report="$out/$name.lyrdb" > "$out/$name.log" 2>&1; then
        echo "topmetal2_space: the rule failed to run on $layout (see $out/$name.log)"
        return 2
    fi
    python3 - "$out/$name.lyrdb" "$name" <<'PY'
import sys
import xml.etree.ElementTree as ET
report, name = sys.argv[1], sys.argv[2]
try:
    root = ET.parse(report).getroot()
except (OSError, ET.ParseError) as error:
    print(f"topmetal2_space: {name}: cannot read {report}: {error}")
    sys.exit(2)
categories = {c.findtext("name") for c in root.iter("category")}
if not {"TM2.bR", "TM2.shapes"} <= categories:
    print(f"topmetal2_space: {name}: {report} lacks the rule's categories")
    sys.exit(2)
markers, shapes = [], 0
for item in root.find("items") or []:
    category = item.findtext("category", "").strip("'")
    if category == "TM2.shapes":
        shapes += 1
    elif category == "TM2.bR":
        markers.append(next((v.text for v in item.iter("value") if (v.text or "").startswith("polygon")), "?"))
    else:
        print(f"topmetal2_space: {name}: unknown category {category}")
        sys.exit(2)
if shapes == 0:
    print(f"topmetal2_space: {name}: no TopMetal2 shape was read")
    sys.exit(2)
for marker in markers[:20]:
    print(f"topmetal2_space: {name}: TM2.bR at {marker}")
print(f"topmetal2_space: {name}: {len(markers)} TM2.bR markers over {shapes} TopMetal2 shapes")
sys.exit(1 if markers else 0)
PY
}

if [[ $self_test -eq 1 ]]; then
    python3 tests/cases/topmetal2_spacing.py "$out/cases"
    status=0
    run "$out/cases/narrow.gds" spacing_case narrow || status=$?
    if [[ $status -ne 1 ]]; then
        echo "topmetal2_space: self-test: 20 um lines 3 um apart over 100 um were not caught"
        echo "topmetal2_space FAIL"
        exit 1
    fi
    for case in wide short; do
        if ! run "$out/cases/$case.gds" spacing_case "$case"; then
            echo "topmetal2_space: self-test: the $case case failed"
            echo "topmetal2_space FAIL"
            exit 1
        fi
    done
    echo "topmetal2_space: self-test: the narrow case fails, the wide and short cases pass"
fi
if run "$gds" palmchat_bf chip; then
    echo "topmetal2_space PASS"
else
    echo "topmetal2_space FAIL"
    exit 1
fi
