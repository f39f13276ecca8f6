source $::env(SCRIPTS_DIR)/load.tcl

set base $::env(ECO_BASE)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set objects $::env(OBJECTS_DIR)
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set plain_fill {sg13g2_fill_1 sg13g2_fill_2}

foreach file [list $base/6_final.odb $base/6_final.sdc $rules] {
    if {![file exists $file]} {
        error "eco: $file not found"
    }
}
file mkdir $objects
set start [clock seconds]

proc elapsed {} {
    return "[expr {([clock seconds] - $::start) / 60}] min"
}

# DESIGN
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $base/6_final.odb
set block [ord::get_db_block]

set ::clock_tree_built 1
source $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)

# EXTRACTION
# Sign-off extracts once at nominal with its own cut resistances, which are ten times the technology LEF's on
# the vias, and scales capacitance through the SPEF header (max RC at slow, min RC at fast). Extraction runs
# in a session of its own, because extract_parasitics rewrites every wire of the block it reads, and the
# detailed router misreads the rewritten wires (770,000 violations in its first pass on the previous chip).
proc extract {odb stem} {
    set script [open $stem.tcl w]
    puts $script [list read_db $odb]
    puts $script {foreach {name ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [[ord::get_db_tech] findLayer $name] setResistance $ohms
}
define_process_corner -ext_model_index 0 X}
    puts $script [list extract_parasitics -ext_model_file $::rules]
    puts $script [list write_spef $stem.spef]
    close $script
    exec $::env(OPENROAD_EXE) -no_init -no_splash -threads 4 -exit $stem.tcl >@ stdout 2>@ stderr

    foreach {corner scale} {slow 1.12 fast 0.88} {
        exec sed "1,40s/^\\*C_UNIT 1 PF\$/*C_UNIT $scale PF/" $stem.spef > $stem.$corner.spef
        if {[catch {exec grep -m1 -x "\\*C_UNIT $scale PF" $stem.$corner.spef}]} {
            error "eco: no *C_UNIT 1 PF line in the header of $stem.spef"
        }
    }
}

proc read_extracted {stem} {
    foreach corner {slow fast} {
        read_spef -corner $corner $stem.$corner.spef
    }
}

# TIMING SUMMARY
proc count_violators {check} {
    sta::redirect_string_begin
    report_check_types $check -violators -max_count 1000000 -no_line_splits
    set text [sta::redirect_string_end]
    return [regexp -all {\(VIOLATED\)} $text]
}

proc summary {label} {
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        puts [format "eco: %-14s %s  setup %7.3f ns, TNS %9.2f ns   hold %7.3f ns, TNS %9.2f ns" $label $corner \
            [expr {1e9 * [sta::worst_slack_scene $scene max]}] \
            [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene max]}] \
            [expr {1e9 * [sta::worst_slack_scene $scene min]}] \
            [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene min]}]]
    }
    puts [format "eco: %-14s failing endpoints %d setup, %d hold   violations %d slew, %d capacitance, %d fanout" $label \
        [sta::endpoint_violation_count max] [sta::endpoint_violation_count min] \
        [count_violators -max_slew] [count_violators -max_capacitance] [count_violators -max_fanout]]
}

proc worst_paths {label} {
    set file $::reports/eco_$label.rpt
    report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $file
    report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $file
    report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 50 -digits 3 >> $file
    puts "eco: worst paths $label in $file"
}

# BEFORE
extract $base/6_final.odb $objects/eco_before
puts "eco: extracted the routed chip ([elapsed])"

# Plain fill cells and metal fill come out before the estimate is made, so that their removal leaves no
# net waiting for new parasitics when repair starts. Decap cells stay.
set removed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $plain_fill} {
        odb::dbInst_destroy $inst
        incr removed
    }
}
set fills 0
foreach fill [$block getFills] {
    odb::dbFill_destroy $fill
    incr fills
}
puts "eco: removed $removed fill cells and $fills metal fill shapes"

# Every net gets an estimate first, and the extracted ones replace it. Nets that repair changes are then
# estimated again from placement, while the others keep their extracted parasitics.
estimate_parasitics -placement
read_extracted $objects/eco_before
summary before
worst_paths before

# SNAPSHOT
proc placement_of {} {
    set placed [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set box [$inst getBBox]
        dict set placed [$inst getName] [list [[$inst getMaster] getName] [$box xMin] [$box yMin] [$inst getOrient]]
    }
    return $placed
}

