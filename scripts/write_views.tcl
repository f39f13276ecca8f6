# One corner a session, so that each timing view gets its own corner's delays.
set corner $::env(VIEW_CORNER)
set results $::env(VIEW_RESULTS)
set out $::env(VIEW_OUT)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# LIBRARIES
dict set suffix slow {slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C}
dict set suffix typ {typ_1p20V_25C sg13g2_io_typ_1p2V_3p3V_25C typ_1p20V_25C}
dict set suffix fast {fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
lassign [dict get $suffix $corner] cells pads macros

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cells.lib
read_liberty $kit/sg13g2_io/lib/$pads.lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${macro}_$macros.lib
}
read_db $results/6_final.odb

# PARASITICS
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
write_spef $out/palmchat_bf_$corner.spef
read_spef $out/palmchat_bf_$corner.spef

# TIMING VIEW
set ::env(SIGNOFF_MODE) func
read_sdc constraints/palmchat_bf.sdc
write_timing_model -library_name palmchat_bf_$corner $out/palmchat_bf_$corner.lib

# NETLIST AND ABSTRACT
if {$corner eq "typ"} {
    write_verilog $out/palmchat_bf.v
    write_abstract_lef $out/palmchat_bf.lef
}
