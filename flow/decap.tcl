# DECAP
# Decap cells fill the free sites before detailed routing, so that the router sees their Metal1 and the
# chip's GatPoly reaches its density limit without any fill over a cell. Every fifth one is taken out again,
# which leaves free sites along every row for the antenna diodes that the router adds. Plain fill cells
# take the rest of the sites after routing.
set block [ord::get_db_block]
filler_placement -prefix DECAP_ sg13g2_decap_8

set placed 0
set removed 0
foreach inst [$block getInsts] {
    if {![string match DECAP_* [$inst getName]]} continue
    incr placed
    if {$placed % 5 == 0} {
        odb::dbInst_destroy $inst
        incr removed
    }
}
puts "decap: [expr {$placed - $removed}] sg13g2_decap_8 placed, $removed sites left free"

global_connect
