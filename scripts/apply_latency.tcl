set results build/flow/results/ihp-sg13g2/palmchat_bf/eco
set layout $results/6_final.odb
set spef $results/6_final.spef
set report build/signoff/palmchat_bf/report.json
if {[info exists ::env(APPLY_LATENCY_LAYOUT)]} {
    set layout $::env(APPLY_LATENCY_LAYOUT)
}
if {[info exists ::env(APPLY_LATENCY_SPEF)]} {
    set spef $::env(APPLY_LATENCY_SPEF)
}
if {[info exists ::env(APPLY_LATENCY_BENCH)]} {
    set report $::env(APPLY_LATENCY_BENCH)
}
set limit_ns 200.0

proc give_up {message} {
    puts "apply_latency: $message"
    puts "apply_latency FAIL"
    exit 1
}

# BENCH FIGURE
# Either sign-off's report.json or a bench log with its FIGURE line.
if {![file readable $report]} {
    give_up "cannot read the bench figure from $report"
}
set handle [open $report]
set text [read $handle]
close $handle
if {![regexp {"bench_apply_latency_ns":\s*([0-9.eE+-]+)} $text -> bench_ns]
    && ![regexp -line {^FIGURE apply_latency_ns\s+([0-9.eE+-]+)\s*$} $text -> bench_ns]} {
    give_up "$report holds no apply latency figure"
}

# LAYOUT AND LIBRARIES
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set libraries [list \
    $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
    $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
    $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
    $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x16_c2_bm_bist_slow_1p08V_125C.lib]
foreach file [concat [list $layout] $libraries] {
    if {![file readable $file]} {
        give_up "cannot read $file"
    }
}
foreach file $libraries {
    read_liberty $file
}
read_db $layout

# PARASITICS
# APPLY_LATENCY_SPEF=placement lets a placed database be timed with estimated wires and ideal clocks while the
# routed one is missing. The figure is then printed as an estimate.
set estimate 0
if {$spef eq "placement"} {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    estimate_parasitics -placement
    set estimate 1
} elseif {[file readable $spef]} {
    read_spef $spef
} else {
    give_up "cannot read $spef"
}

set ::env(SIGNOFF_MODE) func
read_sdc constraints/palmchat_bf.sdc
if {!$estimate} {
    set_propagated_clock [all_clocks]
}

# WEST INPUT
# A word is taken when the later of its data and the rx_clk edge reaches the capture register. Path ends are
# read out before any pin is queried, because a pin query can rerun the search and free them.
set rx_inputs [get_ports {rx_frame rx_valid rx_data[*]}]
set captures {}
foreach path_end [find_timing_paths -from $rx_inputs -path_delay max -group_path_count 1000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set points [get_property $path_end points]
    set data_ns [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
    lappend captures [get_property $path_end endpoint_clock_pin] $data_ns [get_full_name [get_property $path_end endpoint]]
}
if {[llength $captures] == 0} {
    give_up "no timed path from the west data pads"
}
set input_ns 0.0
set input_register ""
foreach {clock_pin data_ns register} $captures {
    set clock_ns [get_property $clock_pin arrival_max_rise]
    set taken_ns [expr {max($data_ns, $clock_ns)}]
    if {$taken_ns > $input_ns} {
        set input_ns $taken_ns
        set input_register $register
        set input_data_ns $data_ns
        set input_clock_ns $clock_ns
    }
}

# EAST OUTPUT
# The launch edge is taken off the first point, so that only the clock tree, the register and the pad remain.
set tx_outputs [get_ports {tx_frame tx_valid tx_data[*]}]
set launches {}
foreach path_end [find_timing_paths -to $tx_outputs -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
    set points [get_property $path_end points]
    lappend launches [get_property [lindex $points 0] pin] [get_property [lindex $points 0] arrival] \
        [get_property [lindex $points end] arrival] [get_full_name [get_property $path_end endpoint]]
}
if {[llength $launches] == 0} {
    give_up "no timed path to the east data pads"
}
set output_ns 0.0
set output_port ""
foreach {clock_pin start_ns end_ns port} $launches {
    set tree_ns [get_property $clock_pin arrival_max_rise]
    set edge_ns [expr {$start_ns - $tree_ns}]
    set pad_ns [expr {$end_ns - $edge_ns}]
    if {$pad_ns > $output_ns} {
        set output_ns $pad_ns
        set output_port $port
        set output_tree_ns $tree_ns
    }
}

# SUM
set total_ns [expr {$bench_ns + $input_ns + $output_ns}]
puts [format "apply_latency: bench %.2f ns at the RTL pads (%s)" $bench_ns $report]
puts [format "apply_latency: west %.2f ns at %s (data %.2f, rx_clk %.2f)" $input_ns $input_register $input_data_ns $input_clock_ns]
puts [format "apply_latency: east %.2f ns at %s (clk_core tree %.2f)" $output_ns $output_port $output_tree_ns]
if {$estimate} {
    puts "apply_latency: placement estimate with ideal clocks, not a sign-off figure"
}
puts [format "apply_latency %.2f ns against %.1f ns" $total_ns $limit_ns]
if {$total_ns > $limit_ns} {
    puts "apply_latency FAIL"
    exit 1
}
puts "apply_latency PASS"
