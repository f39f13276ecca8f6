set step $::env(VIEW_STEP)
set out $::env(VIEW_OUT)

foreach library $::env(VIEW_LIBS) {
    read_liberty $library
}
read_db $::env(VIEW_RESULTS)/6_final.odb

# PARASITICS, NETLISTS AND ABSTRACT
if {$step eq "layout"} {
    # The database holds the technology LEF's cut resistances (2 ohms a Via1 cut), a tenth of those that
    # sign-off extracts with, so sign-off's values and rules are set here.
    foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
    write_spef $out/palmchat_bf.raw.spef

    # Cells without a signal pin (fill, decap, taps, pad corners and fillers, supply pads) are left out of the
    # plain netlist, as in sign-off's. The bond pads stay, since they carry the ports.
    set physical {}
    foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] { $inst getMaster }]] {
        set types [lmap term [$master getMTerms] { $term getSigType }]
        if {[lsearch -all -not -regexp $types {POWER|GROUND}] eq ""} {
            lappend physical [$master getName]
        }
    }
    write_verilog -remove_cells $physical $out/palmchat_bf.v
    write_verilog -include_pwr_gnd $out/palmchat_bf.pg.v

    write_abstract_lef $out/palmchat_bf.lef
}

# CONSTRAINTS OF ONE MODE
# The constraints are read as sign-off reads them: the tree is built and every clock is propagated.
if {$step eq "mode"} {
    set mode $::env(VIEW_MODE)
    set ::env(SIGNOFF_MODE) $mode
    set ::clock_tree_built 1
    source constraints/palmchat_bf.sdc
    set_propagated_clock [all_clocks]
    write_sdc -no_timestamp -digits 6 $out/palmchat_bf_$mode.sdc
}

# TIMING VIEW OF ONE CORNER
if {$step eq "timing"} {
    set corner $::env(VIEW_CORNER)
    read_spef $out/palmchat_bf_$corner.spef

    # The driving cell is left out, because write_timing_model would add its delay to every arc, the clock
    # port's too, and a board or package model brings its own.
    rename set_driving_cell {}
    proc set_driving_cell {args} {}

    set ::env(SIGNOFF_MODE) func
    set ::clock_tree_built 1
    source constraints/palmchat_bf.sdc

    # With tx_clk generated on its own port, the model gives that port arcs from itself alone, which a reader
    # drops (STA-1212). Without the generated clock, tx_clk gets its arc from clk_core like the data it
    # forwards.
    delete_generated_clock [get_clocks tx_clk]
    set_propagated_clock [all_clocks]
    write_timing_model -library_name palmchat_bf_$corner $out/palmchat_bf_$corner.lib
}
