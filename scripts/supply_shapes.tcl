read_db $::env(SHAPES_LAYOUT)
set block [ord::get_db_block]
set out [open $::env(SHAPES_OUT) w]
puts $out "units [$block getDbUnitsPerMicron]"

# Pin shapes of macros and pads are given in the master's frame. Move them into the die by the instance's
# orientation and origin, as dbTransform does.
proc place_box {inst box} {
    lassign [$inst getOrigin] x y
    set corners {}
    foreach {u v} [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        switch [$inst getOrient] {
            R0 { lappend corners $u $v }
            R90 { lappend corners [expr {-$v}] $u }
            R180 { lappend corners [expr {-$u}] [expr {-$v}] }
            R270 { lappend corners $v [expr {-$u}] }
            MY { lappend corners [expr {-$u}] $v }
            MX { lappend corners $u [expr {-$v}] }
            MYR90 { lappend corners [expr {-$v}] [expr {-$u}] }
            MXR90 { lappend corners $v $u }
        }
    }
    lassign $corners x0 y0 x1 y1
    return [list [expr {min($x0, $x1) + $x}] [expr {min($y0, $y1) + $y}] [expr {max($x0, $x1) + $x}] [expr {max($y0, $y1) + $y}]]
}

foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    set name [$net getName]

    # STRAPS, RINGS AND RAILS
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia]} {
                puts $out "wire $name [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
                continue
            }
            set via [$box getTechVia]
            if {$via eq "NULL"} {
                set via [$box getBlockVia]
            }
            set cuts {}
            foreach cut [$via getBoxes] {
                set layer [$cut getTechLayer]
                if {[$layer getType] eq "CUT"} {
                    dict incr cuts [$layer getName]
                }
            }
            dict for {layer count} $cuts {
                puts $out "via $name $layer $count [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
            }
        }
    }

    # BLOCK PINS
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                puts $out "pin $name [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$bterm getName]"
            }
        }
    }

    # MACRO AND PAD PINS
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set type [[$inst getMaster] getType]
        if {![string match BLOCK* $type] && ![string match PAD* $type] && ![string match COVER* $type]} continue
        set kind [expr {[string match BLOCK* $type] ? "macro" : "pad"}]
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getType] ne "ROUTING"} continue
                puts $out "$kind $name [[$box getTechLayer] getName] [join [place_box $inst $box]] [$inst getName]"
            }
        }
    }
}
close $out
