# PAD SUPPLIES
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# IO ROWS
# Rows start behind the 70 um seal ring space and the 70 um bond pads.
make_fake_io_site -name IOLibSite -width 1 -height 180
make_fake_io_site -name IOLibCSite -width 180 -height 180
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset 140

# WEST EDGE, SOUTH TO NORTH
# rx_clk sits in the middle of its bus, and the two supply pairs split the bus in thirds.
place_pads -row IO_WEST \
    u_pad_rx_data_0 u_pad_rx_data_1 u_pad_rx_data_2 u_pad_rx_data_3 u_pad_rx_data_4 u_pad_rx_data_5 \
    u_pad_iovss_w u_pad_iovdd_w \
    u_pad_rx_data_6 u_pad_rx_data_7 \
    u_pad_rx_frame u_pad_rx_clk u_pad_rx_valid \
    u_pad_rx_data_8 u_pad_rx_data_9 \
    u_pad_vdd_w u_pad_vss_w \
    u_pad_rx_data_10 u_pad_rx_data_11 u_pad_rx_data_12 u_pad_rx_data_13 u_pad_rx_data_14 u_pad_rx_data_15

# EAST EDGE, SOUTH TO NORTH
place_pads -row IO_EAST \
    u_pad_tx_data_0 u_pad_tx_data_1 u_pad_tx_data_2 u_pad_tx_data_3 u_pad_tx_data_4 u_pad_tx_data_5 \
    u_pad_iovss_e u_pad_iovdd_e \
    u_pad_tx_data_6 u_pad_tx_data_7 \
    u_pad_tx_frame u_pad_tx_clk u_pad_tx_valid \
    u_pad_tx_data_8 u_pad_tx_data_9 \
    u_pad_vdd_e u_pad_vss_e \
    u_pad_tx_data_10 u_pad_tx_data_11 u_pad_tx_data_12 u_pad_tx_data_13 u_pad_tx_data_14 u_pad_tx_data_15

# NORTH EDGE, WEST TO EAST
# clk_core enters near the middle of the die, where the tree root is placed.
place_pads -row IO_NORTH \
    u_pad_scan_en u_pad_test_mode \
    u_pad_vdd_n0 u_pad_vss_n0 \
    u_pad_rst_n u_pad_clk_core \
    u_pad_iovdd_n u_pad_iovss_n \
    u_pad_vdd_n1 u_pad_vss_n1 \
    u_pad_status_0 u_pad_status_1

# SOUTH EDGE, WEST TO EAST
place_pads -row IO_SOUTH \
    u_pad_ring_clk u_pad_ring_sel \
    u_pad_vdd_s0 u_pad_vss_s0 \
    u_pad_ring_di u_pad_ring_do u_pad_tap_tms \
    u_pad_vdd_s1 u_pad_vss_s1 \
    u_pad_tap_tdi u_pad_tap_tdo

# CORNERS AND FILL
place_corners sg13g2_Corner

place_io_fill -row IO_NORTH sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
place_io_fill -row IO_EAST sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
place_io_fill -row IO_SOUTH sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
place_io_fill -row IO_WEST sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200

connect_by_abutment

# BOND PADS
place_bondpad -bond bondpad_70x70 u_pad_* -offset {5.0 -70.0}

remove_io_rows
