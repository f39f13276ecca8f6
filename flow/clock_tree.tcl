set block [ord::get_db_block]

# LEAF BUFFERS BESIDE THEIR SINKS
# The tree builder puts a leaf buffer at the centre of its registers. Where that centre falls on a macro,
# legalisation moves the buffer to the macro's far edge, and its wires then run round the macro (282 ps of
# clock slew at the typical corner on the first routed chip). A leaf buffer that ends up more than 80 um from
# every one of its registers is therefore moved onto the register nearest the centre, and legalised there.
set moved_leaves 0
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set output [$inst findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set sinks {}
    set leaf 1
    foreach iterm [[$output getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        set sink [$iterm getInst]
        if {[string match clkbuf_* [$sink getName]] || [[$sink getMaster] getType] eq "BLOCK"} {
            set leaf 0
            break
        }
        lappend sinks [$sink getLocation]
    }
    if {!$leaf || [llength $sinks] == 0} continue
    lassign [$inst getLocation] buffer_x buffer_y
    set centre_x 0.0
    set centre_y 0.0
    foreach location $sinks {
        set centre_x [expr {$centre_x + [lindex $location 0] / double([llength $sinks])}]
        set centre_y [expr {$centre_y + [lindex $location 1] / double([llength $sinks])}]
    }
    set nearest_buffer 1e12
    set nearest_centre 1e12
    foreach location $sinks {
        lassign $location x y
        set nearest_buffer [expr {min($nearest_buffer, abs($x - $buffer_x) + abs($y - $buffer_y))}]
        set to_centre [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
        if {$to_centre < $nearest_centre} {
            set nearest_centre $to_centre
            set target $location
        }
    }
    if {$nearest_buffer > [ord::microns_to_dbu 80.0]} {
        $inst setLocation {*}$target
        incr moved_leaves
    }
}
puts "clock_tree: $moved_leaves leaf buffers moved beside their registers"

# LONG CLOCK WIRES
# The tree step buffers clock wires only beyond about a millimetre, so the clock pads and a few upper tree
# buffers drove wires of 1 to 1.4 mm (423.6 ps of slew at the typical corner on a tree buffer of the routed
# closure chip, 178 ps on 19 TAP register clock pins behind the ring_clk pad). Every register clock wire,
# the moved leaves' included, is buffered to 300 um here. The macro branch is built after this, so that its
# row wires keep the early arrival that the macros need.
repair_clock_nets -max_wire_length 300

# MACRO CLOCK BRANCH
# A spine of buffers runs down the core below the clock pad, with one buffer at each macro row. Each spine
# buffer drives the next one and a row buffer in the channel that the row's clock pins face, and the row
# buffer drives those pins. The branch skips the register tree's levels, so the macros are clocked early.
set pad_box [[$block findInst u_pad_clk_core] getBBox]
set spine_x [expr {([$pad_box xMin] + [$pad_box xMax]) / 2 - 5000}]
set core [$block getCoreArea]

proc clock_buffer {name x y input} {
    set block [ord::get_db_block]
    set instance [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] $name]
    $instance setLocation $x $y
    $instance setPlacementStatus PLACED
    [$instance findITerm A] connect $input
    # A net named like a cell stops Yosys from reading the final netlist.
    set net [odb::dbNet_create $block ${name}_out]
    $net setSigType CLOCK
    [$instance findITerm X] connect $net
    return $net
}

# Rows by the y of their clock pins: R0 macros face down, MX macros face up. The row buffer sits 10 um
# into the channel. The pins are the macros' clock pins that have no net, since the tree was built without them.
set rows [dict create]
set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    set box [$inst getBBox]
    if {[$inst getOrient] eq "R0"} {
        set pin_y [$box yMin]
        set buffer_y [expr {$pin_y - 10000}]
    } else {
        set pin_y [$box yMax]
        set buffer_y [expr {$pin_y + 10000}]
    }
    set row [expr {round($pin_y / 20000.0)}]
    foreach name {A_CLK A_BIST_CLK} {
        set iterm [$inst findITerm $name]
        if {[$iterm getNet] ne "NULL"} continue
        dict set row_buffer_y $row $buffer_y
        dict lappend rows $row $iterm
        lappend macro_clock_pins "[$inst getName]/$name"
    }
}

set spine [[[$block findInst u_pad_clk_core] findITerm p2c] getNet]
set buffers 0
foreach row [lsort -integer -decreasing [dict keys $rows]] {
    set y [dict get $row_buffer_y $row]
    set spine [clock_buffer macro_clock_spine_$row $spine_x $y $spine]
    set row_net [clock_buffer macro_clock_row_$row [expr {$spine_x + 20000}] $y $spine]
    foreach iterm [dict get $rows $row] {
        $iterm connect $row_net
    }
    incr buffers 2
}
global_connect
puts "clock_tree: macro branch of $buffers buffers over [llength $macro_clock_pins] clock pins"

# Legalise the new buffers beside their channels.
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement

