set layout build/flow/results/ihp-sg13g2/palmchat_bf/base/6_final.odb
if {[info exists ::env(UTILIZATION_LAYOUT)]} {
    set layout $::env(UTILIZATION_LAYOUT)
}
if {![file readable $layout]} {
    puts "utilization: cannot read $layout"
    puts "utilization FAIL"
    exit 1
}
read_db $layout
set block [ord::get_db_block]

# CELL AREA
# Fill and decap cells (LEF class CORE SPACER) are left out, because they only take up what placement left free.
# IHP needs no tap cells, so none are counted.
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master isCore] && [$master getType] ne "CORE_SPACER"} {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}

# UTILIZATION
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
if {$core_area <= 0.0 || $macro_area <= 0.0} {
    puts "utilization: $layout has no core area or no macros"
    puts "utilization FAIL"
    exit 1
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

# The floorplan checks hold the placed design within 3 points of 53%. The final database is held to the same
# upper bound, which leaves room for the clock tree and the repair and hold buffers added after placement.
set target 53.0
set tolerance 3.0
puts [format "utilization: %d cells %.0f um2, macros %.0f um2, core %.0f um2" $cells $cell_area $macro_area $core_area]
puts [format "utilization %.2f%% against %.1f%% + %.1f points" $utilization $target $tolerance]
if {$utilization > $target + $tolerance} {
    puts "utilization FAIL"
    exit 1
}
puts "utilization PASS"
