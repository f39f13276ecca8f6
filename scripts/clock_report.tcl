set corner $::env(CLOCK_REPORT_CORNER)
set mode $::env(CLOCK_REPORT_MODE)
set layout $::env(CLOCK_REPORT_LAYOUT)
set spef $::env(CLOCK_REPORT_SPEF)
set sdc constraints/palmchat_bf.sdc
if {[info exists ::env(CLOCK_REPORT_SDC)]} {
    set sdc $::env(CLOCK_REPORT_SDC)
}
set tag "clock_report $corner $mode"
set slew_limit_ns 0.150

proc give_up {message} {
    puts "$::tag: $message"
    puts "$::tag FAIL"
    exit 1
}

# LIBRARIES, LAYOUT AND PARASITICS
# The kit names its fast SRAM views at -55 C. They are the ones sign-off reads at the fast corner.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set views [dict create \
    slow_1p08V_125C {slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C} \
    typ_1p20V_25C {typ_1p20V_25C typ_1p2V_3p3V_25C typ_1p20V_25C} \
    fast_1p32V_m40C {fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C}]
if {![dict exists $views $corner]} {
    give_up "unknown corner $corner"
}
lassign [dict get $views $corner] cell_view pad_view sram_view
set libraries [list \
    $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_view.lib \
    $kit/sg13g2_io/lib/sg13g2_io_$pad_view.lib \
    $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_$sram_view.lib \
    $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_$sram_view.lib \
    $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x16_c2_bm_bist_$sram_view.lib]
foreach file [concat $libraries [list $layout $spef $sdc]] {
    if {![file readable $file]} {
        give_up "cannot read $file"
    }
}
foreach file $libraries {
    read_liberty $file
}
# A DEF with its connectivity can stand in for the database, read with the kit's LEFs.
if {[file extension $layout] eq ".def"} {
    read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
    read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
    read_def $layout
} else {
    read_db $layout
}
read_spef $spef

set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# CLOCK NETWORK PINS
# Every pin on a net that a clock reaches, on standard cells and macros. Pads and ports are left out,
# because the outside pin of the tx_clk pad sees the 10 pF board load, which no tree buffer drives.
set network_pins {}
foreach net [sta::find_all_clk_nets] {
    foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]]] {
        set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
        if {[$master isPad] || [$master isCover]} continue
        lappend network_pins $pin
    }
}
if {[llength $network_pins] == 0} {
    give_up "no clock network found"
}

# SLEW
set over {}
set worst_slew 0.0
foreach pin $network_pins {
    set slew [get_property $pin slew_max]
    if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin $pin
    }
    if {$slew > $slew_limit_ns} {
        lappend over [list $slew [get_full_name $pin]]
    }
}
set worst_cell [get_property [$worst_pin instance] ref_name]
set sinks_over 0
set worst_sink 0.0
foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew > $slew_limit_ns} {
        incr sinks_over
    }
    if {$slew > $worst_sink} {
        set worst_sink $slew
        set worst_sink_pin $pin
    }
}
puts [format "%s: %d clock network pins, worst slew %.1f ps at %s (%s), %d over %.0f ps" \
    $tag [llength $network_pins] [expr {$worst_slew * 1e3}] [get_full_name $worst_pin] $worst_cell \
    [llength $over] [expr {$slew_limit_ns * 1e3}]]
puts [format "%s: %d of them are register or macro clock pins, worst %.1f ps at %s" \
    $tag $sinks_over [expr {$worst_sink * 1e3}] [get_full_name $worst_sink_pin]]
foreach entry [lrange [lsort -real -decreasing -index 0 $over] 0 9] {
    puts [format "%s:   %.1f ps %s" $tag [expr {[lindex $entry 0] * 1e3}] [lindex $entry 1]]
}

