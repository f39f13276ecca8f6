set root [file normalize [file join [file dirname [info script]] ..]]
cd $root

set work $root/build/flow
set results $work/results/ihp-sg13g2/palmchat_bf/base
set final $work/results/ihp-sg13g2/palmchat_bf/eco
set stamps $work/stamps

# STAGES
# Each stage: its ORFS targets, its result, the config.mk sections and the files that it reads.
set rtl_files [exec python3 -c {import json; print(" ".join(json.load(open("design.json"))["files"]))}]
set stages {
    synth        {clean_synth synth}
    floorplan    {do-floorplan}
    global_place {do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp}
    place        {do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc}
    cts          {do-4_1_cts}
    test_hold    {}
    global_route {do-5_1_grt}
    route        {do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc}
    final        {do-finish}
    eco          {}
    seal         {}
}
set result_of {
    synth        1_synth.odb
    floorplan    2_floorplan.odb
    global_place 3_3_place_gp.odb
    place        3_place.odb
    cts          4_1_cts.odb
    test_hold    4_cts.odb
    global_route 5_1_grt.odb
    route        5_route.odb
    final        6_final.odb
    eco          ../eco/6_final.gds
    seal         ../eco/6_final_finished.gds
}
set sections_of {
    synth        {DESIGN {MACROS AND PADS} SYNTHESIS}
    floorplan    {FLOORPLAN}
    global_place {PLACEMENT}
    place        {PLACEMENT}
    cts          {{CLOCK TREE}}
    test_hold    {{CLOCK TREE}}
    global_route {ROUTING}
    route        {{DETAILED ROUTING}}
    final        {FINISHING}
    eco          {FINISHING}
    seal         {FINISHING}
}
set files_of [list \
    synth        [concat design.json $rtl_files [glob constraints/*.sdc] flow/synth_keep_pads.tcl flow/wire_rc.tcl] \
    floorplan    {flow/pad_ring.tcl flow/tracks.tcl flow/fastroute.tcl flow/scan_replace.tcl flow/macro_place.tcl flow/pdn.tcl} \
    global_place {flow/scan_stitch.tcl} \
    place        {} \
    cts          {flow/clock_macros.tcl flow/clock_tree.tcl flow/clock_figures.tcl} \
    test_hold    {flow/test_hold.tcl} \
    global_route {flow/global_route_report.tcl} \
    route        {flow/decap.tcl flow/macro_diodes.tcl flow/supply_pins.tcl} \
    final        {} \
    eco          {flow/eco.sh flow/eco.tcl flow/macro_diodes.tcl} \
    seal         {flow/gds_finish.py}]

# INPUT DIGEST
proc config_sections {names} {
    set text ""
    set keep 0
    set config [open flow/config.mk]
    foreach line [split [read $config] \n] {
        if {[regexp {^# ([A-Z ]+)$} $line -> heading]} {
            set keep [expr {$heading in $names}]
        }
        if {$keep} {
            append text $line \n
        }
    }
    close $config
    return $text
}

# The flow reads no bench, document or model entry of design.json, so those are left out of its digest.
proc design_text {} {
    return [exec python3 -c {
import json
design = json.load(open("design.json"))
for key in ("bench", "spec", "model", "goal", "lineage"):
    design.pop(key, None)
print(json.dumps(design, indent=1, sort_keys=True))
}]
}

# A stage's digest includes the digest of the stage before it, so a change anywhere upstream reruns it.
proc digest {stage upstream} {
    set text "$upstream\n[config_sections [dict get $::sections_of $stage]]"
    foreach name [dict get $::files_of $stage] {
        if {$name eq "design.json"} {
            append text "== $name\n" [design_text]
            continue
        }
        set file [open $name]
        append text "== $name\n" [read $file]
        close $file
    }
    return [lindex [exec sha1sum << $text] 0]
}

# RUN
set target [lindex $argv 0]
if {![dict exists $stages $target]} {
    puts stderr "run.tcl: unknown stage '$target', one of [dict keys $stages]"
    exit 2
}

set orfs [list make -C /opt/orfs/flow DESIGN_CONFIG=$root/flow/config.mk WORK_HOME=$work FLOW_HOME=/opt/orfs/flow]
file mkdir $stamps
set rerun 0
set upstream ""
dict for {stage targets} $stages {
    set stamp $stamps/$stage.sha1
    set now [digest $stage $upstream]
    set upstream $now
    set before ""
    if {[file exists $stamp]} {
        set before [string trim [read [set handle [open $stamp]]]]
        close $handle
    }
    if {!$rerun && $now eq $before && [file exists $results/[dict get $result_of $stage]]} {
        puts "run.tcl: $stage is up to date"
    } else {
        puts "run.tcl: running $stage"
        file delete $stamp
        set command [list {*}$orfs {*}$targets]
        if {$stage eq "test_hold"} {
            # Hold of func, shift and capture mode, with the slow corner alone and then the fast corner alone.
            set steps [list "rm -f $results/4_cts.odb $results/4_2_*.odb"]
            set input 4_1_cts.odb
            set sessions {slow func slow shift slow capture fast func fast shift fast capture}
            foreach {corner mode} $sessions {
                set output 4_2_test_hold_${corner}_$mode.odb
                if {"$corner $mode" eq [lrange $sessions end-1 end]} {
                    set output 4_cts.odb
                }
                lappend steps "[join $orfs] run RUN_SCRIPT=$root/flow/test_hold.tcl RUN_LOG_NAME_STEM=4_2_test_hold_${corner}_$mode CORNERS=$corner TEST_HOLD_MODE=$mode TEST_HOLD_INPUT=$input TEST_HOLD_OUTPUT=$output"
                set input $output
            }
            lappend steps "test -f $results/4_cts.odb"
            set command [list sh -c [join $steps " && "]]
        }
        if {$stage eq "eco"} {
            # Post-route repair on the extracted chip, into the flow variant eco, whose results are the final ones.
            set command [list bash flow/eco.sh $results]
        }
        if {$stage eq "seal"} {
            set command [list env PDK=ihp-sg13g2 KLAYOUT_PATH=$::env(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout \
                klayout -n sg13g2 -zz -r flow/gds_finish.py -rd threads=8 \
                -rd input=$final/6_final.gds -rd output=$final/6_final_finished.gds]
        }
        if {[catch {exec -ignorestderr {*}$command >@ stdout 2>@ stderr}]} {
            puts stderr "run.tcl: $stage failed"
            exit 1
        }
        set handle [open $stamp w]
        puts $handle $now
        close $handle
        set rerun 1
    }
    if {$stage eq $target} break
}
