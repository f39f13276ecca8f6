# GLOBAL CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS!$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# TOPMETAL1 STRAP PHASE
# The vertical straps repeat every 144 um, which is also the spacing of the bus gaps in the outer macro rows,
# so each gap lies midway between two strap pairs and stays free for signals.
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [list [[$inst getBBox] xMin] [[$inst getBBox] xMax] [[$inst getBBox] yMax]]
    }
}
set top [tcl::mathfunc::max {*}[lmap macro $macros {lindex $macro 2}]]
set top_row [lsort -integer -index 0 [lsearch -all -inline -index 2 $macros $top]]
if {[llength $top_row] < 2} {
    utl::error FLW 920 "the top macro row is not in place, so the strap phase is unknown"
}
set gap_center [ord::dbu_to_microns [expr {([lindex $top_row 0 1] + [lindex $top_row 1 0]) / 2}]]

set strap_pitch 144.0
set strap_width 6.0
set strap_spacing 4.0
set pair_width [expr {2 * $strap_width + $strap_spacing}]
set core_left [ord::dbu_to_microns [$core xMin]]
set strap_offset [expr {fmod($gap_center + $strap_pitch / 2.0 - $pair_width / 2.0 - $core_left, $strap_pitch)}]

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins {TopMetal1 TopMetal2}

# The kit's rule TM2.bR keeps 5 um between TopMetal2 lines wider than 5 um over a run of more than 50 um,
# which the two 20 um rings are. The rings sit 1 um off the core, so their outer edge keeps its place,
# at least 4.44 um inside the pads.
add_pdn_ring -grid core -layers {TopMetal2 TopMetal1} -widths {20.0 20.0} -spacings {5.0 5.0} \
    -core_offsets {1.0 1.0} -connect_to_pads

add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -spacing $strap_spacing \
    -pitch $strap_pitch -offset $strap_offset -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 20.0 -spacing 30.0 -pitch 100.0 -offset 20.0 \
    -extend_to_core_ring

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# MACRO GRID
# The macros' supply pins stand upright on Metal4, so horizontal Metal5 straps cross every pin and reach TopMetal1.
define_pdn_grid -name sram -voltage_domains CORE -macro -halo {2.0 2.0 2.0 2.0} \
    -cells {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist}

add_pdn_stripe -grid sram -layer Metal5 -width 3.0 -spacing 9.0 -pitch 24.0 -offset 6.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
