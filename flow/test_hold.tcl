# HOLD OF THE CLOCK MUX DOMAINS AND REMOVAL, ONE CORNER AND ONE MODE A SESSION
# flow/run.tcl runs this after the clock tree in four sessions: func and then capture with the slow corner
# alone, and the same with the fast corner alone (CORNERS, TEST_HOLD_MODE), with the constraints of that mode
# as sign-off reads them. A session with both corners loaded gives a generated clock the slow corner's
# latency up to its source at the fast corner too. The rx and ring domains are clocked by generated clocks
# at their clock muxes, so the flow's two-corner repair padded the rx inputs of the closure chip with about
# 9 ns of delay cells for 1.5 ns of real clock at the fast corner, and missed functional setup by 0.97 ns.
# The flow's own constraints therefore leave hold into those clocks to this stage.
#
# Two repairs:
# - removal of rst_n at the asynchronous reset pins that it reaches directly in test mode (the reset
#   synchronizers and the registers behind the test bypass), by a chain of delay cells in front of those
#   pins, since repair_timing acts on hold checks but not on removal checks; func mode has no removal
#   check on rst_n, which has no clock there;
# - every other hold miss of the mode, by repair_timing -hold.
source $::env(SCRIPTS_DIR)/load.tcl

foreach name {TEST_HOLD_INPUT TEST_HOLD_OUTPUT TEST_HOLD_MODE CORNERS PROJECT_SDC} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "test_hold: $name is not set"
    }
}
set test_corner $::env(CORNERS)
if {[llength $test_corner] != 1} {
    error "test_hold: one corner a session, not '$test_corner'"
}
set test_mode_name $::env(TEST_HOLD_MODE)
if {$test_mode_name ni {func capture}} {
    error "test_hold: mode func or capture, not '$test_mode_name'"
}
set margin $::env(HOLD_SLACK_MARGIN)
set delay_cell sg13g2_dlygate4sd3_1
set most_cells 12

# DESIGN
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(TEST_HOLD_INPUT)
set block [ord::get_db_block]
set ::env(SIGNOFF_MODE) $test_mode_name
set ::clock_tree_built 1
source $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

proc summary {label} {
    set hold [expr {1e9 * [sta::worst_slack_cmd min]}]
    puts [format "test_hold: %-4s %-7s %-6s hold and removal %7.3f ns, %d endpoints under 0" \
        $::test_corner $::test_mode_name $label $hold [sta::endpoint_violation_count min]]
}

# Paths from rst_n that end on an asynchronous reset pin and keep less than the margin, grouped by the net
# that drives those pins.
proc removal_groups {} {
    set groups [dict create]
    foreach path [find_timing_paths -from [get_ports rst_n] -path_delay min -group_path_count 100000 \
            -endpoint_path_count 1 -slack_max $::margin] {
        set pin [get_property $path endpoint]
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || [$iterm getMTerm] eq "NULL"} continue
        if {[[$iterm getMTerm] getName] ne "RESET_B"} continue
        dict lappend groups [[$iterm getNet] getName] [get_full_name $pin]
    }
    return $groups
}

summary before

# REMOVAL
set inserted 0
set groups [removal_groups]
set chains [dict size $groups]
dict for {net pins} $groups {
    set cells 0
    set load_pins [get_pins $pins]
    while {$cells < $most_cells} {
        set slack 1e9
        foreach pin $pins {
            foreach path [find_timing_paths -from [get_ports rst_n] -to [get_pins $pin] -path_delay min] {
                set slack [expr {min($slack, [get_property $path slack])}]
            }
        }
        if {$slack >= $margin} break
        lassign [[[sta::sta_to_db_pin [lindex $load_pins 0]] getInst] getLocation] x y
        insert_buffer -buffer_cell $delay_cell -load_pins $load_pins \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name test_removal -net_name test_removal_net
        estimate_parasitics -placement
        incr cells
        incr inserted
    }
    puts [format "test_hold: %-4s %-7s %d delay cells in front of %d reset pins on %s (removal slack now %.3f ns)" \
        $test_corner $test_mode_name $cells [llength $pins] $net $slack]
}
puts "test_hold: $test_corner $test_mode_name $inserted delay cells on $chains reset nets for removal"

# HOLD
repair_timing -hold -hold_margin $margin

# LEGALISATION
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
summary after

write_db $::env(RESULTS_DIR)/$::env(TEST_HOLD_OUTPUT)
