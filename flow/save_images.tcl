set layout build/flow/results/ihp-sg13g2/palmchat_bf/base/3_3_place_gp.odb
if {[info exists ::env(IMAGE_LAYOUT)]} {
    set layout $::env(IMAGE_LAYOUT)
}
set images build/flow/images
file mkdir $images
read_db $layout

set box [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]

# PLACEMENT
# Supplies are hidden so that the cells, macros and pads show.
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
save_image -area $area -width 800 $images/placement.png

# POWER GRID
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Instances/StdCells/*" visible false
save_image -area $area -width 800 $images/grid.png
