# DECAP
# Decap cells fill the free sites before detailed routing, so that the router sees their Metal1 and the
# chip's GatPoly reaches its density limit without any fill over a cell. Every fifth one is taken out again,
# which leaves free sites along every row for the antenna diodes that the router adds. Plain fill cells
# take the rest of the sites after routing.
# The placer fills every gap or none, so the short remainders take plain fill cells first, and those
# come out at once.
set block [ord::get_db_block]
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
