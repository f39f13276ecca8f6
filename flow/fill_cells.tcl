# FILL CELLS
# Plain fill only: the decap cells break M1.b next to some cells.
filler_placement {sg13g2_fill_1 sg13g2_fill_2}
check_placement

# SUPPLY PINS
# Clock, repair and hold buffers and the fill cells were all added after the power grid, so their supply pins
# are joined here, before the router sees them.
global_connect