proc pins_of {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set names {}
        foreach iterm [$net getITerms] {
            lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

set placed_before [placement_of]
set pins_before [pins_of]

# REPAIR
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
summary "repair design"

# LONG ROUTES
# repair_design buffers a net by the length of its Steiner tree, which misses nets that the router took
# around a macro (one o21ai_1 net runs 1,040 um between pins 420 um apart, for 3.7 ns of slew). A driver of
# such a net that has no larger size is left with its miss, so every net still over a slew or capacitance
# limit gets a strong buffer beside its driver, unless a pad or a macro drives it.
set long_nets [dict create]
foreach check {-max_slew -max_capacitance} {
    sta::redirect_string_begin
    report_check_types $check -violators -max_count 1000000 -no_line_splits
    foreach line [split [sta::redirect_string_end] \n] {
        if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)$} $line -> name]} continue
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
        if {$pin eq "" || [set net [get_nets -quiet -of_objects $pin]] eq ""} continue
        set db_net [sta::sta_to_db_net $net]
        if {[$db_net getSigType] ne "SIGNAL" || [$db_net isSpecial]} continue
        foreach iterm [$db_net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$iterm isOutputSignal] && ![$master isPad] && ![$master isBlock]} {
                dict set long_nets [$db_net getName] $net
            }
        }
    }
}
dict for {name net} $long_nets {
    insert_buffer -buffer_cell sg13g2_buf_8 -net $net -buffer_name eco_route_buffer -net_name eco_route_net
}
puts "eco: [dict size $long_nets] long routed nets buffered at their drivers"
summary "long routes"

repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -verbose
summary "repair setup"

repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
summary "repair hold"

# Hold repair at the fast corner strings delay cells along the rx inputs, past their setup slack at the slow
# corner (rx_valid to the rx FIFO went from +6.9 to -1.1 ns on the previous chip). A second setup pass takes
# that back and leaves a few hold misses, where a second hold pass would break setup again.
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -verbose
summary "repair setup 2"
worst_paths repaired
puts "eco: repaired ([elapsed])"

# CHANGED CELLS
set changed {}
set changed_names [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set box [$inst getBBox]
    set now [list [[$inst getMaster] getName] [$box xMin] [$box yMin] [$inst getOrient]]
    if {![dict exists $placed_before $name] || [dict get $placed_before $name] ne $now} {
        lappend changed $inst
        dict set changed_names $name 1
    }
}
puts "eco: [llength $changed] cells added or resized"

# Decap cells that overlap a new or resized cell, or lie within one decap width of it, are taken out, so
# that the cell can be legalised where repair put it. Plain fill replaces them after routing.
set decap_width [[[ord::get_db] findMaster sg13g2_decap_8] getWidth]
set decaps_by_row [dict create]
foreach inst [$block getInsts] {
    if {[string match DECAP_* [$inst getName]]} {
        dict lappend decaps_by_row [[$inst getBBox] yMin] $inst
    }
}
set cleared 0
foreach inst $changed {
    set box [$inst getBBox]
    set left [expr {[$box xMin] - $decap_width}]
    set right [expr {[$box xMax] + $decap_width}]
    foreach {row decaps} $decaps_by_row {
        if {abs($row - [$box yMin]) >= [$box getDY]} continue
        set kept {}
        foreach decap $decaps {
            set decap_box [$decap getBBox]
            if {[$decap_box xMax] > $left && [$decap_box xMin] < $right} {
                odb::dbInst_destroy $decap
                incr cleared
            } else {
                lappend kept $decap
            }
        }
        dict set decaps_by_row $row $kept
    }
}
puts "eco: removed $cleared decap cells beside new or resized cells"

# CHANGED NETS
set touched [dict create]
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name pins} [pins_of] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
        dict set touched $name [$block findNet $name]
    }
}
set signal_nets [dict create]
dict for {name net} $touched {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        dict set signal_nets $name $net
    }
}
puts "eco: [dict size $signal_nets] signal nets changed"

# GUIDES
proc guides_of {net} {
    set guides {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
            [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    return [lsort $guides]
}

set guides_before [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $signal_nets [$net getName]]} {
        dict set guides_before [$net getName] [guides_of $net]
    }
}

# The incremental router starts only now, because repair_timing stopped on GRT-0703 with it running. It
# tracks changes made after it starts, so each changed net is taken off one pin and joined again to mark it.
source $::env(FASTROUTE_TCL)
global_route -start_incremental
dict for {name net} $signal_nets {
    set iterm [lindex [$net getITerms] 0]
    if {$iterm ne ""} {
        $iterm disconnect
        $iterm connect $net
    }
}

# LEGALISATION
# Cells that repair left alone are locked, so that only new and resized cells move and the routes of the
# rest stay valid. Decap cells stay movable, because on a chip filled with them a buffer larger than the
# free sites beside it found no place (DPL-0036 on six cells). Any decap cell that the legaliser moves to
# make room is then removed, since it would now sit under routes.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed_before $name] && [$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed_names $name]
        && ![string match DECAP_* $name]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
if {[catch {detailed_placement} message]} {
    write_db $results/6_1_fill-failed.odb
    error "eco: detailed placement failed: $message"
}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match DECAP_* $name]} continue
    set box [$inst getBBox]
    if {[lrange [dict get $placed_before $name] 1 3] ne [list [$box xMin] [$box yMin] [$inst getOrient]]} {
        odb::dbInst_destroy $inst
        incr moved
    }
}
puts "eco: removed $moved decap cells that legalisation moved"
check_placement -verbose

