source $::env(SCRIPTS_DIR)/load.tcl

set step $::env(ECO_STEP)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set objects $::env(OBJECTS_DIR)
# The snapshot holds the placement and connections that a routing session compares against: those of the
# routed base chip in the first round, those of the first round's routed chip in the second.
set snapshot $objects/eco_base_snapshot.tcl
if {[info exists ::env(ECO_SNAPSHOT)]} {
    set snapshot $::env(ECO_SNAPSHOT)
}
set plain_fill {sg13g2_fill_1 sg13g2_fill_2}
file mkdir $objects $reports
set start [clock seconds]

proc elapsed {} {
    return "[expr {([clock seconds] - $::start) / 60}] min"
}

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
        foreach bterm [$net getBTerms] {
            lappend names [$bterm getName]
        }
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

# The database escapes the brackets of flattened names, and the timer looks nets up by the plain name.
proc sta_net {db_net} {
    return [sta::find_net [string map {\\ {}} [$db_net getName]]]
}

# Signal nets whose pins differ from the routed base chip.
proc changed_nets {pins_before} {
    set changed {}
    set block [ord::get_db_block]
    dict for {name pins} [pins_of] {
        if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
            set net [$block findNet $name]
            if {[$net getSigType] ni {POWER GROUND}} {
                lappend changed $net
            }
        }
    }
    return $changed
}

# EXTRACTION
# Sign-off extracts once at nominal with its own cut resistances, which are ten times the technology LEF's on
# the vias, and scales capacitance through the SPEF header (max RC at slow, min RC at fast). This runs in a
# session of its own, because extract_parasitics rewrites every wire of the block it reads, and the detailed
# router misreads the rewritten wires (770,000 violations in its first pass on the first routed chip).
if {$step eq "extract"} {
    set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
    set stem $::env(ECO_SPEF)
    read_db $::env(ECO_INPUT)
    foreach {name ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
        [[ord::get_db_tech] findLayer $name] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules
    write_spef $stem.spef
    foreach {corner scale} {slow 1.12 fast 0.88} {
        exec sed "1,40s/^\\*C_UNIT 1 PF\$/*C_UNIT $scale PF/" $stem.spef > $stem.$corner.spef
        if {[catch {exec grep -m1 -x "\\*C_UNIT $scale PF" $stem.$corner.spef}]} {
            error "eco: no *C_UNIT 1 PF line in the header of $stem.spef"
        }
    }
    file delete $stem.spef
    puts "eco: extracted $::env(ECO_INPUT) ([elapsed])"
    exit
}

# TIMING SESSION
# Repair and reports run with one corner and one sign-off mode a session, as sign-off times them. With both
# corners loaded, the generated clocks at the rx and ring clock muxes get the slow corner's latency at the
# fast corner too, and hold repair pads paths that sign-off never sees failing.
proc open_timing {odb spef refresh} {
    global eco_corner eco_mode block
    if {[llength $::env(CORNERS)] != 1 || $::env(ECO_MODE) ni {func shift capture bist}} {
        error "eco: one corner and one sign-off mode a session, not '$::env(CORNERS)' '$::env(ECO_MODE)'"
    }
    source $::env(SCRIPTS_DIR)/read_liberty.tcl
    set eco_corner $::env(CORNERS)
    set eco_mode $::env(ECO_MODE)
    read_db $odb
    set block [ord::get_db_block]

    set ::env(SIGNOFF_MODE) $eco_mode
    set ::clock_tree_built 1
    source $::env(PROJECT_SDC)
    foreach clock [all_clocks] {
        if {![$clock is_virtual]} {
            set_propagated_clock $clock
        }
    }
    source $::env(LAYER_PARASITICS_FILE)
    set_dont_use $::env(DONT_USE_CELLS)

    annotate $spef $refresh
}

# Every net gets an estimate, and the extraction of the routed base chip replaces it. Nets that an earlier
# session changed are estimated again, since their extracted trees no longer match their pins. The reader
# warns about each such net (STA-1651), which is expected here.
proc annotate {spef refresh} {
    estimate_parasitics -placement
    suppress_message STA 1651
    read_spef -corner $::eco_corner $spef.$::eco_corner.spef
    unsuppress_message STA 1651
    if {$refresh} {
        if {![info exists ::pins_before]} {
            source $::snapshot
        }
        set stale 0
        foreach net [changed_nets $::pins_before] {
            set sta_net [sta_net $net]
            if {$sta_net ni {"" NULL}} {
                est::estimate_parasitic_net $sta_net
                incr stale
            }
        }
        puts "eco: $stale changed nets estimated from placement"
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
    puts [format "eco: %-4s %-7s %-14s setup %7.3f ns, TNS %8.2f ns, %d endpoints   hold %7.3f ns, TNS %8.2f ns, %d endpoints" \
        $::eco_corner $::eco_mode $label \
        [expr {1e9 * [sta::worst_slack_cmd max]}] [expr {1e9 * [sta::total_negative_slack_cmd max]}] \
        [sta::endpoint_violation_count max] \
        [expr {1e9 * [sta::worst_slack_cmd min]}] [expr {1e9 * [sta::total_negative_slack_cmd min]}] \
        [sta::endpoint_violation_count min]]
    puts [format "eco: %-4s %-7s %-14s violations %d slew, %d capacitance, %d fanout" $::eco_corner $::eco_mode $label \
        [count_violators -max_slew] [count_violators -max_capacitance] [count_violators -max_fanout]]
}

proc worst_paths {label} {
    set file $::reports/eco_${label}_$::eco_corner.$::eco_mode.rpt
    report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $file
    report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $file
    report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 50 -digits 3 >> $file
    puts "eco: worst paths in $file"
}

# Drivers of the signal nets over a slew or capacitance limit, as {net driver pin} pairs.
proc overloaded_drivers {} {
    set found [dict create]
    foreach check {-max_slew -max_capacitance} {
        sta::redirect_string_begin
        report_check_types $check -violators -max_count 1000000 -no_line_splits
        foreach line [split [sta::redirect_string_end] \n] {
            if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)$} $line -> name]} continue
            # The report writes names as the timer reads them: a bus bit plain, a bracket in a flattened
            # instance name escaped. Escaping them again made every SRAM input (A_DIN[9]) unreachable here.
            set pin [get_pins -quiet $name]
            if {$pin eq "" || [set net [get_nets -quiet -of_objects $pin]] eq ""} continue
            set db_net [sta::sta_to_db_net $net]
            if {[$db_net getSigType] ne "SIGNAL" || [$db_net isSpecial]} continue
            foreach iterm [$db_net getITerms] {
                if {[$iterm isOutputSignal]} {
                    dict set found [$db_net getName] [list $net $iterm]
                }
            }
        }
    }
    return $found
}

