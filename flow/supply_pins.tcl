# SUPPLY PINS
# Clock, repair and hold buffers, antenna diodes and fill cells are all added after the power grid, so their
# supply pins are joined to the grid here, once before detailed routing and once after the fill.
global_connect
