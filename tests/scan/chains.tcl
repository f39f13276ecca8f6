read_db $::env(SCAN_DB)
set block [ord::get_db_block]

proc plain_name {inst} {
    return [string map {\\ ""} [$inst getName]]
}

# SCAN LOADS
# Resizing can put buffers between a Q pin and the next SCD pin, so the walk goes through
# non-inverting buffers and delay cells.
proc scan_loads {net} {
    set loads {}
    set nets [list $net]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD" && $master ne "sg13g2_slgcp_1"} {
                lappend loads $iterm
            } elseif {$pin eq "A1" && [regexp {^u_core\.u_scan_out_mux_[0-9]+$} [plain_name $inst]]} {
                lappend loads $iterm
            } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [$output getNet] ni $nets} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return $loads
}

# CLOCK EDGE
# Returns 1 for a flop that samples on the falling edge of clk_core in test_mode, found by walking its
# clock back to the clk_core pad through buffers, inverters, clock gates and the test clock muxes.
proc falling_edge {inst} {
    set net [[$inst findITerm CLK] getNet]
    set inverted 0
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            error "the clock of [plain_name $inst] has no driver"
        }
        set source [$driver getInst]
        set master [[$source getMaster] getName]
        if {[plain_name $source] eq "u_pad_clk_core"} {
            return $inverted
        } elseif {[regexp {^sg13g2_inv_} $master]} {
            set inverted [expr {!$inverted}]
            set net [[$source findITerm A] getNet]
        } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
            set net [[$source findITerm A] getNet]
        } elseif {$master eq "sg13g2_slgcp_1"} {
            set net [[$source findITerm CLK] getNet]
        } elseif {[regexp {^sg13g2_mux2_} $master]} {
            set net [[$source findITerm A1] getNet]
        } else {
            error "the clock of [plain_name $inst] comes from $master [plain_name $source]"
        }
    }
}

# SCANNED FLOPS
# Flops whose SCE pin is tied (the TAP on TCK) stay out of the chains.
set scanned 0
set held 0
foreach inst [$block getInsts] {
    set enable [$inst findITerm SCE]
    if {$enable eq "NULL" || [$inst findITerm SCD] eq "NULL" || [[$inst getMaster] getName] eq "sg13g2_slgcp_1"} continue
    set driver [[$enable getNet] getFirstOutput]
    if {$driver ne "NULL" && [regexp {^sg13g2_tie} [[[$driver getInst] getMaster] getName]]} {
        incr held
    } else {
        incr scanned
    }
}

# CHAINS
set out [open $::env(SCAN_CHAINS) w]
set errors 0
set chains 0
set total 0
for {set bit 0} {$bit < 16} {incr bit} {
    set pad [$block findInst u_pad_rx_data_$bit]
    if {$pad eq "NULL"} {
        puts "SCAN ERROR no pad u_pad_rx_data_$bit"
        incr errors
        continue
    }
    set net [[$pad findITerm p2c] getNet]
    set loads [scan_loads $net]
    if {[llength $loads] == 0} continue

    incr chains
    set members {}
    set seen [dict create]
    while {1} {
        if {[llength $loads] != 1} {
            puts "SCAN ERROR chain on rx_data\[$bit\] reaches [llength $loads] scan inputs after [llength $members] flops"
            incr errors
            break
        }
        set inst [[lindex $loads 0] getInst]
        set name [plain_name $inst]
        if {[regexp {^u_core\.u_scan_out_mux_([0-9]+)$} $name -> end]} {
            if {$end != $bit} {
                puts "SCAN ERROR chain on rx_data\[$bit\] ends on tx_data\[$end\]"
                incr errors
            }
            break
        }
        if {[dict exists $seen $name]} {
            puts "SCAN ERROR chain on rx_data\[$bit\] loops back to $name"
            incr errors
            break
        }
        dict set seen $name 1
        lappend members $inst
        set loads [scan_loads [[$inst findITerm Q] getNet]]
    }
    # A bit reaches a falling-edge flop half a cycle after the rising-edge flop before it, so each
    # rising-to-falling step in a chain takes one cycle less than the flop count suggests.
    set time 0.0
    set falling 0
    foreach inst $members {
        if {[falling_edge $inst]} {
            incr falling
            set time [expr {floor($time) + 0.5}]
        } else {
            set time [expr {floor($time) + 1.0}]
        }
    }
    set cycles [expr {int(ceil($time))}]
    if {[llength $members] > 0 && [falling_edge [lindex $members 0]]} {
        puts "SCAN ERROR chain on rx_data\[$bit\] starts on a falling-edge flop, which would race the tester"
        incr errors
    }

    incr total [llength $members]
    puts $out "$bit [llength $members] $falling $cycles"
    foreach inst $members {
        puts $out "  [plain_name $inst]"
    }
}
close $out

puts "SCAN chains $chains, flops in chains $total, scanned flops $scanned, TCK flops held $held"
if {$total != $scanned} {
    puts "SCAN ERROR [expr {$scanned - $total}] scanned flops are on no chain"
    incr errors
}
if {$errors > 0} {
    exit 1
}