# CLOCK NET MENDING (repair task "clocks")
proc location_of {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    return [list $x $y]
}

proc manhattan {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc routed_length {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set length 0
    set previous ""
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT} {
            set previous ""
        } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
            set point [lrange [$decoder getPoint] 0 1]
            if {$previous ne ""} {
                incr length [manhattan $point $previous]
            }
            set previous $point
        }
    }
    return $length
}

# Macro outlines, for the path checks below.
proc macro_boxes {} {
    set boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $boxes
}

# Whether an axis-parallel segment runs through a macro's inside.
proc segment_clear {a b boxes} {
    lassign $a x0 y0
    lassign $b x1 y1
    foreach box $boxes {
        lassign $box left bottom right top
        if {min($x0, $x1) < $right && max($x0, $x1) > $left && min($y0, $y1) < $top && max($y0, $y1) > $bottom} {
            return 0
        }
        if {$x0 == $x1 && $x0 > $left && $x0 < $right && min($y0, $y1) < $top && max($y0, $y1) > $bottom} {
            return 0
        }
        if {$y0 == $y1 && $y0 > $bottom && $y0 < $top && min($x0, $x1) < $right && max($x0, $x1) > $left} {
            return 0
        }
    }
    return 1
}

# The shortest path from a to b, with one or two bends, whose segments stay clear of the macros: the two
# L-shaped paths first, then paths along a channel 10 um outside each macro's edges.
proc clear_path {a b boxes} {
    lassign $a ax ay
    lassign $b bx by
    set paths [list [list $a [list $bx $ay] $b] [list $a [list $ax $by] $b]]
    set margin [ord::microns_to_dbu 10.0]
    foreach box $boxes {
        lassign $box left bottom right top
        foreach x [list [expr {$left - $margin}] [expr {$right + $margin}]] {
            lappend paths [list $a [list $x $ay] [list $x $by] $b]
        }
        foreach y [list [expr {$bottom - $margin}] [expr {$top + $margin}]] {
            lappend paths [list $a [list $ax $y] [list $bx $y] $b]
        }
    }
    set best ""
    foreach path $paths {
        set length 0
        set clear 1
        foreach p [lrange $path 0 end-1] q [lrange $path 1 end] {
            incr length [manhattan $p $q]
            if {![segment_clear $p $q $boxes]} {
                set clear 0
                break
            }
        }
        if {$clear && ($best eq "" || $length < [lindex $best 0])} {
            set best [list $length $path]
        }
    }
    return $best
}

