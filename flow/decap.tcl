set block [ord::get_db_block]

# MACRO PIN DIODES
# The diodes beside the macro pins (flow/macro_diodes.tcl) go in before the decap cells, while the sites
# near the pins are still free. The incremental global router gives their nets new guides.
source $::env(PROJECT_ROOT)/flow/macro_diodes.tcl
source $::env(FASTROUTE_TCL)
global_route -start_incremental
set diodes [macro_diodes_add]
macro_diodes_legalise $diodes
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_2_macro_diodes_congestion.rpt
puts "decap: [llength $diodes] antenna diodes placed beside macro pins"
if {[macro_diodes_report $::env(REPORTS_DIR)/5_2_macro_diodes.log] > 0} {
    error "decap: macro pins are left with no diode on their net"
}
foreach inst $diodes {
    if {[llength [[[$inst findITerm A] getNet] getGuides]] == 0} {
        error "decap: the net of [$inst getName] has no global route guides"
    }
}

# DECAP
# Decap cells fill the free sites before detailed routing, so that the router sees their Metal1 and the
# chip's GatPoly reaches its density limit without any fill over a cell. Every fifth one is taken out again,
# which leaves free sites along every row for the antenna diodes that the router adds. Plain fill cells
# take the rest of the sites after routing.
# The placer fills every gap or none, so the short remainders take plain fill cells first, and those
# come out at once.
filler_placement -prefix DECAP_ {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}

set placed 0
set removed 0
foreach inst [$block getInsts] {
    if {![string match DECAP_* [$inst getName]]} continue
    if {![string match sg13g2_decap_* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
        continue
    }
    incr placed
    if {$placed % 5 == 0} {
        odb::dbInst_destroy $inst
        incr removed
    }
}
puts "decap: [expr {$placed - $removed}] decap cells placed, $removed sites left free"

global_connect