set unwired 0
dict for {name net} $signal_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr unwired
    }
}
puts "eco: wiring removed from $unwired nets"

# The detailed router misreads a stored path whose second point carries an extension, and joins it to the
# path before it (DRT-1010, non-orthogonal wire, on nets that the ECO never touched). Those nets are
# routed again from their guides.
set decoder [odb::dbWireDecoder]
set extended 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [set wire [$net getWire]] eq "NULL"} continue
    $decoder begin $wire
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$op == $odb::dbWireDecoder_POINT_EXT} {
            odb::dbWire_destroy $wire
            incr extended
            break
        }
    }
}
puts "eco: wiring removed from $extended more nets with extended path ends"

# ROUTING
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

# Started and ended on the unchanged previous chip, the incremental router gave new guides to 13,660 nets.
# A net that repair left alone must keep the guides that its wires lie in, so any such change is undone.
set restored 0
dict for {name guides} $guides_before {
    set net [$block findNet $name]
    if {[guides_of $net] eq $guides} continue
    $net clearGuides
    foreach guide $guides {
        lassign $guide layer via_layer x0 y0 x1 y1 congested jumper connected
        set restored_guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
        $restored_guide setIsJumper $jumper
        $restored_guide setIsConnectedToTerm $connected
    }
    incr restored
}
puts "eco: guides of $restored unchanged nets restored"

# On the previous chip the incremental router left 286 new nets without guides (201 of them on hold delay
# cells), and the detailed router skips a net that has none. Each such net gets guides on Metal1 to Metal3
# over the routing cells that its pins span.
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set metal1 [[ord::get_db_tech] findLayer Metal1]
set metal2 [[ord::get_db_tech] findLayer Metal2]
set metal3 [[ord::get_db_tech] findLayer Metal3]
set guided 0
dict for {name net} $signal_nets {
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getGuides]] > 0 || [$net getWire] ne "NULL"} continue
    set iterms [$net getITerms]
    if {[llength $iterms] + [llength [$net getBTerms]] < 2} continue
    set box [[lindex $iterms 0] getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    foreach iterm $iterms {
        set box [$iterm getBBox]
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
    }
    set x0 [lindex $grid_x [expr {max(0, [lsearch -integer -sorted -bisect $grid_x $x0])}]]
    set y0 [lindex $grid_y [expr {max(0, [lsearch -integer -sorted -bisect $grid_y $y0])}]]
    set x1 [lindex $grid_x [expr {min([llength $grid_x] - 1, [lsearch -integer -sorted -bisect $grid_x [expr {$x1 - 1}]] + 1)}]]
    set y1 [lindex $grid_y [expr {min([llength $grid_y] - 1, [lsearch -integer -sorted -bisect $grid_y [expr {$y1 - 1}]] + 1)}]]
    set pin_guide [odb::dbGuide_create $net $metal1 $metal2 [odb::new_Rect $x0 $y0 $x1 $y1] 0]
    $pin_guide setIsConnectedToTerm 1
    foreach {layer via_layer} [list $metal2 $metal1 $metal2 $metal3 $metal3 $metal2] {
        odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] 0
    }
    incr guided
}
puts "eco: guides made for $guided new nets that the incremental router left without"
puts "eco: global route done ([elapsed])"

set route_args [list -output_drc $reports/eco_route_drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
detailed_route {*}$route_args
puts "eco: detailed route done ([elapsed])"

# Longer nets can break antenna rules again, so diodes and routing are repeated while violations remain.
set round 0
while {[check_antennas] > 0 && $round < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas
    detailed_route {*}$route_args
    incr round
}
set antenna_nets [check_antennas -report_file $reports/eco_antennas.log]

if {![file exists $reports/eco_route_drc.rpt]} {
    error "eco: the router wrote no violation report"
}
set routing_violations [regexp -all -line {^violation type:} [read [set handle [open $reports/eco_route_drc.rpt]]]]
close $handle
set routed [design_is_routed]
puts "eco: $routing_violations routing violations, $antenna_nets nets over the antenna limit after $round repair rounds ([elapsed])"

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
if {$::env(USE_FILL)} {
    density_fill -rules $::env(FILL_CONFIG)
}

if {!$routed || $routing_violations > 0 || $antenna_nets > 0} {
    write_db $results/6_1_fill-failed.odb
    error "eco: routing is not clean (routed $routed, $routing_violations violations, $antenna_nets antenna nets)"
}
write_db $results/6_1_fill.odb
file copy -force $base/6_final.sdc $results/6_1_fill.sdc
file copy -force $base/6_final.sdc $results/6_final.sdc
puts "eco: wrote $results/6_1_fill.odb ([elapsed])"

# AFTER
extract $results/6_1_fill.odb $objects/eco_after
read_extracted $objects/eco_after
summary after
worst_paths after
puts "eco: done ([elapsed])"
