# One session per corner, so that each SDF holds exactly one corner's delays.
set corner $::env(SDF_CORNER)
set database $::env(SDF_ODB)
set out $::env(SDF_OUT)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# LIBRARIES
dict set corners slow {slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C 1.12}
dict set corners fast {fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C 0.88}
lassign [dict get $corners $corner] cells pads macros cap_unit

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cells.lib
read_liberty $kit/sg13g2_io/lib/$pads.lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${macro}_$macros.lib
}
read_db $database

# EXTRACTION
# The same rules and cut resistances as the sign-off extraction.
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $out.raw.spef

# The rules are nominal. Max RC and min RC are taken, as in sign-off, by scaling every capacitance through
# the SPEF's C_UNIT (1.12 at the slow corner, 0.88 at the fast one), with resistances unchanged.
set raw [open $out.raw.spef r]
set scaled [open $out.spef w]
set replaced 0
while {[gets $raw line] >= 0} {
    if {!$replaced && [string match {\*C_UNIT *} $line]} {
        if {$line ne "*C_UNIT 1 PF"} { error "unexpected capacitance unit: $line" }
        set line "*C_UNIT $cap_unit PF"
        set replaced 1
    }
    puts $scaled $line
}
close $raw
close $scaled
if {!$replaced} { error "$out.raw.spef has no C_UNIT line" }
file delete $out.raw.spef
puts "NETLIST SPEF $out.spef C_UNIT $cap_unit PF"

read_spef $out.spef

# BOARD
set_load 10.0 [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# DELAYS
report_parasitic_annotation
write_sdf -divider / -digits 4 -no_timestamp $out.sdf
puts "NETLIST SDF $out.sdf"
