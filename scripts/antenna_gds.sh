#!/usr/bin/env bash
# Antenna ratios measured on the finished GDS, with the metal and gates inside the macros, which
# check_antennas and sign-off's antenna rules do not weigh that way. The deck is the kit's antenna.drc with
# three changes, made at run time into build/antenna_gds: a diode or driver counts only from the metal that
# joins it, and every gate is judged against the ratio without a protection diode (scripts/antenna_gds.py).
# --self-test first runs the deck on three small layouts (tests/cases/antenna_cases.py): two must fail and
# one must pass. The chip's run takes over half an hour.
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
out=$(realpath -m build/antenna_gds)
decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
mkdir -p "$out"

sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$decks'|" "$decks/antenna.drc" > "$out/strict.drc"
changed=$(diff "$decks/antenna.drc" "$out/strict.drc" | grep -c '^>' || true)
if [[ $changed -ne 4 ]]; then
    echo "antenna_gds: the kit's antenna.drc took $changed changed lines, not 4, so its text has changed"
    echo "antenna_gds FAIL"
    exit 1
fi

# Runs the deck on a GDS and judges its report.
run() {
    local layout=$1 top=$2 name=$3
    if [[ ! -s $layout ]]; then
        echo "antenna_gds: $layout not found"
        return 1
    fi
    # A report of the same GDS, deck and top cell, by content, is read again rather than made again.
    local digest
    digest=$(cat "$layout" "$out/strict.drc" <(echo "$top") | sha1sum | cut -d' ' -f1)
    if [[ -s $out/$name.lyrdb && -f $out/$name.sha1 && $(cat "$out/$name.sha1") == "$digest" ]]; then
        echo "antenna_gds: $name: the report of this GDS and deck is read again ($out/$name.lyrdb)"
    else
        rm -f "$out/$name.lyrdb" "$out/$name.sha1"
        if ! klayout -b -r "$out/strict.drc" -rd input="$layout" -rd topcell="$top" -rd report="$out/$name.lyrdb" \
                > "$out/$name.log" 2>&1; then
            echo "antenna_gds: the deck failed on $layout (see $out/$name.log)"
            return 1
        fi
        echo "$digest" > "$out/$name.sha1"
    fi
    python3 scripts/antenna_gds.py "$out/$name.lyrdb"
}

if [[ $self_test -eq 1 ]]; then
    python3 tests/cases/antenna_cases.py "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds" "$out/cases"
    if run "$out/cases/long_wire.gds" antenna_case long_wire; then
        echo "antenna_gds: self-test: a 300 um wire on a gate without a diode passed"
        echo "antenna_gds FAIL"
        exit 1
    fi
    if ! run "$out/cases/protected.gds" antenna_case protected; then
        echo "antenna_gds: self-test: the same wire with a diode beside the gate failed"
        echo "antenna_gds FAIL"
        exit 1
    fi
    # Metal2 alone stands at 207; the Metal3 above it takes the sum to 455.
    if run "$out/cases/stacked_wire.gds" antenna_case stacked_wire; then
        echo "antenna_gds: self-test: a gate at 207 on Metal2 and 455 on Metal3 passed"
        echo "antenna_gds FAIL"
        exit 1
    fi
    echo "antenna_gds: self-test: both bad cases fail and the protected case passes"
fi
run "$gds" palmchat_bf chip
