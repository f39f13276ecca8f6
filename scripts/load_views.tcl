set view $::env(LOAD_VIEW)
set file $::env(LOAD_FILE)
set name [file tail $file]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef

# A view that makes the reader warn fails. The timer only warns about an object that an SDC or a SPEF names
# and the netlist lacks, or about an arc that it drops from a Liberty file.
proc checked {args} {
    utl::teeStringBegin
    set failed [catch {uplevel 1 $args} message]
    set log [utl::teeStringEnd]
    if {$failed} {
        error $message
    }
    if {[regexp -line {^\[WARNING (STA|ODB)-.*$} $log warning]} {
        error "[lindex $args 0] [file tail [lindex $args end]]: $warning"
    }
}

# ABSTRACT
# Every port's bond pads must be pin shapes, 69 in all.
if {$view eq "abstract"} {
    read_lef $platform/sg13g2_tech.lef
    checked read_lef $file
    set master [[ord::get_db] findMaster palmchat_bf]
    if {$master eq "NULL"} {
        error "$name holds no macro palmchat_bf"
    }
    set bond_pads 0
    foreach term [$master getMTerms] {
        foreach pin [$term getMPins] {
            foreach box [$pin getGeometry] {
                if {[[$box getTechLayer] getName] eq "TopMetal2" && [$box getDX] == 70000 && [$box getDY] == 70000} {
                    incr bond_pads
                }
            }
        }
    }
    set pins [llength [$master getMTerms]]
    puts "LOADED $name: [expr {[$master getWidth] / 1000.0}] x [expr {[$master getHeight] / 1000.0}] um, $pins pins, $bond_pads bond pads"
    if {$pins != 55 || $bond_pads != 69} {
        error "$name has $pins pins on $bond_pads bond pads, the chip has 55 ports (51 signals, 4 supplies) on 69"
    }
}

# TIMING VIEW
# The model lists the four supplies as inputs beside the 51 signal ports.
if {$view eq "liberty"} {
    checked read_liberty $file
    set pins 0
    foreach pin [get_lib_pins -quiet */palmchat_bf/*] {
        if {![$pin is_bus]} {
            incr pins
        }
    }
    puts "LOADED $name: $pins pins"
    if {$pins != 55} {
        error "$name has $pins pins on cell palmchat_bf, the chip has 55 ports"
    }
}

# NETLIST
if {$view in {netlist supply_netlist}} {
    read_lef $platform/sg13g2_tech.lef
    read_lef $platform/sg13g2_stdcell.lef
    read_lef $platform/sg13g2_io.lef
    read_lef $platform/bondpad_70x70.lef
    foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist} {
        read_lef $sram/$macro.lef
    }
    # The kit's Liberty has no supply pins, so the netlist with supplies is linked to the LEF masters alone.
    if {$view eq "netlist"} {
        foreach library $::env(VIEW_LIBS) {
            read_liberty $library
        }
    }
    checked read_verilog $file
    checked link_design palmchat_bf
    puts "LOADED $name: [llength [get_cells *]] cells, [llength [get_nets *]] nets"

    # PARASITICS ON THE NETLIST
    # Ports, pad nets and the tree's dummy loads have no extracted wire and stay unannotated.
    if {[info exists ::env(LOAD_SPEF)]} {
        checked read_spef $::env(LOAD_SPEF)
        sta::redirect_string_begin
        report_parasitic_annotation
        set report [sta::redirect_string_end]
        if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated]
            || ![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
            error "no annotation count after reading $::env(LOAD_SPEF)"
        }
        puts "LOADED [file tail $::env(LOAD_SPEF)]: $unannotated drivers unannotated, $partial partly"
        if {$partial > 0} {
            error "[file tail $::env(LOAD_SPEF)] leaves $partial drivers partly annotated"
        }
    }

    # CONSTRAINTS ON THE NETLIST
    if {[info exists ::env(LOAD_SDC)]} {
        checked read_sdc $::env(LOAD_SDC)
        puts "LOADED [file tail $::env(LOAD_SDC)]: [llength [all_clocks]] clocks"
    }
}
