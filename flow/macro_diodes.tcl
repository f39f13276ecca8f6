# MACRO PIN DIODES
# check_antennas and the router's antenna repair read a macro's pins from its LEF, which gives the pin's own
# Metal2 and the gate area behind it but not the rest of the macro's wiring. Counted on the GDS with that
# wiring and those gates, and with a diode or driver counting only from the metal that joins it
# (scripts/antenna_gds.sh), three nets into the macros of run port_mends were over the technology LEF's
# ratio of 200 (272 at most) where check_antennas passed them. So every signal input of a macro gets an
# antenna diode beside it, and so does every gate on a net that a macro output drives, since that net's
# driver and part of its metal lie inside the macro too.
#
# A diode counts as beside its pin within macro_diode_reach of it, counted from the pin to the diode's
# outline. A macro pin's diode starts just outside the macro's 10 um placement keep-out, straight out from
# the pin, and a gate's diode at the gate; the legaliser then moves each to the nearest free sites. Where
# the pins lie closer than a diode's width, their diodes take several rows: tried on the placed database of
# run antenna_diodes (3_place.odb, before the clock tree), the macro pins' diodes lay 16.4 um from their
# pins on average and 39.5 um at most, 240 of the 3,398 over 25 um. The stage's own figures are in its
# report (5_2_macro_diodes.log).
#
# The settings are global, since the flow sources its hooks inside a procedure.
# macro_diodes_add adds a diode for each pin without one in reach and returns them, placed but not legalised.
# macro_diodes_report writes every pin with its nearest diode to a file, prints how many lie beyond reach,
# and returns the number of pins whose net has no diode at all. Where the legaliser found no free sites in
# reach, the diode stays where it landed: on the chip of run antenna_diodes, after the clock tree and repair,
# 34 of the 3,398 macro pins had their diode 50 to 77 um away.

set ::macro_diode_master sg13g2_antennanp
set ::macro_diode_prefix MACRO_DIODE
set ::macro_diode_reach 50.0
set ::macro_diode_keepout 10.0

# Pins that want a diode beside them, as {iterm kind} pairs: each connected signal input of a macro, and each
# standard-cell input on a net that a macro output drives.
proc macro_diode_pins {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            set direction [[$iterm getMTerm] getIoType]
            if {$direction eq "INPUT"} {
                lappend pins [list $iterm macro]
            } elseif {$direction eq "OUTPUT"} {
                foreach sink [$net getITerms] {
                    set master [[$sink getInst] getMaster]
                    if {[$master isBlock] || [$master getName] eq $::macro_diode_master} continue
                    if {[$sink isInputSignal]} {
                        lappend pins [list $sink gate]
                    }
                }
            }
        }
    }
    return $pins
}

proc macro_diode_location {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    return [list $x $y]
}

# The distance in um from a pin to the nearest diode on its net, or -1 where the net has none.
proc macro_diode_distance {iterm} {
    lassign [macro_diode_location $iterm] x y
    set nearest -1
    foreach other [[$iterm getNet] getITerms] {
        set inst [$other getInst]
        if {[[$inst getMaster] getName] ne $::macro_diode_master} continue
        set box [$inst getBBox]
        set dx [expr {max(0, max([$box xMin] - $x, $x - [$box xMax]))}]
        set dy [expr {max(0, max([$box yMin] - $y, $y - [$box yMax]))}]
        set distance [ord::dbu_to_microns [expr {$dx + $dy}]]
        if {$nearest < 0 || $distance < $nearest} {
            set nearest $distance
        }
    }
    return $nearest
}

# Where a new diode starts: for a macro pin, straight out from the macro edge nearest the pin, beyond the
# keep-out; for a gate, on the gate itself.
proc macro_diode_start {iterm kind} {
    lassign [macro_diode_location $iterm] x y
    if {$kind ne "macro"} {
        return [list $x $y]
    }
    set box [[$iterm getInst] getBBox]
    set master [[ord::get_db] findMaster $::macro_diode_master]
    set out [ord::microns_to_dbu [expr {$::macro_diode_keepout + 0.5}]]
    set edges [list \
        [expr {$y - [$box yMin]}] [list $x [expr {[$box yMin] - $out - [$master getHeight]}]] \
        [expr {[$box yMax] - $y}] [list $x [expr {[$box yMax] + $out}]] \
        [expr {$x - [$box xMin]}] [list [expr {[$box xMin] - $out - [$master getWidth]}] $y] \
        [expr {[$box xMax] - $x}] [list [expr {[$box xMax] + $out}] $y]]
    set best ""
    foreach {gap point} $edges {
        if {$best eq "" || $gap < $best} {
            set best $gap
            set start $point
        }
    }
    return $start
}

proc macro_diodes_add {} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::macro_diode_master]
    if {$master eq "NULL"} {
        error "macro_diodes: no master $::macro_diode_master"
    }
    set added {}
    set index 0
    set done [dict create]
    foreach pin [macro_diode_pins] {
        lassign $pin iterm kind
        set key "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        if {[dict exists $done $key]} continue
        dict set done $key 1
        set distance [macro_diode_distance $iterm]
        if {$distance >= 0 && $distance <= $::macro_diode_reach} continue
        set name ${::macro_diode_prefix}_[incr index]
        while {[$block findInst $name] ne "NULL"} {
            set name ${::macro_diode_prefix}_[incr index]
        }
        set inst [odb::dbInst_create $block $master $name]
        $inst setLocation {*}[macro_diode_start $iterm $kind]
        $inst setPlacementStatus PLACED
        [$inst findITerm A] connect [$iterm getNet]
        lappend added $inst
    }
    global_connect
    return $added
}

# Legalises the given cells alone: every other placed cell is locked while the legaliser runs.
proc macro_diodes_legalise {cells} {
    set movable [dict create]
    foreach inst $cells {
        dict set movable [$inst getName] 1
    }
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $movable [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set failed [catch {detailed_placement} message]
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    if {$failed} {
        error "macro_diodes: legalisation failed: $message"
    }
}

proc macro_diodes_report {file} {
    set handle [open $file w]
    puts $handle "# pin kind distance_um (to the nearest diode on its net, -1 for none)"
    set bare 0
    set far 0
    set count 0
    set total 0.0
    set worst 0.0
    foreach pin [macro_diode_pins] {
        lassign $pin iterm kind
        set distance [macro_diode_distance $iterm]
        puts $handle "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] $kind [format %.2f $distance]"
        incr count
        if {$distance < 0} {
            incr bare
            continue
        }
        if {$distance > $::macro_diode_reach} {
            incr far
        }
        set total [expr {$total + $distance}]
        set worst [expr {max($worst, $distance)}]
    }
    close $handle
    set mean [expr {$count > $bare ? $total / ($count - $bare) : 0.0}]
    puts "macro_diodes: $count pins, $bare with no diode on their net, $far with the nearest diode over\
        $::macro_diode_reach um away; nearest diode [format %.2f $mean] um on average,\
        [format %.2f $worst] um at most ($file)"
    return $bare
}
