set results build/flow/results/ihp-sg13g2/palmchat_bf/base
if {[info exists ::env(FLOW_RESULTS)]} {
    set results $::env(FLOW_RESULTS)
}
set reports [file dirname [file dirname [file dirname [file dirname $results]]]]/placed
file mkdir $reports

# DESIGN AT THE SLOW CORNER
read_db $results/3_place.odb
set platform /opt/orfs/flow/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist} {
    read_liberty $sram/${macro}_slow_1p08V_125C.lib
}
set ::env(SIGNOFF_MODE) func
read_sdc constraints/palmchat_bf.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

# TIMING
# Clocks are ideal until the tree is built.
report_tns > $reports/tns.rpt
report_wns >> $reports/tns.rpt
report_worst_slack -max >> $reports/tns.rpt
report_worst_slack -min >> $reports/tns.rpt
report_checks -path_delay max -group_path_count 1 -format full -fields {fanout cap slew} -digits 3 > $reports/setup_by_group.rpt
report_checks -path_delay min -group_path_count 1 -digits 3 > $reports/hold_by_group.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end > $reports/setup_endpoints.rpt

# CONGESTION
# A global route of the placed cells shows where the channels and the bus gaps overflow.
source flow/fastroute.tcl
global_route -congestion_report_file $reports/congestion.rpt -allow_congestion -verbose
