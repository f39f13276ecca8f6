set output doc/pinout.rst
if {[info exists ::env(PINOUT_OUT)]} {
    set output $::env(PINOUT_OUT)
}
set problems {}

# REFERENCE PAD ORDER
# The part replaces an earlier one pin for pin, so the order of every edge is frozen here. It was taken from
# flow/pad_ring.tcl, which is held to it below. West and east run south to north, north and south west to east.
set reference {
    west {
        u_pad_rx_data_0 u_pad_rx_data_1 u_pad_rx_data_2 u_pad_rx_data_3 u_pad_rx_data_4 u_pad_rx_data_5
        u_pad_iovss_w u_pad_iovdd_w u_pad_rx_data_6 u_pad_rx_data_7 u_pad_rx_frame u_pad_rx_clk u_pad_rx_valid
        u_pad_rx_data_8 u_pad_rx_data_9 u_pad_vdd_w u_pad_vss_w
        u_pad_rx_data_10 u_pad_rx_data_11 u_pad_rx_data_12 u_pad_rx_data_13 u_pad_rx_data_14 u_pad_rx_data_15
    }
    east {
        u_pad_tx_data_0 u_pad_tx_data_1 u_pad_tx_data_2 u_pad_tx_data_3 u_pad_tx_data_4 u_pad_tx_data_5
        u_pad_iovss_e u_pad_iovdd_e u_pad_tx_data_6 u_pad_tx_data_7 u_pad_tx_frame u_pad_tx_clk u_pad_tx_valid
        u_pad_tx_data_8 u_pad_tx_data_9 u_pad_vdd_e u_pad_vss_e
        u_pad_tx_data_10 u_pad_tx_data_11 u_pad_tx_data_12 u_pad_tx_data_13 u_pad_tx_data_14 u_pad_tx_data_15
    }
    north {
        u_pad_scan_en u_pad_test_mode u_pad_vdd_n0 u_pad_vss_n0 u_pad_rst_n u_pad_clk_core
        u_pad_iovdd_n u_pad_iovss_n u_pad_vdd_n1 u_pad_vss_n1 u_pad_status_0 u_pad_status_1
    }
    south {
        u_pad_ring_clk u_pad_ring_sel u_pad_vdd_s0 u_pad_vss_s0 u_pad_ring_di u_pad_ring_do u_pad_tap_tms
        u_pad_vdd_s1 u_pad_vss_s1 u_pad_tap_tdi u_pad_tap_tdo
    }
}
set reference [dict map {edge names} $reference { lrange $names 0 end }]

# EDGE RULES OF THE REQUIREMENTS
proc bits {name width} {
    set names {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend names "$name\[$bit\]"
    }
    return $names
}
set rules [dict create \
    west [list [concat rx_clk rx_frame rx_valid [bits rx_data 16]] 1 1] \
    east [list [concat tx_clk tx_frame tx_valid [bits tx_data 16]] 1 1] \
    north [list [concat clk_core rst_n scan_en test_mode [bits status 2]] 2 1] \
    south [list {ring_clk ring_sel ring_di ring_do tap_tms tap_tdi tap_tdo} 2 0]]

# PAD LIST OF THE RTL
set file [open rtl/palmchat_bf.v]
set verilog [read $file]
close $file
set declared {}
foreach {- direction range name} [regexp -all -inline -line {^\s*(input|output)\s+(\[\d+:\d+\])?\s*(\w+)} $verilog] {
    if {$range eq ""} {
        dict set declared $name $direction
    } else {
        regexp {\[(\d+):} $range -> high
        foreach port [bits $name [expr {$high + 1}]] {
            dict set declared $port $direction
        }
    }
}
set rtl {}
foreach {- master instance connections} [regexp -all -inline -line {^\s*(?:\(\*\s*keep\s*\*\)\s*)?(sg13g2_IOPad\w+)\s+(u_pad_\w+)\s*\((.*)\);} $verilog] {
    set port ""
    regexp {\.pad\(([^)]*)\)} $connections -> port
    set direction supply
    if {$port ne ""} {
        set direction [dict get $declared $port]
    }
    dict set rtl $instance [list $master $port $direction]
}

# PAD ORDER OF THE FLOW
set file [open flow/pad_ring.tcl]
set ring [string map [list \\\n " "] [read $file]]
close $file
set flow_order {}
foreach {- row names} [regexp -all -inline -line {^\s*place_pads\s+-row\s+IO_(\w+)\s+(.*)$} $ring] {
    dict set flow_order [string tolower $row] [lrange $names 0 end]
}

# DATABASE
# A DEF of the pads alone can stand in for the database, with the flow's LEFs.
if {[info exists ::env(PINOUT_DEF)]} {
    set source $::env(PINOUT_DEF)
    set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
    read_lef $platform/sg13g2_tech.lef
    read_lef $platform/sg13g2_io.lef
    read_lef $platform/bondpad_70x70.lef
    read_def $source
} else {
    set source build/flow/results/ihp-sg13g2/palmchat_bf/eco/6_final.odb
    if {[info exists ::env(PINOUT_ODB)]} {
        set source $::env(PINOUT_ODB)
    }
    read_db $source
}
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]

