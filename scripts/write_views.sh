#!/usr/bin/env bash
# Hand-off views from the final database, one OpenROAD session a corner.
set -euo pipefail
cd "$(dirname "$0")/.."

results=build/flow/results/ihp-sg13g2/palmchat_bf/base
out=build/views
mkdir -p "$out"
for file in 6_final.odb 6_final_finished.gds; do
    [ -f "$results/$file" ] || { echo "views: $results/$file is missing, run make flow-final"; exit 1; }
done

for corner in typ slow fast; do
    VIEW_CORNER=$corner VIEW_RESULTS=$results VIEW_OUT=$out \
        openroad -no_init -no_splash -threads 8 -exit scripts/write_views.tcl > "$out/views_$corner.log" 2>&1 \
        || { echo "views: the $corner session failed, see $out/views_$corner.log"; exit 1; }
done

cp "$results/6_final_finished.gds" "$out/palmchat_bf.gds"
cp constraints/palmchat_bf.sdc "$out/palmchat_bf.sdc"
ls -l "$out"
