# STAGE SLACK
# The flow's own view of a stage's database: both corners loaded and the wire parasitics of
# flow/wire_rc.tcl, as the flow repairs, in func mode as sign-off times it. Placement parasitics, or global
# route parasitics when STAGE_ROUTE is 1 (the database's own routing is redone from its placement, as the
# flow does at that stage). Prints the worst setup slack at the slow corner of each clock's path group,
# for the correlation with sign-off's extracted slack (runs/closure_pass_2.rst).
#
#   STAGE_ODB=build/.../4_cts.odb STAGE_ROUTE=0 openroad -exit -no_init -no_splash scripts/stage_slack.tcl
set odb $::env(STAGE_ODB)
set route [expr {[info exists ::env(STAGE_ROUTE)] && $::env(STAGE_ROUTE)}]
set tag "stage_slack [file tail $odb]"

proc give_up {message} {
    puts "$::tag: $message"
    puts "$::tag FAIL"
    exit 1
}

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set views {
    slow {slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C}
    fast {fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
define_corners slow fast
dict for {corner names} $views {
    lassign $names cell_view pad_view sram_view
    set files [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_view.lib $kit/sg13g2_io/lib/sg13g2_io_$pad_view.lib]
    foreach macro {512x64 512x32 256x16} {
        lappend files $kit/sg13g2_sram/lib/RM_IHPSG13_1P_${macro}_c2_bm_bist_$sram_view.lib
    }
    foreach file $files {
        if {![file readable $file]} {
            give_up "cannot read $file"
        }
        read_liberty -corner $corner $file
    }
}
if {![file readable $odb]} {
    give_up "cannot read $odb"
}
read_db $odb
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc constraints/palmchat_bf.sdc
set_propagated_clock [all_clocks]
source flow/wire_rc.tcl

if {$route} {
    source flow/fastroute.tcl
    global_route
    estimate_parasitics -global_routing
    set source "global route"
} else {
    estimate_parasitics -placement
    set source placement
}

set groups 0
foreach clock {clk_core rx_clk tx_clk ring_clk} {
    set paths [find_timing_paths -path_delay max -path_group $clock -corner slow -group_path_count 1]
    if {[llength $paths] == 0} continue
    set path [lindex $paths 0]
    puts [format "%s: %-9s setup at the slow corner %7.3f ns (%s parasitics), %s" $tag $clock \
        [expr {[get_property $path slack]}] $source [get_full_name [get_property $path endpoint]]]
    incr groups
}
if {$groups == 0} {
    give_up "no path group found"
}