set pads {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {PAD_INPUT PAD_OUTPUT PAD_INOUT PAD_POWER}} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set distances [list \
        west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
        south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
    set edge [lindex [lsort -real -stride 2 -index 1 $distances] 0]
    set along [expr {$edge in {west east} ? $y : $x}]

    set port ""
    set direction supply
    set terminal [$inst findITerm pad]
    if {$terminal ne "NULL" && [$terminal getNet] ne "NULL"} {
        foreach bterm [[$terminal getNet] getBTerms] {
            set port [$bterm getName]
            set direction [dict get {INPUT input OUTPUT output INOUT inout} [$bterm getIoType]]
        }
    }

    set bond [$block findInst IO_BOND_[$inst getName]]
    if {$bond eq "NULL"} {
        lappend problems "[$inst getName] has no bond pad IO_BOND_[$inst getName]"
        set centre {}
    } else {
        set box [$bond getBBox]
        set centre [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]]
    }
    dict set pads [$inst getName] [dict create master [$master getName] edge $edge along $along port $port \
        direction $direction centre $centre]
}

# DATABASE AGAINST THE RTL
foreach instance [lsort [dict keys $rtl]] {
    if {![dict exists $pads $instance]} {
        lappend problems "$instance is in the RTL and not in the layout"
        continue
    }
    lassign [dict get $rtl $instance] master port direction
    set pad [dict get $pads $instance]
    foreach {key expected} [list master $master port $port direction $direction] {
        if {[dict get $pad $key] ne $expected} {
            lappend problems "$instance has $key [dict get $pad $key] in the layout and $expected in the RTL"
        }
    }
}
foreach instance [lsort [dict keys $pads]] {
    if {![dict exists $rtl $instance]} {
        lappend problems "$instance is in the layout and not in the RTL"
    }
}
if {[dict size $pads] != 69} {
    lappend problems "the layout has [dict size $pads] pads, not 69"
}

# ORDER AND EDGE RULES
set order {}
foreach edge {west east north south} {
    set placed {}
    dict for {instance pad} $pads {
        if {[dict get $pad edge] eq $edge} {
            lappend placed [list $instance [dict get $pad along]]
        }
    }
    set placed [lmap item [lsort -real -index 1 $placed] { lindex $item 0 }]
    dict set order $edge $placed

    if {$placed ne [dict get $reference $edge]} {
        lappend problems "$edge edge order in the layout differs from the reference:\n    layout    $placed\n    reference [dict get $reference $edge]"
    }
    if {![dict exists $flow_order $edge] || [dict get $flow_order $edge] ne [dict get $reference $edge]} {
        lappend problems "flow/pad_ring.tcl places the $edge edge in another order than the reference"
    }

    lassign [dict get $rules $edge] signals core_pairs io_pairs
    set found {}
    set supplies {}
    foreach instance $placed {
        set pad [dict get $pads $instance]
        if {[dict get $pad port] ne ""} {
            lappend found [dict get $pad port]
        } else {
            dict incr supplies [dict get $pad master]
        }
    }
    if {[lsort $found] ne [lsort $signals]} {
        lappend problems "$edge edge carries {[lsort $found]}, the requirements give {[lsort $signals]}"
    }
    foreach {master pairs} [list sg13g2_IOPadVdd $core_pairs sg13g2_IOPadVss $core_pairs \
                                 sg13g2_IOPadIOVdd $io_pairs sg13g2_IOPadIOVss $io_pairs] {
        set count [expr {[dict exists $supplies $master] ? [dict get $supplies $master] : 0}]
        if {$count != $pairs} {
            lappend problems "$edge edge has $count $master pads, the requirements give $pairs"
        }
    }
}

if {[llength $problems]} {
    foreach problem $problems {
        puts "pinout: $problem"
    }
    puts "pinout: FAIL, [llength $problems] differences in $source, [file tail $output] not written"
    exit 1
}