# PORT BUDGETS
# The constraints are read again now that the tree exists, so that any budget that refers to the clock
# arrival at the registers follows the built tree.
set ::clock_tree_built 1
source $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TX_CLK DIVIDER
# The divider's register drives the tx_clk pad, which the tester times as data in shift and capture, from the
# falling edge of clk_core. Falling edges leave the pad and the tree buffers more slowly than rising ones, so
# at the end of the register tree the divider was clocked 0.8 ns after the registers' mean rising arrival, and
# missed the tester's budget. Its clock inverter is moved to the register tree buffer within 400 um whose
# falling arrival is nearest that mean, among those with room under the fanout limit of 8.
set divider [$block findInst {u_core.u_tx_port.tx_clk$_DFF_N_}]
if {$divider eq "NULL"} {
    error "clock_tree: tx_clk divider register not found"
}
set inverter [[[[$divider findITerm CLK] getNet] getFirstOutput] getInst]
if {![string match sg13g2_inv_* [[$inverter getMaster] getName]]} {
    error "clock_tree: the tx_clk divider is clocked by [[$inverter getMaster] getName], not an inverter"
}
set half_period [expr {[get_property [get_clocks clk_core] period] / 2.0}]
set arrivals {}
foreach pin [all_registers -rise_clock clk_core -clock_pins] {
    lappend arrivals [get_property $pin arrival_max_rise]
}
set mean_arrival [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
lassign [$inverter getLocation] inverter_x inverter_y
set tap NULL
set tap_offset 1e9
foreach inst [$block getInsts] {
    if {![string match clkbuf_*_core_clk_core_regs [$inst getName]]} continue
    lassign [$inst getLocation] x y
    if {abs($x - $inverter_x) + abs($y - $inverter_y) > [ord::microns_to_dbu 400.0]} continue
    set net [[$inst findITerm X] getNet]
    if {[llength [$net getITerms]] > 8} continue
    set falling [expr {[get_property [get_pins [$inst getName]/X] arrival_max_fall] - $half_period}]
    set offset [expr {abs($falling - $mean_arrival)}]
    if {$offset < $tap_offset} {
        set tap $inst
        set tap_offset $offset
    }
}
if {$tap eq "NULL"} {
    error "clock_tree: no register tree buffer within 400 um of the tx_clk divider"
}
set divider_clock [get_pins [$divider getName]/CLK]
set before [expr {[get_property $divider_clock arrival_max_rise] - $half_period}]
[$inverter findITerm A] disconnect
[$inverter findITerm A] connect [[$tap findITerm X] getNet]
estimate_parasitics -placement
puts [format "clock_tree: tx_clk divider clocked from %s, falling arrival %.3f ns before, %.3f ns now, register mean %.3f ns" \
    [$tap getName] $before [expr {[get_property $divider_clock arrival_max_rise] - $half_period}] $mean_arrival]

# MACRO CLOCK OFFSET
# Each macro is held against the registers of its own wrapper, which launch its inputs and capture DOUT.
# Max arrivals are the slow corner's and min arrivals the fast corner's, since both are loaded.
set wrapper_registers [dict create]
foreach name $macro_clock_pins {
    dict set wrapper_registers [string map {\\ ""} [regsub {\.macro/.*$} $name ""]] {}
}
foreach pin [all_registers -clock clk_core -clock_pins] {
    set full_name [string map {\\ ""} [get_full_name $pin]]
    foreach wrapper [dict keys $wrapper_registers] {
        if {[string first "$wrapper." $full_name] == 0 && ![string match *.macro/* $full_name]} {
            dict lappend wrapper_registers $wrapper $pin
        }
    }
}

set worst_slow 1e9
set worst_fast 1e9
foreach name $macro_clock_pins {
    set registers [dict get $wrapper_registers [string map {\\ ""} [regsub {\.macro/.*$} $name ""]]]
    if {[llength $registers] == 0} {
        error "clock_tree: no registers found beside $name"
    }
    set macro_pin [get_pins $name]
    set early_slow 1e9
    set early_fast 1e9
    foreach register $registers {
        set early_slow [expr {min($early_slow, [get_property $register arrival_max_rise] - [get_property $macro_pin arrival_max_rise])}]
        set early_fast [expr {min($early_fast, [get_property $register arrival_min_rise] - [get_property $macro_pin arrival_min_rise])}]
    }
    puts [format "clock_tree: %-60s early by %.3f ns slow, %.3f ns fast" $name $early_slow $early_fast]
    set worst_slow [expr {min($worst_slow, $early_slow)}]
    set worst_fast [expr {min($worst_fast, $early_fast)}]
}
puts [format "clock_tree: macros early by at least %.3f ns slow (target 0.80), %.3f ns fast (target 0.35)" $worst_slow $worst_fast]

# TIMING REPAIR
# Placement parasitics do not see the routes around the macros, which made nets up to four times longer
# than their estimate on the first routed chip, so setup is repaired here with 0.3 ns in hand.
repair_design_helper
set ::env(SETUP_SLACK_MARGIN) 0.3
repair_timing_helper
detailed_placement
check_placement -verbose
