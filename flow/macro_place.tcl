# CORE OUTLINE
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]

# MACRO SIZES
set db [ord::get_db]
set wide [$db findMaster RM_IHPSG13_1P_512x64_c2_bm_bist]
set narrow [$db findMaster RM_IHPSG13_1P_512x32_c2_bm_bist]
set gain [$db findMaster RM_IHPSG13_1P_256x16_c2_bm_bist]
set wide_width [ord::dbu_to_microns [$wide getWidth]]
set narrow_width [ord::dbu_to_microns [$narrow getWidth]]
set row_height [ord::dbu_to_microns [$wide getHeight]]
set gain_height [ord::dbu_to_microns [$gain getHeight]]

# ROW GEOMETRY
# The outer rows sit on the core edge. Each faces a 100 um register channel at the back of its inner row,
# and the weights rows leave a 150 um spine between their pin edges for the apply path.
set gap 80.0
set channel 100.0
set spine 150.0
set row_left [expr {$core_left + ($core_right - $core_left - 2 * $wide_width - $narrow_width - 2 * $gap) / 2.0}]
set middle [expr {($core_bottom + $core_top) / 2.0}]

set n1_y [expr {$core_top - $row_height}]
set n2_y [expr {$n1_y - $channel - $row_height}]
set s1_y $core_bottom
set s2_y [expr {$s1_y + $row_height + $channel}]
set left_y [expr {$middle + $spine / 2.0}]
set right_y [expr {$middle - $spine / 2.0 - $row_height}]

set slot0 $row_left
set slot1 [expr {$slot0 + $wide_width + $gap}]
set slot2 [expr {$slot1 + $wide_width + $gap}]
set weights_x [expr {($core_left + $core_right - $wide_width) / 2.0}]

# PLACEMENT
# Rows in the north half face their pins down (R0), rows in the south half face them up (MX).
# The gain macro is shorter than its row, so its pin edge is lined up with the others.
set placements [list \
    *u_noise_covariance.macros_0_*  $slot0 $n1_y R0 \
    *u_noise_covariance.macros_1_*  $slot1 $n1_y R0 \
    *u_steering.steer_0_*           $slot2 $n1_y R0 \
    *u_noise_covariance.macros_2_*  $slot0 $n2_y R0 \
    *u_noise_covariance.macros_3_*  $slot1 $n2_y R0 \
    *u_steering.steer_1_*           $slot2 $n2_y R0 \
    *u_weights.weights_left.*       $weights_x $left_y R0 \
    *u_weights.weights_right.*      $weights_x $right_y MX \
    *u_noisy_covariance.macros_2_*  $slot0 $s2_y MX \
    *u_noisy_covariance.macros_3_*  $slot1 $s2_y MX \
    *u_gains.gains.*                $slot2 [expr {$s2_y + $row_height - $gain_height}] MX \
    *u_noisy_covariance.macros_0_*  $slot0 $s1_y MX \
    *u_noisy_covariance.macros_1_*  $slot1 $s1_y MX \
    *u_steering.steer_2_*           $slot2 $s1_y MX]

# Flat instance names carry escaped brackets. They are matched as plain text with the brackets as underscores.
proc plain_name {inst} {
    return [string map {\\ "" [ _ ] _} [$inst getName]]
}

set placed {}
foreach {pattern x y orientation} $placements {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [plain_name $inst]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 910 "macro pattern $pattern matches [llength $found] instances"
    }
    set inst [lindex $found 0]

    # Snap to the site width and the track pitch.
    set x [expr {round($x / 0.48) * 0.48}]
    set y [expr {round($y / 0.42) * 0.42}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    lappend placed $inst
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && $inst ni $placed} {
        utl::error FLW 911 "macro [$inst getName] has no place in the floorplan"
    }
}

# HALOS
# Standard cells keep 10 um from every macro edge, which leaves room for pin access on the pin edge.
set halo 10.0
foreach inst $placed {
    set box [$inst getBBox]
    set margin [ord::microns_to_dbu $halo]
    odb::dbBlockage_create $block [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
}

# BUS GAPS
# Logic placed in the gaps would block the buses at their mouths, so global placement keeps out of them.
# Repair buffers may still land there.
foreach y [list $n1_y $n2_y $s2_y $s1_y] {
    foreach x [list [expr {$slot0 + $wide_width}] [expr {$slot1 + $wide_width}]] {
        set blockage [odb::dbBlockage_create $block [ord::microns_to_dbu [expr {$x + $halo}]] \
            [ord::microns_to_dbu $y] [ord::microns_to_dbu [expr {$x + $gap - $halo}]] \
            [ord::microns_to_dbu [expr {$y + $row_height}]]]
        $blockage setSoft
    }
}