# FUNCTION IN EACH MODE
# Columns are func, shift, capture and bist.
proc function {name} {
    set bit ""
    regexp {\[(\d+)\]} $name -> bit
    switch -regexp -- $name {
        {^rx_data\[[0-3]\]$} { list "west data bit $bit" "scan in, chain $bit" "tester input" "west data bit $bit" }
        {^rx_data} { list "west data bit $bit" "unused" "tester input" "west data bit $bit" }
        {^tx_data\[[0-3]\]$} { list "east data bit $bit" "scan out, chain $bit" "tester output" "east data bit $bit" }
        {^tx_data} { list "east data bit $bit" "not observed" "tester output" "east data bit $bit" }
        {^rx_clk$} { list "west port clock" "unused" "unused" "west port clock" }
        {^rx_frame$} { list "west frame start" "unused" "tester input" "west frame start" }
        {^rx_valid$} { list "west word valid" "unused" "tester input" "west word valid" }
        {^tx_clk$} { list "east port clock" "not observed" "tester output" "east port clock" }
        {^tx_frame$} { list "east frame start" "not observed" "tester output" "east frame start" }
        {^tx_valid$} { list "east word valid" "not observed" "tester output" "east word valid" }
        {^clk_core$} { list "core clock, 117.5 MHz" "scan clock, 25 MHz" "scan clock, 25 MHz" "core clock, 117.5 MHz" }
        {^rst_n$} { list "chip reset" "held high" "tester input" "chip reset" }
        {^scan_en$} { list "low" "high" "low" "low" }
        {^test_mode$} { list "low" "high" "high" "low" }
        {^status\[0\]$} { list "ready" "not observed" "tester output" "ready" }
        {^status\[1\]$} { list "sticky error" "not observed" "tester output" "sticky error" }
        {^ring_clk$} { list "ring clock, TCK" "TCK" "TCK" "ring clock, TCK" }
        {^ring_sel$} { list "ring select" "unused" "tester input" "ring select" }
        {^ring_di$} { list "ring data in" "unused" "tester input" "ring data in" }
        {^ring_do$} { list "ring data out" "not observed" "tester output" "ring data out" }
        {^tap_tms$} { lrepeat 4 TMS }
        {^tap_tdi$} { lrepeat 4 TDI }
        {^tap_tdo$} { lrepeat 4 TDO }
        default { error "no function for $name" }
    }
}

# ROWS
# Pad 1 is the north end of the west edge, and numbers run counter-clockwise, as on a package.
set numbered [concat [lreverse [dict get $order west]] [dict get $order south] \
    [dict get $order east] [lreverse [dict get $order north]]]
set supply_names {
    sg13g2_IOPadVdd {core supply core} sg13g2_IOPadVss {core ground core}
    sg13g2_IOPadIOVdd {I/O supply I/O} sg13g2_IOPadIOVss {I/O ground I/O}
}
set rows {}
set number 0
foreach instance $numbered {
    set pad [dict get $pads $instance]
    set edge [dict get $pad edge]
    set place [expr {[lsearch -exact [dict get $order $edge] $instance] + 1}]
    set master [dict get $pad master]
    set port [dict get $pad port]
    if {$port eq ""} {
        set name [string range $instance 6 end]
        lassign [dict get $supply_names $master] domain kind supply
        set direction $kind
        set modes [lrepeat 4 "$domain $kind"]
    } else {
        set name $port
        set direction [dict get {input in output out inout inout} [dict get $pad direction]]
        if {$master eq "sg13g2_IOPadTriOut16mA"} {
            set direction "out, tri-state"
        }
        set supply I/O
        set modes [function $port]
    }
    lassign [dict get $pad centre] x y
    lappend rows [list [incr number] $name "$edge $place" $master $direction {*}$modes $supply \
        [format "%.1f, %.1f" $x $y]]
}

# DOCUMENT
set header {pad name edge cell direction func shift capture bist supply {bond pad (um)}}
set widths [lmap title $header { string length $title }]
foreach row $rows {
    set widths [lmap width $widths cell $row { expr {max($width, [string length $cell])} }]
}
set rule [join [lmap width $widths { string repeat = $width }] "  "]

set file [open $output w]
puts $file "Pinout
======

The die carries 69 pads, 23 on the west and east edges, 12 on the north and 11
on the south. Pad 1 is the northernmost pad of the west edge, and the numbers
run counter-clockwise around the die, as on a package seen from above. The
edge column gives each pad's place along its edge, counted from the south end
of the west and east edges and from the west end of the north and south
edges, as in the specification (Floorplan and physical design, Pad ring).

- Signal pads switch at the I/O supply. Core supply pads carry 1.2 V and
  I/O supply pads 3.3 V.
- The rows of ``test_mode`` and ``scan_en`` give the level that the board or
  the tester holds in each mode. The four scan chains run from
  ``rx_data\[3:0\]`` to ``tx_data\[3:0\]``.
- An input marked unused is not read in that mode, and an output marked not
  observed toggles with the shifted data.
- The bond pad column gives the centre of the 70 x 70 um bond pad, from the
  lower left corner of the die.

This file is generated by ``scripts/pinout.tcl`` (``make pinout``), here from
``[file tail $source]``, and is not edited by hand. The script writes nothing
and fails when the pads of the layout differ from the pad list of
``rtl/palmchat_bf.v``, from the edge rules of the requirements (Pinout and
floorplan) or from the frozen pad order in the script. The order must not
move, because the part replaces an earlier one pin for pin. Its failure is
shown on ``tests/cases/pinout/swapped_pads.def``, where two west pads are
swapped::

    PINOUT_DEF=tests/cases/pinout/swapped_pads.def PINOUT_OUT=/tmp/pinout.rst \\
        openroad -no_init -no_splash -exit scripts/pinout.tcl
"
puts $file $rule
puts $file [string trimright [join [lmap width $widths title $header { format "%-*s" $width $title }] "  "]]
puts $file $rule
foreach row $rows {
    puts $file [string trimright [join [lmap width $widths cell $row { format "%-*s" $width $cell }] "  "]]
}
puts $file $rule
close $file
puts "pinout: PASS, [llength $rows] pads of $source written to $output"
