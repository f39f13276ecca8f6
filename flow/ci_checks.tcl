set results build/flow/results/ihp-sg13g2/palmchat_bf/base
if {[info exists ::env(FLOW_RESULTS)]} {
    set results $::env(FLOW_RESULTS)
}
set reports [file dirname [file dirname [file dirname [file dirname $results]]]]/ci
file mkdir $reports
set failures {}

# DESIGN
read_db $results/3_3_place_gp.odb

set platform /opt/orfs/flow/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist} {
    read_liberty $sram/${macro}_slow_1p08V_125C.lib
}

# CONSTRAINTS IN EVERY MODE
# Any object query in the SDC that finds nothing stops the read. A fresh session is used for each mode
# because OpenSTA can't drop constraints once read.
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
    rename $command sdc_$command
    proc $command {args} [string map [list COMMAND $command] {
        set found [sdc_COMMAND {*}$args]
        if {![llength $found]} {
            error "COMMAND $args matches nothing"
        }
        return $found
    }]
}

set mode $::env(CI_MODE)
if {$mode ne "flow"} {
    set ::env(SIGNOFF_MODE) $mode
}
set sdc constraints/palmchat_bf.sdc
if {[info exists ::env(CI_SDC)]} {
    set sdc $::env(CI_SDC)
}
if {[catch {read_sdc $sdc} message]} {
    lappend failures "$mode: $message"
}
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
    rename $command {}
    rename sdc_$command $command
}

# The forwarded clock's own pad is a clock source, and scan inputs wait for stitching, so neither counts as
# an unconstrained endpoint. Multiple clocks are not checked: OpenSTA's clock network ignores case analysis
# at the test clock muxes, and in the flow both clocks do reach the rx and ring flops.
check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock -loops -generated_clocks > $reports/check_setup_$mode.rpt
set handle [open $reports/check_setup_$mode.rpt]
set setup_lines [split [string trim [read $handle]] \n]
close $handle
set sources {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend sources [get_full_name $source]
    }
}
# A port with no clock on the board has a set_max_delay in place of a port delay. So has a register input
# that only such a port reaches (in capture, rst_n into the ring's copy of the core reset), which check_setup
# lists as unconstrained although the bound times it.
proc bounded {name} {
    set port [get_ports -quiet $name]
    set pin [get_pins -quiet $name]
    sta::redirect_string_begin
    if {[llength $port] && [get_property $port direction] eq "input"} {
        report_checks -from $port -format end
    } elseif {[llength $port]} {
        report_checks -to $port -format end
    } elseif {[llength $pin]} {
        report_checks -to $pin -format end
    }
    return [string match "*max_delay/setup*" [sta::redirect_string_end]]
}

set unstitched 0
set problems {}
foreach line $setup_lines {
    set name [string trim $line]
    if {$name eq "" || [string match Warning:* $line] || $name in $sources || [bounded $name]} continue
    if {[string match */SCD $name]} {
        incr unstitched
        continue
    }
    lappend problems $name
}
if {[llength $problems]} {
    lappend failures "$mode: check_setup reports [llength $problems] problems, first [lindex $problems 0], see $reports/check_setup_$mode.rpt"
}
if {$unstitched} {
    puts "CI CHECK NOTE: $mode: $unstitched scan inputs wait for stitching"
}

# A master's shape in the die, for the orientations that the floorplan allows.
proc place_shape {box orient x1 y1 x2 y2} {
    switch $orient {
        R0 { return [list [expr {[$box xMin] + $x1}] [expr {[$box yMin] + $y1}] [expr {[$box xMin] + $x2}] [expr {[$box yMin] + $y2}]] }
        MX { return [list [expr {[$box xMin] + $x1}] [expr {[$box yMax] - $y2}] [expr {[$box xMin] + $x2}] [expr {[$box yMax] - $y1}]] }
        MY { return [list [expr {[$box xMax] - $x2}] [expr {[$box yMin] + $y1}] [expr {[$box xMax] - $x1}] [expr {[$box yMin] + $y2}]] }
        R180 { return [list [expr {[$box xMax] - $x2}] [expr {[$box yMax] - $y2}] [expr {[$box xMax] - $x1}] [expr {[$box yMax] - $y1}]] }
    }
    error "orientation $orient is not placed by the floorplan"
}

# MACROS AND SUPPLIES
# Standard cells are not legal before detailed placement, so only the macros' entries in the placement report
# count. check_power_grid sees the grid itself at this stage. A macro's supply pins count as joined when a
# via of the grid lands on one of them.
if {$mode eq "flow"} {
    catch {check_placement -verbose -report_file_name $reports/placement.rpt}
    set handle [open $reports/placement.rpt]
    set offenders [lmap {match name} [regexp -all -inline {"name": "([^"]*)"} [read $handle]] {string map {\\\\ \\} $name}]
    close $handle

    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        if {![$inst isFixed]} {
            lappend failures "macro $name is not fixed"
        }
        if {$name in $offenders} {
            lappend failures "macro $name has a placement violation, see $reports/placement.rpt"
        }

        set box [$inst getBBox]
        set orient [$inst getOrient]
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                lappend failures "$name/[[$iterm getMTerm] getName] is on no supply net"
                continue
            }
            set pins {}
            foreach mpin [[$iterm getMTerm] getMPins] {
                foreach shape [$mpin getGeometry] {
                    lappend pins [place_shape $box $orient [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                }
            }
            set joined 0
            foreach swire [$net getSWires] {
                foreach box [$swire getWires] {
                    if {![$box isVia]} continue
                    foreach rect $pins {
                        lassign $rect x1 y1 x2 y2
                        if {[$box xMin] <= $x2 && [$box xMax] >= $x1 && [$box yMin] <= $y2 && [$box yMax] >= $y1} {
                            set joined 1
                            break
                        }
                    }
                    if {$joined} break
                }
                if {$joined} break
            }
            if {!$joined} {
                lappend failures "$name/[[$iterm getMTerm] getName] has no via from the grid"
            }
        }
    }

    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net -floorplanning -error_file $reports/power_grid_$net.rpt} message]} {
            lappend failures "$net: $message"
        }
    }
}

# VERDICT
foreach failure $failures {
    puts "CI CHECK FAIL: $failure"
}
if {[llength $failures]} {
    exit 1
}
puts "CI CHECK PASS: $mode"
