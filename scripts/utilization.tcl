set results build/flow/results/ihp-sg13g2/palmchat_bf/base
if {[info exists ::env(UTILIZATION_RESULTS)]} {
    set results $::env(UTILIZATION_RESULTS)
}
set floorplan $results/2_floorplan.odb
if {[info exists ::env(UTILIZATION_FLOORPLAN)]} {
    set floorplan $::env(UTILIZATION_FLOORPLAN)
}
set stages {2_floorplan 3_place 4_cts 5_1_grt 5_route 6_final}
set kinds {logic clock repair hold antenna tap decap fill}

# CELL KINDS
# Cells are sorted by the names that the flow's steps give them. Decap and fill (LEF class CORE SPACER) only
# take up what placement left free, so they stay out of the utilization, as they do in the floorplan's sizing.
proc measure {block} {
    set counts [dict create]
    set areas [dict create]
    foreach kind $::kinds {
        dict set counts $kind 0
        dict set areas $kind 0.0
    }
    set macro_area 0.0
    set um2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $um2}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
            continue
        }
        if {![$master isCore]} continue
        set name [$inst getName]
        set type [$master getType]
        if {[string match *decap* [$master getName]]} {
            set kind decap
        } elseif {$type eq "CORE_SPACER"} {
            set kind fill
        } elseif {$type eq "CORE_WELLTAP"} {
            set kind tap
        } elseif {$type eq "CORE_ANTENNACELL" || [string match ANTENNA* $name]} {
            set kind antenna
        } elseif {[regexp {^(clkbuf_|clkload|macro_clock_)} $name]} {
            set kind clock
        } elseif {[regexp {^(fanout|rebuffer|wire|load_slew|split|max_cap|max_length)} $name]} {
            set kind repair
        } elseif {[string match hold* $name]} {
            set kind hold
        } else {
            set kind logic
        }
        dict incr counts $kind
        dict set areas $kind [expr {[dict get $areas $kind] + $area}]
    }
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $um2}]
    set placed [expr {$macro_area}]
    foreach kind {logic clock repair hold antenna tap} {
        set placed [expr {$placed + [dict get $areas $kind]}]
    }
    set utilization [expr {$core_area > 0.0 ? 100.0 * $placed / $core_area : 0.0}]
    return [dict create counts $counts areas $areas macro_area $macro_area core_area $core_area utilization $utilization]
}

# STAGE DATABASES
set measured [dict create]
set missing {}
foreach stage $stages {
    set path $results/$stage.odb
    if {$stage eq "6_final"} {
        set path [file dirname $results]/eco/$stage.odb
    }
    if {![file readable $path]} {
        lappend missing $path
        continue
    }
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    dict set measured $stage [measure [[$db getChip] getBlock]]
    odb::dbDatabase_destroy $db
}
set found [lmap stage $stages { expr {[dict exists $measured $stage] ? $stage : [continue]} }]

# GROWTH TABLES
puts "cell_growth: cells and their area in um2, by kind and stage"
puts [format "%-9s%s" kind [join [lmap stage $found { format "%18s" $stage }] ""]]
foreach kind $kinds {
    set line [format "%-9s" $kind]
    foreach stage $found {
        append line [format "%8d %9.0f" [dict get $measured $stage counts $kind] [dict get $measured $stage areas $kind]]
    }
    puts $line
}
puts [format "%-9s%s" macros [join [lmap stage $found { format "%18.0f" [dict get $measured $stage macro_area] }] ""]]
puts [format "%-9s%s" "util %" [join [lmap stage $found { format "%18.2f" [dict get $measured $stage utilization] }] ""]]

puts "cell_growth: added by each stage"
puts [format "%-9s%s" kind [join [lmap stage [lrange $found 1 end] { format "%18s" $stage }] ""]]
foreach kind $kinds {
    set line [format "%-9s" $kind]
    foreach previous [lrange $found 0 end-1] stage [lrange $found 1 end] {
        set cells [expr {[dict get $measured $stage counts $kind] - [dict get $measured $previous counts $kind]}]
        set area [expr {[dict get $measured $stage areas $kind] - [dict get $measured $previous areas $kind]}]
        append line [format "%8s %9s" [format "%+d" $cells] [format "%+.0f" $area]]
    }
    puts $line
}

# FLOORPLAN UTILIZATION
# The outline was derived for 53% on the floorplan database of the frozen netlist, and the placement checks
# allow 3 points either side. A DEF can stand in for the database, read with the kit's LEFs.
if {![file readable $floorplan]} {
    puts "utilization: cannot read $floorplan"
    puts "utilization FAIL"
    exit 1
}
if {[file extension $floorplan] eq ".def"} {
    set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
    read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
    read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
    foreach lef [glob $kit/sg13g2_sram/lef/RM_IHPSG13_1P_*_c2_bm_bist.lef] {
        read_lef $lef
    }
    read_def $floorplan
} else {
    read_db $floorplan
}
set figures [measure [ord::get_db_block]]
if {[dict get $figures core_area] <= 0.0 || [dict get $figures macro_area] <= 0.0} {
    puts "utilization: $floorplan has no core area or no macros"
    puts "utilization FAIL"
    exit 1
}

set target 53.0
set tolerance 3.0
set cells 0
set cell_area 0.0
foreach kind {logic clock repair hold antenna tap} {
    incr cells [dict get $figures counts $kind]
    set cell_area [expr {$cell_area + [dict get $figures areas $kind]}]
}
set utilization [dict get $figures utilization]
puts [format "utilization: %s, %d cells %.0f um2, macros %.0f um2, core %.0f um2" \
    $floorplan $cells $cell_area [dict get $figures macro_area] [dict get $figures core_area]]
puts [format "utilization %.2f%% at the floorplan against %.1f%% and %.1f points" $utilization $target $tolerance]
if {[dict exists $measured 6_final]} {
    puts [format "utilization %.2f%% on the final database (not judged)" [dict get $measured 6_final utilization]]
}

set failed 0
if {abs($utilization - $target) > $tolerance} {
    set failed 1
}
foreach path $missing {
    puts "utilization: cannot read $path"
    set failed 1
}
if {$failed} {
    puts "utilization FAIL"
    exit 1
}
puts "utilization PASS"