proc point_along {path distance} {
    foreach p [lrange $path 0 end-1] q [lrange $path 1 end] {
        set step [manhattan $p $q]
        if {$distance <= $step} {
            set fraction [expr {$step == 0 ? 0.0 : double($distance) / $step}]
            return [list [expr {int([lindex $p 0] + $fraction * ([lindex $q 0] - [lindex $p 0]))}] \
                [expr {int([lindex $p 1] + $fraction * ([lindex $q 1] - [lindex $p 1]))}]]
        }
        set distance [expr {$distance - $step}]
    }
    return [lindex $path end]
}

# Two groups of loads by position (two-means from the farthest pair); the group whose centre lies farther
# from the driver comes first.
proc split_loads {loads origin} {
    set points [lmap iterm $loads {location_of $iterm}]
    set seeds {0 1}
    set widest -1
    for {set i 0} {$i < [llength $points]} {incr i} {
        for {set j [expr {$i + 1}]} {$j < [llength $points]} {incr j} {
            set distance [manhattan [lindex $points $i] [lindex $points $j]]
            if {$distance > $widest} {
                set widest $distance
                set seeds [list $i $j]
            }
        }
    }
    set centres [list [lindex $points [lindex $seeds 0]] [lindex $points [lindex $seeds 1]]]
    for {set round 0} {$round < 10} {incr round} {
        set groups {{} {}}
        foreach iterm $loads point $points {
            set side [expr {[manhattan $point [lindex $centres 0]] <= [manhattan $point [lindex $centres 1]] ? 0 : 1}]
            lset groups $side [concat [lindex $groups $side] [list [list $iterm $point]]]
        }
        set centres {}
        foreach group $groups {
            if {[llength $group] == 0} {
                lappend centres $origin
                continue
            }
            set sum_x 0.0
            set sum_y 0.0
            foreach member $group {
                set sum_x [expr {$sum_x + [lindex $member 1 0]}]
                set sum_y [expr {$sum_y + [lindex $member 1 1]}]
            }
            lappend centres [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
        }
    }
    set first [lmap member [lindex $groups 0] {lindex $member 0}]
    set second [lmap member [lindex $groups 1] {lindex $member 0}]
    # Where one group holds under a quarter of the loads, the loads are cut in half along their wider
    # spread instead, so that each driver takes about half the load.
    if {4 * min([llength $first], [llength $second]) < [llength $loads]} {
        set xs [lmap point $points {lindex $point 0}]
        set ys [lmap point $points {lindex $point 1}]
        set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
        set sorted [lsort -integer -index [expr {$axis + 1}] [lmap iterm $loads point $points {list $iterm {*}$point}]]
        set cut [expr {[llength $sorted] / 2}]
        set first [lmap member [lrange $sorted 0 [expr {$cut - 1}]] {lindex $member 0}]
        set second [lmap member [lrange $sorted $cut end] {lindex $member 0}]
        set centres {}
        foreach group [list [lrange $sorted 0 [expr {$cut - 1}]] [lrange $sorted $cut end]] {
            set sum_x 0.0
            set sum_y 0.0
            foreach member $group {
                set sum_x [expr {$sum_x + [lindex $member 1]}]
                set sum_y [expr {$sum_y + [lindex $member 2]}]
            }
            lappend centres [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
        }
    }
    if {[manhattan [lindex $centres 0] $origin] >= [manhattan [lindex $centres 1] $origin]} {
        return [list $first $second]
    }
    return [list $second $first]
}

proc clock_buffer_on {prefix master input_net loads location} {
    set block [ord::get_db_block]
    # Names go on from the last round's.
    set name ${prefix}_[incr ::eco_clock_index]
    while {[$block findInst $name] ne "NULL" || [$block findNet ${name}_net] ne "NULL"} {
        set name ${prefix}_[incr ::eco_clock_index]
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output
    }
    [$inst findITerm A] connect $input_net
    [$inst findITerm X] connect $output
    return $inst
}

# Loads on the net that feeds a buffer, which a second driver would join (the kit's fanout limit is 8).
proc parent_loads {inst} {
    set count 0
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

proc mend_clock_nets {limit} {
    set boxes [macro_boxes]
    set ::eco_clock_index 0
    set mended {}
    foreach db_net [sta::find_all_clk_nets] {
        if {[llength [$db_net getBTerms]] > 0 || [set driver [$db_net getFirstOutput]] eq "NULL"} continue
        set inst [$driver getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
        set loads {}
        set worst 0.0
        foreach pin [get_pins -quiet -of_objects [get_nets -quiet [$db_net getName]]] {
            if {[get_property $pin direction] ne "input"} continue
            lappend loads [sta::sta_to_db_pin $pin]
            set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
        if {$worst > $limit && [llength $loads] > 0} {
            lappend mended [list $db_net $driver $loads $worst]
        }
    }
    # Loads first: a sg13g2_buf_16 on such a net that drives under 50 fF (the gate drivers drive 22 to 47 fF
    # at 26 to 30 ps) becomes a sg13g2_buf_8, whose input is 8.6 fF against 17.0 fF. That changes no
    # connection, so the extraction still holds and the net's slew is read again; a net now under the
    # limit is left at that.
    set small [[ord::get_db] findMaster sg13g2_buf_8]
    set sized 0
    set still {}
    foreach item [lsort -real -decreasing -index 3 $mended] {
        lassign $item db_net driver loads worst
        set swapped 0
        foreach iterm $loads {
            set load [$iterm getInst]
            if {[[$load getMaster] getName] ne "sg13g2_buf_16" || [set output [[$load findITerm X] getNet]] eq "NULL"} continue
            set output_net [sta_net $output]
            if {$output_net in {"" NULL} || [$output_net capacitance [sta::cmd_scene] max] >= 50e-15} continue
            $load swapMaster $small
            incr swapped
        }
        if {$swapped > 0} {
            incr sized $swapped
            set before $worst
            set worst 0.0
            foreach pin [get_pins -quiet -of_objects [get_nets -quiet [$db_net getName]]] {
                if {[get_property $pin direction] eq "input"} {
                    set worst [expr {max($worst, [get_property $pin slew_max])}]
                }
            }
            puts [format "eco: clock net %s: %d loads sized down to sg13g2_buf_8, %.1f ps now (%.1f ps before)" \
                [$db_net getName] $swapped [expr {$worst * 1e3}] [expr {$before * 1e3}]]
        }
        if {$worst > $limit} {
            lappend still [list $db_net $driver $loads $worst]
        }
    }
    puts "eco: $sized clock buffers sized down, [llength $still] of [llength $mended] nets still over the limit"

    # The worst net goes first, since a second driver joins the feeding net and may fill it to the fanout
    # limit for a sibling (clknet_3_7_0 at 164 ps took the last place beside clknet_3_6_0 at 169 ps).
    set clones 0
    set halves 0
    foreach item [lsort -real -decreasing -index 3 $still] {
        lassign $item db_net driver loads worst
        set inst [$driver getInst]
        set origin [location_of $driver]
        set name [$db_net getName]
        set pins $loads
        if {[llength $loads] == 1} {
            set far $loads
        } else {
            set far [lindex [split_loads $loads $origin] 0]
        }
        set xs [lmap iterm [concat $loads [list $driver]] {lindex [location_of $iterm] 0}]
        set ys [lmap iterm [concat $loads [list $driver]] {lindex [location_of $iterm] 1}]
        set half_perimeter [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        set routed [routed_length $db_net]
        set load_names [lmap iterm $far {[$iterm getInst] getName}]
        if {[llength $far] == 1 && $routed > 2 * $half_perimeter} {
            set path [clear_path $origin [location_of [lindex $far 0]] $boxes]
            if {$path eq ""} {
                puts [format "eco: clock net %s (%.1f ps) has no clear path to %s, left" $name [expr {$worst * 1e3}] $load_names]
                continue
            }
            lassign $path length points
            set spot [point_along $points [expr {$length / 2}]]
            set added [clock_buffer_on eco_clock_half [$inst getMaster] $db_net $far $spot]
            incr halves
            puts [format "eco: clock net %s (%.1f ps, routed %.0f um over a half perimeter of %.0f um): %s at (%.0f, %.0f) um before %s" \
                $name [expr {$worst * 1e3}] [ord::dbu_to_microns $routed] [ord::dbu_to_microns $half_perimeter] [$added getName] \
                [ord::dbu_to_microns [lindex $spot 0]] [ord::dbu_to_microns [lindex $spot 1]] $load_names]
        } elseif {[llength $loads] > 1 && [parent_loads $inst] >= 8} {
            puts [format "eco: clock net %s (%.1f ps, %d loads) left: the net that feeds its driver has the fanout limit of 8" \
                $name [expr {$worst * 1e3}] [llength $loads]]
        } elseif {[llength $loads] > 1} {
            set added [clock_buffer_on eco_clock_clone [$inst getMaster] [[$inst findITerm A] getNet] $far $origin]
            $added setOrient [$inst getOrient]
            incr clones
            puts [format "eco: clock net %s (%.1f ps, %d loads): second driver %s takes %s" \
                $name [expr {$worst * 1e3}] [llength $loads] [$added getName] $load_names]
        } else {
            puts [format "eco: clock net %s (%.1f ps) has one load on a route of %.0f um, left" \
                $name [expr {$worst * 1e3}] [ord::dbu_to_microns $routed]]
        }
    }
    puts "eco: [llength $mended] clock nets over [expr {$limit * 1e3}] ps slew: $clones second drivers, $halves buffers half way"
}

# REPAIR
# Each repair session reads the previous one's database and writes its own. The first one keeps the
# base chip's placement and connections for the routing session, which moves and routes only what changed.
if {$step eq "repair"} {
    open_timing $::env(ECO_INPUT) $::env(ECO_SPEF) [file exists $snapshot]
    if {![file exists $snapshot]} {
        set handle [open $snapshot w]
        puts $handle [list set ::placed_before [placement_of]]
        puts $handle [list set ::pins_before [pins_of]]
        close $handle
    }
    set tasks $::env(ECO_TASKS)
    summary before
    worst_paths before_[lindex $tasks 0]

    # CLOCK NET SLEW
    # The tree stage judges clock slew on placement parasitics, which miss a route that runs round a macro or
    # through the crowded channel at an SRAM's pins, and the load that a wide net spreads over its driver. On
    # the routed base chip of run rebuilt_tree_routed, 11 tree buffer inputs read 152 to 182 ps at the
    # typical corner against 150 ps, on six nets: five gate drivers on one register tree net, three macro
    # spine nets, a detour buffer's input and one more register tree net. On those pins the typical corner
    # reads 0.73 to 0.81 times the slow one. Every clock net driven by a buffer with a load over
    # ECO_CLOCK_SLEW at the slow corner is therefore mended here:
    # - its loads fall into two groups by position, and the group farther from the driver moves to a second
    #   driver of the same cell beside the first, which adds no buffer level, so each branch keeps its depth;
    # - where that group is one load and the routed net is over twice the half perimeter of its pins (the
    #   router took it round a macro or a crowded channel), that load gets a buffer half way along the
    #   shortest path clear of the macros instead, so that the router has two short nets to lay.
    if {"clocks" in $tasks} {
        # This task runs in a session of its own: repair_design stopped on EST-0104 (inconsistent parasitics
        # state) in a session whose netlist had changed outside the resizer.
        if {[llength $tasks] != 1} {
            error "eco: the clocks task runs alone in its session"
        }
        mend_clock_nets $::env(ECO_CLOCK_SLEW)
    }

    if {"design" in $tasks} {
        repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
        summary "repair design"

        # repair_design buffers a net by the length of its Steiner tree, which misses nets that the router
        # took around a macro (one o21ai_1 net ran 1,040 um between pins 420 um apart, for 3.7 ns of slew).
        # Every net still over a limit therefore gets a strong buffer beside its driver. Pads are left alone,
        # since their outside pins see the board.
        set long_routes 0
        dict for {name found} [overloaded_drivers] {
            lassign $found net iterm
            set master [[$iterm getInst] getMaster]
            if {[$master isPad] || [$master isBlock]} continue
            insert_buffer -buffer_cell sg13g2_buf_8 -net $net -buffer_name eco_route_buffer -net_name eco_route_net
            incr long_routes
        }
        puts "eco: $long_routes long routed nets buffered at their drivers"

        # The SRAM views put the 64 fF limit of A_DOUT on the bus, and the timer does not carry it to the
        # bits, so repair never sees it (A_DOUT[1] of a noise covariance macro read 70 fF on 215 um of wire).
        # A macro output over the limit, less the flow's margin, gets a small buffer right at the pin.
        set units [[ord::get_db_tech] getDbUnitsPerMicron]
        set limit [expr {0.064e-12 * (100 - $::env(CAP_MARGIN)) / 100}]
        set macro_outputs 0
        foreach inst [$block getInsts] {
            if {![[$inst getMaster] isBlock]} continue
            set macro_box [$inst getBBox]
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal] || [set db_net [$iterm getNet]] eq "NULL"} continue
                set net [sta_net $db_net]
                if {$net in {"" NULL} || [$net capacitance [sta::cmd_scene] max] <= $limit} continue
                set box [$iterm getBBox]
                set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
                if {[$box yMax] <= [$macro_box yMin] + $units} {
                    set y [expr {[$macro_box yMin] / double($units) - 4}]
                } else {
                    set y [expr {[$macro_box yMax] / double($units) + 4}]
                }
                puts [format "eco: %s %.1f fF" [$inst getName]/[[$iterm getMTerm] getName] [expr {1e15 * [$net capacitance [sta::cmd_scene] max]}]]
                insert_buffer -buffer_cell sg13g2_buf_4 -net $net -location [list $x $y] -buffer_name eco_macro_buffer -net_name eco_macro_net
                incr macro_outputs
            }
        }
        puts "eco: $macro_outputs macro outputs buffered at the pin"

        # On the chip of run closure_pass_3 the base flow's five antenna rounds each put a diode on one
        # sg13g2_and2_1 input and left it at a Metal2 ratio of 460 against 200, and sign-off's antenna check
        # allows no net over. A sg13g2_buf_8, whose input gate is 3.8 times larger, goes in front of every
        # gate input that check_antennas still reports on the routed base.
        set antenna_report $::reports/eco_base_antennas.log
        if {[info exists ::env(ECO_SNAPSHOT)]} {
            set antenna_report $::reports/eco_round_1_antennas.log
        }
        check_antennas -report_file $antenna_report
        set antenna_pins {}
        set pin ""
        set handle [open $antenna_report]
        foreach line [split [read $handle] \n] {
            if {[regexp {^\s*Pin:\s+(\S+)} $line -> pin]} continue
            if {$pin ne "" && [string match *VIOLATED* $line] && $pin ni $antenna_pins} {
                lappend antenna_pins $pin
            }
        }
        close $handle
        foreach name $antenna_pins {
            set sink [get_pins $name]
            lassign [[sta::sta_to_db_inst [get_cells -of_objects $sink]] getLocation] x y
            insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $sink -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                -buffer_name eco_antenna_buffer -net_name eco_antenna_net
        }
        puts "eco: [llength $antenna_pins] gate inputs over the antenna limit on the base chip buffered ($antenna_pins)"
        summary "long routes"
    }

    # The tx_clk divider flop drives the tx_clk pad directly, and in shift and capture that output is data
    # on the 40 ns tester clock (0.11 ns short on the closure chip). repair_timing can stop where a clock is
    # the data, so the flop that drives a failing output pad is upsized here by hand.
    if {"outputs" in $tasks} {
        set swapped 0
        foreach port [get_ports -quiet -filter "direction == output"] {
            set ends [find_timing_paths -to $port -path_delay max]
            if {[llength $ends] == 0 || [get_property [lindex $ends 0] slack] >= 0} continue
            set bterm [$block findBTerm [get_full_name $port]]
            foreach pad_term [[$bterm getNet] getITerms] {
                foreach input [[$pad_term getInst] getITerms] {
                    if {![$input isInputSignal] || [set net [$input getNet]] eq "NULL"} continue
                    foreach driver [$net getITerms] {
                        if {![$driver isOutputSignal]} continue
                        set inst [$driver getInst]
                        set name [[$inst getMaster] getName]
                        if {![regexp {^(.*_)(\d+)$} $name -> family size]} continue
                        set larger ""
                        foreach candidate {2 4 8} {
                            if {$candidate > $size && [set master [[ord::get_db] findMaster $family$candidate]] ne "NULL"} {
                                set larger $master
                            }
                        }
                        if {$larger ne ""} {
                            puts "eco: [get_full_name $port] [format %.3f [get_property [lindex $ends 0] slack]] ns, [$inst getName] from $name to [$larger getName]"
                            $inst swapMaster $larger
                            incr swapped
                        }
                    }
                }
            }
        }
        # A swap outside the resizer leaves its nets waiting for new parasitics, which repair_timing refuses
        # (EST-0104), so the parasitics are set up again.
        if {$swapped > 0} {
            annotate $::env(ECO_SPEF) 1
        }
        summary "outputs"
    }

    if {"setup" in $tasks} {
        repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -verbose
        summary "repair setup"
    }

    if {"hold" in $tasks} {
        repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0 -verbose
        summary "repair hold"
    }

    # Clock nets keep the connections that the tree and the round's clock session gave them: no repair
    # above may add or move a pin on one. The clock session writes the clock nets' pins as it leaves them
    # (ECO_CLOCK_SNAPSHOT), and the later sessions of its round compare against that; without it they
    # compare against the snapshot. The second round is held to it (ECO_KEEP_CLOCKS), the first reports it.
    if {![info exists ::pins_before]} {
        source $::snapshot
    }
    set clock_reference $::pins_before
    set reference_name "the snapshot"
    if {"clocks" ni $tasks && [info exists ::env(ECO_CLOCK_SNAPSHOT)] && [file exists $::env(ECO_CLOCK_SNAPSHOT)]} {
        source $::env(ECO_CLOCK_SNAPSHOT)
        set clock_reference $::clock_pins_after
        set reference_name "the clock session"
    }
    set clock_nets_changed {}
    foreach net [changed_nets $clock_reference] {
        if {[$net getSigType] eq "CLOCK"} {
            lappend clock_nets_changed [$net getName]
        }
    }
    puts "eco: [llength $clock_nets_changed] clock nets changed against $reference_name ($clock_nets_changed)"
    if {[info exists ::env(ECO_KEEP_CLOCKS)] && $::env(ECO_KEEP_CLOCKS) && [llength $clock_nets_changed] > 0} {
        error "eco: the repair changed clock nets: $clock_nets_changed"
    }
    if {"clocks" in $tasks && [info exists ::env(ECO_CLOCK_SNAPSHOT)]} {
        set handle [open $::env(ECO_CLOCK_SNAPSHOT) w]
        puts $handle [list set ::clock_pins_after [pins_of]]
        close $handle
    }

    worst_paths after_[lindex $tasks 0]
    write_db $::env(ECO_OUTPUT)
    puts "eco: wrote $::env(ECO_OUTPUT) ([elapsed])"
    exit
}

# REPORT
if {$step eq "report"} {
    open_timing $::env(ECO_INPUT) $::env(ECO_SPEF) 0
    summary after
    worst_paths after
    exit
}

# ROUTING SESSION
if {$step ne "route"} {
    error "eco: unknown step '$step'"
}
set base $::env(ECO_BASE)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
source $snapshot

# Plain fill cells and metal fill come out, and go in again once the changed nets are routed. Decap cells stay.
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

# MACRO PIN DIODES
# Repair can put a new net on a macro pin or on a gate that a macro output drives, so each such pin without
# a diode beside it gets one (flow/macro_diodes.tcl). The diodes are new cells, so they are cleared of decap,
# legalised and routed below with the rest.
#
# Each diode is a load, and the kit's fanout limit is 8. Round 1's repair buffers the nets that the base
# flow's diodes took over it, and the buffers part some pins from their diodes: on run antenna_diodes, 111
# diodes added in round 1's routing session took 63 nets over 8 loads. Round 2's repair buffers those again,
# but its routing session is the last, so there a new diode that would take its net over 8 loads is left
# out, and its pin is listed in the report with the distance to the nearest diode on its net (-1: none).
source $::env(PROJECT_ROOT)/flow/macro_diodes.tcl
set macro_diodes [macro_diodes_add]
set macro_diode_limit [expr {[info exists ::env(ECO_ANTENNA_LEFT)] && $::env(ECO_ANTENNA_LEFT) ? 0 : 8}]
set macro_diodes_held 0
if {$macro_diode_limit > 0} {
    set kept {}
    foreach inst $macro_diodes {
        set loads 0
        foreach iterm [[[$inst findITerm A] getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads > $macro_diode_limit} {
            odb::dbInst_destroy $inst
            incr macro_diodes_held
        } else {
            lappend kept $inst
        }
    }
    set macro_diodes $kept
}
puts "eco: [llength $macro_diodes] antenna diodes added beside macro pins, $macro_diodes_held left out by the\
    fanout limit"

# CHANGED CELLS
set changed {}
set changed_names [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set box [$inst getBBox]
    set now [list [[$inst getMaster] getName] [$box xMin] [$box yMin] [$inst getOrient]]
    if {![dict exists $::placed_before $name] || [dict get $::placed_before $name] ne $now} {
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
    if {![dict exists $::pins_before $name] || [dict get $::pins_before $name] ne $pins} {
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
    if {[dict exists $::placed_before $name] && [$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed_names $name]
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
    if {[lrange [dict get $::placed_before $name] 1 3] ne [list [$box xMin] [$box yMin] [$inst getOrient]]} {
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
set metal4 [[ord::get_db_tech] findLayer Metal4]
set metal5 [[ord::get_db_tech] findLayer Metal5]
set guided 0
set guided_clocks 0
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
    set pairs [list $metal2 $metal1 $metal2 $metal3 $metal3 $metal2]
    # A clock net also gets Metal4 and Metal5, the layers its range starts with.
    if {[$net getSigType] eq "CLOCK"} {
        lappend pairs $metal3 $metal4 $metal4 $metal3 $metal4 $metal5 $metal5 $metal4
        incr guided_clocks
    }
    foreach {layer via_layer} $pairs {
        odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] 0
    }
    incr guided
}
puts "eco: guides made for $guided new nets that the incremental router left without ($guided_clocks of them clock nets)"
puts "eco: global route done ([elapsed])"

set route_args [list -output_drc $reports/eco_route_drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
detailed_route {*}$route_args
puts "eco: detailed route done ([elapsed])"

# Longer nets can break antenna rules again, so diodes and routing are repeated while violations remain.
# The first round's routing stops after ECO_ANTENNA_ROUNDS and may hand nets that are still over the limit to
# the second round (ECO_ANTENNA_LEFT), whose repair puts a buffer in front of each such gate input: on run
# rebuilt_tree_routed one net stayed over through three diode rounds, at about 15 minutes a round.
set antenna_rounds $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)
if {[info exists ::env(ECO_ANTENNA_ROUNDS)]} {
    set antenna_rounds $::env(ECO_ANTENNA_ROUNDS)
}
set antenna_left [expr {[info exists ::env(ECO_ANTENNA_LEFT)] && $::env(ECO_ANTENNA_LEFT)}]
set round 0
while {[check_antennas] > 0 && $round < $antenna_rounds} {
    repair_antennas
    detailed_route {*}$route_args
    incr round
}
set antenna_nets [check_antennas -report_file $reports/eco_antennas.log]
set macro_pins_bare [macro_diodes_report $reports/eco_macro_diodes.log]
# A pin whose diode the fanout limit held out may be left with none on its net; the routing stays, and the
# finished GDS's antenna count judges it (scripts/antenna_gds.sh).
if {$macro_pins_bare > 0 && $macro_diodes_held > 0} {
    puts "eco: $macro_pins_bare macro pins have no diode on their net, after $macro_diodes_held diodes were\
        left out by the fanout limit (see $reports/eco_macro_diodes.log)"
    set macro_pins_bare 0
}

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

if {$antenna_nets > 0 && $antenna_left} {
    puts "eco: $antenna_nets nets over the antenna limit are left to the next round (see $reports/eco_antennas.log)"
    set antenna_nets 0
}
if {$macro_pins_bare > 0 && $antenna_left} {
    puts "eco: $macro_pins_bare macro pins with no diode on their net are left to the next round\
        (see $reports/eco_macro_diodes.log)"
    set macro_pins_bare 0
}
if {!$routed || $routing_violations > 0 || $antenna_nets > 0 || $macro_pins_bare > 0} {
    write_db $results/6_1_fill-failed.odb
    error "eco: routing is not clean (routed $routed, $routing_violations violations, $antenna_nets antenna nets,\
        $macro_pins_bare macro pins with no diode on their net)"
}
set output $results/6_1_fill.odb
if {[info exists ::env(ECO_OUTPUT)]} {
    set output $::env(ECO_OUTPUT)
}
write_db $output
file copy -force $base/6_final.sdc [file rootname $output].sdc
file copy -force $base/6_final.sdc $results/6_final.sdc
puts "eco: wrote $output ([elapsed])"