# Sign-off holds clock pin slew at the typical corner.
set failed 0
if {$corner eq "typ_1p20V_25C" && [llength $over] > 0} {
    puts "$tag: clock pin slew over [expr {round($slew_limit_ns * 1e3)}] ps at the typical corner"
    set failed 1
}

# INSERTION DELAY AND SKEW
# A register whose clock pin rises on the falling edge of its clock (through an inverter) shows a later rise
# than fall there. Its insertion delay is counted from the falling edge.
foreach clock [all_clocks] {
    set registers {}
    set shared 0
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
        set clocks [get_property $pin clocks]
        if {[llength $clocks] > 1} {
            incr shared
        } elseif {$clocks eq $clock} {
            lappend registers $pin
        }
    }
    if {[llength $registers] == 0} continue
    set fall_edge [lindex [$clock waveform] 1]
    set least 1e9
    set most -1e9
    set total 0.0
    foreach pin $registers {
        set rise [get_property $pin arrival_max_rise]
        if {$rise > [get_property $pin arrival_max_fall]} {
            set rise [expr {$rise - $fall_edge * 1e9}]
        }
        set total [expr {$total + $rise}]
        if {$rise < $least} {
            set least $rise
            set first $pin
        }
        if {$rise > $most} {
            set most $rise
            set last $pin
        }
    }
    puts [format "%s: %s %d register clock pins, insertion min %.3f mean %.3f max %.3f ns, skew %.3f ns (%s to %s)" \
        $tag [get_full_name $clock] [llength $registers] $least [expr {$total / [llength $registers]}] $most \
        [expr {$most - $least}] [get_full_name $first] [get_full_name $last]]
    if {$shared > 0} {
        puts "$tag: [get_full_name $clock] reaches $shared more register clock pins together with another clock, left out above"
    }
}

# MACRO CLOCK LEAD
# Each macro clock pin against the registers of its own wrapper, as the clock tree stage measures it. The slow
# and typical corners compare late arrivals and the fast corner early ones.
set property [expr {$corner eq "fast_1p32V_m40C" ? "arrival_min_rise" : "arrival_max_rise"}]
set macro_pins {}
set registers {}
foreach pin [all_registers -clock_pins] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
        lappend macro_pins $pin
    } else {
        lappend registers [list [get_full_name $pin] [get_property $pin $property]]
    }
}
set macros [lsort -unique [lmap pin $macro_pins { get_full_name [$pin instance] }]]
if {[llength $macros] != 14} {
    give_up "expected clocked pins on 14 macros, found [llength $macros]"
}
set least_lead 1e9
set most_lead -1e9
foreach macro_pin $macro_pins {
    set name [get_full_name $macro_pin]
    set wrapper [regsub {\.macro/.*$} $name ""]
    set macro_arrival [get_property $macro_pin $property]
    set lead 1e9
    foreach register $registers {
        if {[string first "$wrapper." [lindex $register 0]] == 0} {
            set lead [expr {min($lead, [lindex $register 1] - $macro_arrival)}]
        }
    }
    if {$lead == 1e9} {
        give_up "no registers found beside $name"
    }
    if {$lead < $least_lead} {
        set least_lead $lead
        set least_at $name
    }
    if {$lead > $most_lead} {
        set most_lead $lead
        set most_at $name
    }
}
puts [format "%s: macro clock lead over the wrapper registers, least %.3f ns (%s), most %.3f ns (%s)" \
    $tag $least_lead $least_at $most_lead $most_at]

# VERDICT
# The macro lead has targets at the slow and fast corners.
set lead_targets {slow_1p08V_125C 0.80 fast_1p32V_m40C 0.35}
if {[dict exists $lead_targets $corner] && $least_lead < [dict get $lead_targets $corner]} {
    puts [format "%s: macro lead under the target of %.2f ns" $tag [dict get $lead_targets $corner]]
    set failed 1
}
if {$failed} {
    puts "$tag FAIL"
    exit 1
}
puts "$tag PASS"
