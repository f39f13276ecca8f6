#!/usr/bin/env bash
set -euo pipefail

if [[ $# -ne 1 ]]; then
    echo "usage: flow/eco.sh BASE_RESULTS_FOLDER" >&2
    exit 2
fi
base=$(realpath -e "$1")
root=$(realpath "$(dirname "$0")/..")
work=${ECO_WORK_HOME:-$root/build/flow}
threads=${ECO_THREADS:-12}
variant=$work/results/ihp-sg13g2/palmchat_bf/eco
objects=$work/objects/ihp-sg13g2/palmchat_bf/eco

for file in 6_final.odb 6_final.sdc; do
    if [[ ! -f $base/$file ]]; then
        echo "eco.sh: $base/$file not found" >&2
        exit 1
    fi
done

orfs=(make -C /opt/orfs/flow DESIGN_CONFIG="$root/flow/config.mk" WORK_HOME="$work" FLOW_HOME=/opt/orfs/flow
      FLOW_VARIANT=eco NUM_CORES="$threads")

# Runs one session of flow/eco.tcl and checks that it wrote its result.
session() {
    local stem=$1 result=$2
    shift 2
    "${orfs[@]}" run RUN_SCRIPT="$root/flow/eco.tcl" RUN_LOG_NAME_STEM="$stem" ECO_BASE="$base" "$@"
    if [[ ! -s $result ]]; then
        echo "eco.sh: $stem wrote no $result" >&2
        exit 1
    fi
}

# A rerun starts from the base results alone.
for folder in results logs reports objects; do
    rm -rf "$work/$folder/ihp-sg13g2/palmchat_bf/eco"
done
mkdir -p "$objects" "$variant"

# EXTRACTION
session 6_0_extract "$objects/eco_base.fast.spef" ECO_STEP=extract ECO_INPUT="$base/6_final.odb" ECO_SPEF="$objects/eco_base"

# REPAIR
# One round: slew, capacitance and setup at the slow corner in func mode first, then the test outputs and
# capture setup at the slow corner. Hold follows in func, shift and capture, one corner a session, and a last
# setup pass at the slow corner takes back what hold repair at the fast corner cost. In func the base chip
# already meets hold, so its margin stays small, and delay cells go only where a path really misses.
# Arguments: round number, input database, extraction stem, tasks of the first session, then settings for
# every session. Sets $repaired to the round's last database.
repair_round() {
    local round=$1 input=$2 spef=$3 first_tasks=$4
    shift 4
    local number=1 plan corner mode tasks setup_margin hold_margin output
    for plan in "slow func $first_tasks 0.1 0.05" \
                "slow shift outputs,hold 0.1 0.1" \
                "slow capture outputs,setup,hold 0.1 0.1" \
                "fast func hold 0 0.05" \
                "fast shift hold 0 0.1" \
                "fast capture hold 0 0.1" \
                "slow func setup 0 0"; do
        read -r corner mode tasks setup_margin hold_margin <<< "$plan"
        output=$objects/eco_${round}_${number}_${corner}_$mode.odb
        session "6_0_repair_${round}_${number}_${corner}_$mode" "$output" ECO_STEP=repair ECO_INPUT="$input" \
            ECO_OUTPUT="$output" ECO_SPEF="$spef" ECO_MODE="$mode" ECO_TASKS="${tasks//,/ }" \
            ECO_SETUP_MARGIN="$setup_margin" ECO_HOLD_MARGIN="$hold_margin" CORNERS="$corner" "$@"
        input=$output
        number=$((number + 1))
    done
    repaired=$output
}

# ROUND 1
# A session of its own first mends the clock nets whose slew at the slow corner is over 160 ps on the base
# chip's extraction (the typical corner reads 0.73 to 0.81 times the slow one on the tree's pins, so 160 ps
# keeps the typical corner near 130 ps against its 150 ps limit). The round's routing may leave nets over
# the antenna limit after two diode rounds: the second round puts a buffer in front of each such gate input.
session 6_0_repair_1_0_clocks "$objects/eco_1_0_clocks.odb" ECO_STEP=repair ECO_INPUT="$base/6_final.odb" \
    ECO_OUTPUT="$objects/eco_1_0_clocks.odb" ECO_SPEF="$objects/eco_base" ECO_MODE=func ECO_TASKS=clocks \
    ECO_CLOCK_SLEW=0.160 ECO_CLOCK_SNAPSHOT="$objects/eco_round_1_clocks.tcl" ECO_SETUP_MARGIN=0 ECO_HOLD_MARGIN=0 \
    CORNERS=slow
repair_round 1 "$objects/eco_1_0_clocks.odb" "$objects/eco_base" design,setup,hold \
    ECO_CLOCK_SNAPSHOT="$objects/eco_round_1_clocks.tcl"
session 6_0_route_1 "$objects/eco_round_1.odb" ECO_STEP=route ECO_INPUT="$repaired" \
    ECO_OUTPUT="$objects/eco_round_1.odb" ECO_ANTENNA_ROUNDS=2 ECO_ANTENNA_LEFT=1

# ROUND 2
# Round 1 judges slew and timing on the base chip's extraction, with placement estimates for the nets it
# changes, and routing then moves every net it changed (an SRAM input of release 1.0 ended 10 ps over its
# limit that way; on run eco_release_candidate two gate drivers behind a new second driver read 150.6 and
# 151.3 ps at the typical corner). The routed chip is extracted again, the clock session runs once more on
# that extraction, and the whole repair follows, with the clock nets held as the clock session left them.
# This round's routing must end clean.
session 6_0_extract_round_1 "$objects/eco_round_1.fast.spef" ECO_STEP=extract ECO_INPUT="$objects/eco_round_1.odb" \
    ECO_SPEF="$objects/eco_round_1"
session 6_0_repair_2_0_clocks "$objects/eco_2_0_clocks.odb" ECO_STEP=repair ECO_INPUT="$objects/eco_round_1.odb" \
    ECO_OUTPUT="$objects/eco_2_0_clocks.odb" ECO_SPEF="$objects/eco_round_1" ECO_MODE=func ECO_TASKS=clocks \
    ECO_CLOCK_SLEW=0.160 ECO_SNAPSHOT="$objects/eco_round_1_snapshot.tcl" \
    ECO_CLOCK_SNAPSHOT="$objects/eco_round_2_clocks.tcl" ECO_SETUP_MARGIN=0 ECO_HOLD_MARGIN=0 CORNERS=slow
repair_round 2 "$objects/eco_2_0_clocks.odb" "$objects/eco_round_1" design,setup,hold \
    ECO_SNAPSHOT="$objects/eco_round_1_snapshot.tcl" ECO_CLOCK_SNAPSHOT="$objects/eco_round_2_clocks.tcl" ECO_KEEP_CLOCKS=1
session 6_0_route_2 "$variant/6_1_fill.odb" ECO_STEP=route ECO_INPUT="$repaired" \
    ECO_SNAPSHOT="$objects/eco_round_1_snapshot.tcl"

# TIMING AFTER THE ECO
session 6_0_extract_after "$objects/eco_after.fast.spef" ECO_STEP=extract ECO_INPUT="$variant/6_1_fill.odb" ECO_SPEF="$objects/eco_after"
for plan in "slow func" "slow shift" "slow capture" "fast func" "fast shift" "fast capture"; do
    read -r corner mode <<< "$plan"
    "${orfs[@]}" run RUN_SCRIPT="$root/flow/eco.tcl" RUN_LOG_NAME_STEM="6_0_report_${corner}_$mode" ECO_BASE="$base" \
        ECO_STEP=report ECO_INPUT="$variant/6_1_fill.odb" ECO_SPEF="$objects/eco_after" ECO_MODE="$mode" CORNERS="$corner"
done

# FINAL VIEWS
"${orfs[@]}" do-6_report do-gds

for file in 6_final.odb 6_final.v 6_final.sdc 6_final.spef 6_final.def 6_final.gds; do
    if [[ ! -s $variant/$file ]]; then
        echo "eco.sh: $variant/$file is missing or empty" >&2
        exit 1
    fi
done
echo "eco.sh: $variant/6_final.gds"
