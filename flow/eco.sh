#!/usr/bin/env bash
set -euo pipefail

if [[ $# -ne 1 ]]; then
    echo "usage: flow/eco.sh BASE_RESULTS_FOLDER" >&2
    exit 2
fi
base=$(realpath -e "$1")
root=$(realpath "$(dirname "$0")/..")
work=${ECO_WORK_HOME:-$root/build/flow}
variant=$work/results/ihp-sg13g2/palmchat_bf/eco

for file in 6_final.odb 6_final.sdc; do
    if [[ ! -f $base/$file ]]; then
        echo "eco.sh: $base/$file not found" >&2
        exit 1
    fi
done

orfs=(make -C /opt/orfs/flow DESIGN_CONFIG="$root/flow/config.mk" WORK_HOME="$work" FLOW_HOME=/opt/orfs/flow
      FLOW_VARIANT=eco NUM_CORES=4)

# A rerun starts from the base results alone.
for folder in results logs reports objects; do
    rm -rf "$work/$folder/ihp-sg13g2/palmchat_bf/eco"
done

# REPAIR AND ROUTING
ECO_BASE=$base "${orfs[@]}" run RUN_SCRIPT="$root/flow/eco.tcl" RUN_LOG_NAME_STEM=6_0_eco
if [[ ! -f $variant/6_1_fill.odb || ! -f $variant/6_1_fill.sdc ]]; then
    echo "eco.sh: the ECO session wrote no 6_1_fill.odb and .sdc" >&2
    exit 1
fi

# FINAL VIEWS
"${orfs[@]}" do-6_report do-gds

# SEAL RING AND FILL
cd "$root"
PDK=ihp-sg13g2 KLAYOUT_PATH="$PDK_ROOT/ihp-sg13g2/libs.tech/klayout" \
    klayout -n sg13g2 -zz -r flow/gds_finish.py -rd threads=4 \
    -rd input="$variant/6_final.gds" -rd output="$variant/6_final_finished.gds"

for file in 6_final.odb 6_final.v 6_final.sdc 6_final.spef 6_final.gds 6_final_finished.gds; do
    if [[ ! -s $variant/$file ]]; then
        echo "eco.sh: $variant/$file is missing or empty" >&2
        exit 1
    fi
done
echo "eco.sh: $variant/6_final_finished.gds"
