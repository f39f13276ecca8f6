# HOLD OF THE CLOCK MUX DOMAINS, ONE CORNER AND ONE MODE A SESSION
# flow/run.tcl runs this after the clock tree in six sessions: func, shift and capture with the slow corner
# alone, and the same with the fast corner alone (CORNERS, TEST_HOLD_MODE), with the constraints of that mode
# as sign-off reads them. A session with both corners loaded gives a generated clock the slow corner's
# latency up to its source at the fast corner too. The rx and ring domains are clocked by generated clocks
# at their clock muxes, so the flow's two-corner repair padded the rx inputs of the closure chip with about
# 9 ns of delay cells for 1.5 ns of real clock at the fast corner, and missed functional setup by 0.97 ns.
# The flow's own constraints therefore leave hold into those clocks to this stage.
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
if {$test_mode_name ni {func shift capture}} {
    error "test_hold: mode func, shift or capture, not '$test_mode_name'"
}
set margin $::env(HOLD_SLACK_MARGIN)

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

# RX TEST CLOCK
# In shift and capture the rx domain is clocked by clk_core through its test clock mux, and on the closure
# chip routing took about 0.3 ns of hold from the paths into it that placement parasitics do not show. Its
# register clock pins get the larger margin as hold uncertainty, so that the scan paths of the other
# domains are not padded as well.
proc clock_sinks {iterm} {
    set pins {}
    foreach sink [[$iterm getNet] getITerms] {
        if {[$sink isOutputSignal]} continue
        set inst [$sink getInst]
        if {[[$inst getMaster] isSequential]} {
            lappend pins [get_pins "[$inst getName]/[[$sink getMTerm] getName]"]
            continue
        }
        foreach name {X Y} {
            set output [$inst findITerm $name]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend pins {*}[clock_sinks $output]
            }
        }
    }
    return $pins
}

if {$test_mode_name ne "func"} {
    set mux [$block findInst u_core.u_clock_reset.rx_clock_mux.mux_cell]
    set rx_pins [clock_sinks [$mux findITerm X]]
    if {[llength $rx_pins] < 100} {
        error "test_hold: only [llength $rx_pins] register clock pins found behind the rx clock mux"
    }
    set rx_uncertainty [expr {0.05 + $::env(TEST_MODE_HOLD_MARGIN) - $margin}]
    set_clock_uncertainty -hold $rx_uncertainty $rx_pins
    puts [format "test_hold: %d rx register clock pins keep %.2f ns of hold" [llength $rx_pins] $::env(TEST_MODE_HOLD_MARGIN)]
}

proc summary {label} {
    set hold [expr {1e9 * [sta::worst_slack_cmd min]}]
    set setup [expr {1e9 * [sta::worst_slack_cmd max]}]
    puts [format "test_hold: %-4s %-7s %-6s hold %7.3f ns, %d endpoints under 0; setup %7.3f ns" \
        $::test_corner $::test_mode_name $label $hold [sta::endpoint_violation_count min] $setup]
}

summary before

# SETUP OF THE TEST OUTPUTS
# In shift and capture tx_clk is a plain output on the 40 ns tester clock, launched by the divider on the
# falling edge, and no other session times it as data (sign-off read -0.114 ns on the closure chip).
if {$test_mode_name ne "func" && $test_corner eq "slow"} {
    repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
}

# HOLD
repair_timing -hold -hold_margin $margin

# LEGALISATION
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
summary after

write_db $::env(RESULTS_DIR)/$::env(TEST_HOLD_OUTPUT)
