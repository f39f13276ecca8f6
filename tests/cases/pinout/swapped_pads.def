# The pads and bond pads of the routed chip, with u_pad_rx_data_4 and u_pad_rx_data_5 swapped. scripts/pinout.tcl must fail on it.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN palmchat_bf ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3172000 3172000 ) ;

COMPONENTS 138 ;
    - IO_BOND_u_pad_clk_core bondpad_70x70 + FIXED ( 1445000 3032000 ) FS ;
    - IO_BOND_u_pad_iovdd_e bondpad_70x70 + FIXED ( 3032000 1109000 ) W ;
    - IO_BOND_u_pad_iovdd_n bondpad_70x70 + FIXED ( 1645000 3032000 ) FS ;
    - IO_BOND_u_pad_iovdd_w bondpad_70x70 + FIXED ( 70000 1109000 ) FW ;
    - IO_BOND_u_pad_iovss_e bondpad_70x70 + FIXED ( 3032000 1001000 ) W ;
    - IO_BOND_u_pad_iovss_n bondpad_70x70 + FIXED ( 1845000 3032000 ) FS ;
    - IO_BOND_u_pad_iovss_w bondpad_70x70 + FIXED ( 70000 1001000 ) FW ;
    - IO_BOND_u_pad_ring_clk bondpad_70x70 + FIXED ( 462000 70000 ) N ;
    - IO_BOND_u_pad_ring_di bondpad_70x70 + FIXED ( 1330000 70000 ) N ;
    - IO_BOND_u_pad_ring_do bondpad_70x70 + FIXED ( 1547000 70000 ) N ;
    - IO_BOND_u_pad_ring_sel bondpad_70x70 + FIXED ( 679000 70000 ) N ;
    - IO_BOND_u_pad_rst_n bondpad_70x70 + FIXED ( 1245000 3032000 ) FS ;
    - IO_BOND_u_pad_rx_clk bondpad_70x70 + FIXED ( 70000 1541000 ) FW ;
    - IO_BOND_u_pad_rx_data_0 bondpad_70x70 + FIXED ( 70000 353000 ) FW ;
    - IO_BOND_u_pad_rx_data_1 bondpad_70x70 + FIXED ( 70000 461000 ) FW ;
    - IO_BOND_u_pad_rx_data_2 bondpad_70x70 + FIXED ( 70000 569000 ) FW ;
    - IO_BOND_u_pad_rx_data_3 bondpad_70x70 + FIXED ( 70000 677000 ) FW ;
    - IO_BOND_u_pad_rx_data_4 bondpad_70x70 + FIXED ( 70000 893000 ) FW ;
    - IO_BOND_u_pad_rx_data_5 bondpad_70x70 + FIXED ( 70000 785000 ) FW ;
    - IO_BOND_u_pad_rx_data_6 bondpad_70x70 + FIXED ( 70000 1217000 ) FW ;
    - IO_BOND_u_pad_rx_data_7 bondpad_70x70 + FIXED ( 70000 1325000 ) FW ;
    - IO_BOND_u_pad_rx_data_8 bondpad_70x70 + FIXED ( 70000 1757000 ) FW ;
    - IO_BOND_u_pad_rx_data_9 bondpad_70x70 + FIXED ( 70000 1865000 ) FW ;
    - IO_BOND_u_pad_rx_data_10 bondpad_70x70 + FIXED ( 70000 2189000 ) FW ;
    - IO_BOND_u_pad_rx_data_11 bondpad_70x70 + FIXED ( 70000 2297000 ) FW ;
    - IO_BOND_u_pad_rx_data_12 bondpad_70x70 + FIXED ( 70000 2405000 ) FW ;
    - IO_BOND_u_pad_rx_data_13 bondpad_70x70 + FIXED ( 70000 2513000 ) FW ;
    - IO_BOND_u_pad_rx_data_14 bondpad_70x70 + FIXED ( 70000 2621000 ) FW ;
    - IO_BOND_u_pad_rx_data_15 bondpad_70x70 + FIXED ( 70000 2729000 ) FW ;
    - IO_BOND_u_pad_rx_frame bondpad_70x70 + FIXED ( 70000 1433000 ) FW ;
    - IO_BOND_u_pad_rx_valid bondpad_70x70 + FIXED ( 70000 1649000 ) FW ;
    - IO_BOND_u_pad_scan_en bondpad_70x70 + FIXED ( 445000 3032000 ) FS ;
    - IO_BOND_u_pad_status_0 bondpad_70x70 + FIXED ( 2445000 3032000 ) FS ;
    - IO_BOND_u_pad_status_1 bondpad_70x70 + FIXED ( 2645000 3032000 ) FS ;
    - IO_BOND_u_pad_tap_tdi bondpad_70x70 + FIXED ( 2415000 70000 ) N ;
    - IO_BOND_u_pad_tap_tdo bondpad_70x70 + FIXED ( 2632000 70000 ) N ;
    - IO_BOND_u_pad_tap_tms bondpad_70x70 + FIXED ( 1764000 70000 ) N ;
    - IO_BOND_u_pad_test_mode bondpad_70x70 + FIXED ( 645000 3032000 ) FS ;
    - IO_BOND_u_pad_tx_clk bondpad_70x70 + FIXED ( 3032000 1541000 ) W ;
    - IO_BOND_u_pad_tx_data_0 bondpad_70x70 + FIXED ( 3032000 353000 ) W ;
    - IO_BOND_u_pad_tx_data_1 bondpad_70x70 + FIXED ( 3032000 461000 ) W ;
    - IO_BOND_u_pad_tx_data_2 bondpad_70x70 + FIXED ( 3032000 569000 ) W ;
    - IO_BOND_u_pad_tx_data_3 bondpad_70x70 + FIXED ( 3032000 677000 ) W ;
    - IO_BOND_u_pad_tx_data_4 bondpad_70x70 + FIXED ( 3032000 785000 ) W ;
    - IO_BOND_u_pad_tx_data_5 bondpad_70x70 + FIXED ( 3032000 893000 ) W ;
    - IO_BOND_u_pad_tx_data_6 bondpad_70x70 + FIXED ( 3032000 1217000 ) W ;
    - IO_BOND_u_pad_tx_data_7 bondpad_70x70 + FIXED ( 3032000 1325000 ) W ;
    - IO_BOND_u_pad_tx_data_8 bondpad_70x70 + FIXED ( 3032000 1757000 ) W ;
    - IO_BOND_u_pad_tx_data_9 bondpad_70x70 + FIXED ( 3032000 1865000 ) W ;
    - IO_BOND_u_pad_tx_data_10 bondpad_70x70 + FIXED ( 3032000 2189000 ) W ;
    - IO_BOND_u_pad_tx_data_11 bondpad_70x70 + FIXED ( 3032000 2297000 ) W ;
    - IO_BOND_u_pad_tx_data_12 bondpad_70x70 + FIXED ( 3032000 2405000 ) W ;
    - IO_BOND_u_pad_tx_data_13 bondpad_70x70 + FIXED ( 3032000 2513000 ) W ;
    - IO_BOND_u_pad_tx_data_14 bondpad_70x70 + FIXED ( 3032000 2621000 ) W ;
    - IO_BOND_u_pad_tx_data_15 bondpad_70x70 + FIXED ( 3032000 2729000 ) W ;
    - IO_BOND_u_pad_tx_frame bondpad_70x70 + FIXED ( 3032000 1433000 ) W ;
    - IO_BOND_u_pad_tx_valid bondpad_70x70 + FIXED ( 3032000 1649000 ) W ;
    - IO_BOND_u_pad_vdd_e bondpad_70x70 + FIXED ( 3032000 1973000 ) W ;
    - IO_BOND_u_pad_vdd_n0 bondpad_70x70 + FIXED ( 845000 3032000 ) FS ;
    - IO_BOND_u_pad_vdd_n1 bondpad_70x70 + FIXED ( 2045000 3032000 ) FS ;
    - IO_BOND_u_pad_vdd_s0 bondpad_70x70 + FIXED ( 896000 70000 ) N ;
    - IO_BOND_u_pad_vdd_s1 bondpad_70x70 + FIXED ( 1981000 70000 ) N ;
    - IO_BOND_u_pad_vdd_w bondpad_70x70 + FIXED ( 70000 1973000 ) FW ;
    - IO_BOND_u_pad_vss_e bondpad_70x70 + FIXED ( 3032000 2081000 ) W ;
    - IO_BOND_u_pad_vss_n0 bondpad_70x70 + FIXED ( 1045000 3032000 ) FS ;
    - IO_BOND_u_pad_vss_n1 bondpad_70x70 + FIXED ( 2245000 3032000 ) FS ;
    - IO_BOND_u_pad_vss_s0 bondpad_70x70 + FIXED ( 1113000 70000 ) N ;
    - IO_BOND_u_pad_vss_s1 bondpad_70x70 + FIXED ( 2198000 70000 ) N ;
    - IO_BOND_u_pad_vss_w bondpad_70x70 + FIXED ( 70000 2081000 ) FW ;
    - u_pad_clk_core sg13g2_IOPadIn + FIXED ( 1440000 2852000 ) FS ;
    - u_pad_iovdd_e sg13g2_IOPadIOVdd + FIXED ( 2852000 1104000 ) W ;
    - u_pad_iovdd_n sg13g2_IOPadIOVdd + FIXED ( 1640000 2852000 ) FS ;
    - u_pad_iovdd_w sg13g2_IOPadIOVdd + FIXED ( 140000 1104000 ) FW ;
    - u_pad_iovss_e sg13g2_IOPadIOVss + FIXED ( 2852000 996000 ) W ;
    - u_pad_iovss_n sg13g2_IOPadIOVss + FIXED ( 1840000 2852000 ) FS ;
    - u_pad_iovss_w sg13g2_IOPadIOVss + FIXED ( 140000 996000 ) FW ;
    - u_pad_ring_clk sg13g2_IOPadIn + FIXED ( 457000 140000 ) N ;
    - u_pad_ring_di sg13g2_IOPadIn + FIXED ( 1325000 140000 ) N ;
    - u_pad_ring_do sg13g2_IOPadOut16mA + FIXED ( 1542000 140000 ) N ;
    - u_pad_ring_sel sg13g2_IOPadIn + FIXED ( 674000 140000 ) N ;
    - u_pad_rst_n sg13g2_IOPadIn + FIXED ( 1240000 2852000 ) FS ;
    - u_pad_rx_clk sg13g2_IOPadIn + FIXED ( 140000 1536000 ) FW ;
    - u_pad_rx_data_0 sg13g2_IOPadIn + FIXED ( 140000 348000 ) FW ;
    - u_pad_rx_data_1 sg13g2_IOPadIn + FIXED ( 140000 456000 ) FW ;
    - u_pad_rx_data_2 sg13g2_IOPadIn + FIXED ( 140000 564000 ) FW ;
    - u_pad_rx_data_3 sg13g2_IOPadIn + FIXED ( 140000 672000 ) FW ;
    - u_pad_rx_data_4 sg13g2_IOPadIn + FIXED ( 140000 888000 ) FW ;
    - u_pad_rx_data_5 sg13g2_IOPadIn + FIXED ( 140000 780000 ) FW ;
    - u_pad_rx_data_6 sg13g2_IOPadIn + FIXED ( 140000 1212000 ) FW ;
    - u_pad_rx_data_7 sg13g2_IOPadIn + FIXED ( 140000 1320000 ) FW ;
    - u_pad_rx_data_8 sg13g2_IOPadIn + FIXED ( 140000 1752000 ) FW ;
    - u_pad_rx_data_9 sg13g2_IOPadIn + FIXED ( 140000 1860000 ) FW ;
    - u_pad_rx_data_10 sg13g2_IOPadIn + FIXED ( 140000 2184000 ) FW ;
    - u_pad_rx_data_11 sg13g2_IOPadIn + FIXED ( 140000 2292000 ) FW ;
    - u_pad_rx_data_12 sg13g2_IOPadIn + FIXED ( 140000 2400000 ) FW ;
    - u_pad_rx_data_13 sg13g2_IOPadIn + FIXED ( 140000 2508000 ) FW ;
    - u_pad_rx_data_14 sg13g2_IOPadIn + FIXED ( 140000 2616000 ) FW ;
    - u_pad_rx_data_15 sg13g2_IOPadIn + FIXED ( 140000 2724000 ) FW ;
    - u_pad_rx_frame sg13g2_IOPadIn + FIXED ( 140000 1428000 ) FW ;
    - u_pad_rx_valid sg13g2_IOPadIn + FIXED ( 140000 1644000 ) FW ;
    - u_pad_scan_en sg13g2_IOPadIn + FIXED ( 440000 2852000 ) FS ;
    - u_pad_status_0 sg13g2_IOPadOut16mA + FIXED ( 2440000 2852000 ) FS ;
    - u_pad_status_1 sg13g2_IOPadOut16mA + FIXED ( 2640000 2852000 ) FS ;
    - u_pad_tap_tdi sg13g2_IOPadIn + FIXED ( 2410000 140000 ) N ;
    - u_pad_tap_tdo sg13g2_IOPadTriOut16mA + FIXED ( 2627000 140000 ) N ;
    - u_pad_tap_tms sg13g2_IOPadIn + FIXED ( 1759000 140000 ) N ;
    - u_pad_test_mode sg13g2_IOPadIn + FIXED ( 640000 2852000 ) FS ;
    - u_pad_tx_clk sg13g2_IOPadOut16mA + FIXED ( 2852000 1536000 ) W ;
    - u_pad_tx_data_0 sg13g2_IOPadOut16mA + FIXED ( 2852000 348000 ) W ;
    - u_pad_tx_data_1 sg13g2_IOPadOut16mA + FIXED ( 2852000 456000 ) W ;
    - u_pad_tx_data_2 sg13g2_IOPadOut16mA + FIXED ( 2852000 564000 ) W ;
    - u_pad_tx_data_3 sg13g2_IOPadOut16mA + FIXED ( 2852000 672000 ) W ;
    - u_pad_tx_data_4 sg13g2_IOPadOut16mA + FIXED ( 2852000 780000 ) W ;
    - u_pad_tx_data_5 sg13g2_IOPadOut16mA + FIXED ( 2852000 888000 ) W ;
    - u_pad_tx_data_6 sg13g2_IOPadOut16mA + FIXED ( 2852000 1212000 ) W ;
    - u_pad_tx_data_7 sg13g2_IOPadOut16mA + FIXED ( 2852000 1320000 ) W ;
    - u_pad_tx_data_8 sg13g2_IOPadOut16mA + FIXED ( 2852000 1752000 ) W ;
    - u_pad_tx_data_9 sg13g2_IOPadOut16mA + FIXED ( 2852000 1860000 ) W ;
    - u_pad_tx_data_10 sg13g2_IOPadOut16mA + FIXED ( 2852000 2184000 ) W ;
    - u_pad_tx_data_11 sg13g2_IOPadOut16mA + FIXED ( 2852000 2292000 ) W ;
    - u_pad_tx_data_12 sg13g2_IOPadOut16mA + FIXED ( 2852000 2400000 ) W ;
    - u_pad_tx_data_13 sg13g2_IOPadOut16mA + FIXED ( 2852000 2508000 ) W ;
    - u_pad_tx_data_14 sg13g2_IOPadOut16mA + FIXED ( 2852000 2616000 ) W ;
    - u_pad_tx_data_15 sg13g2_IOPadOut16mA + FIXED ( 2852000 2724000 ) W ;
    - u_pad_tx_frame sg13g2_IOPadOut16mA + FIXED ( 2852000 1428000 ) W ;
    - u_pad_tx_valid sg13g2_IOPadOut16mA + FIXED ( 2852000 1644000 ) W ;
    - u_pad_vdd_e sg13g2_IOPadVdd + FIXED ( 2852000 1968000 ) W ;
    - u_pad_vdd_n0 sg13g2_IOPadVdd + FIXED ( 840000 2852000 ) FS ;
    - u_pad_vdd_n1 sg13g2_IOPadVdd + FIXED ( 2040000 2852000 ) FS ;
    - u_pad_vdd_s0 sg13g2_IOPadVdd + FIXED ( 891000 140000 ) N ;
    - u_pad_vdd_s1 sg13g2_IOPadVdd + FIXED ( 1976000 140000 ) N ;
    - u_pad_vdd_w sg13g2_IOPadVdd + FIXED ( 140000 1968000 ) FW ;
    - u_pad_vss_e sg13g2_IOPadVss + FIXED ( 2852000 2076000 ) W ;
    - u_pad_vss_n0 sg13g2_IOPadVss + FIXED ( 1040000 2852000 ) FS ;
    - u_pad_vss_n1 sg13g2_IOPadVss + FIXED ( 2240000 2852000 ) FS ;
    - u_pad_vss_s0 sg13g2_IOPadVss + FIXED ( 1108000 140000 ) N ;
    - u_pad_vss_s1 sg13g2_IOPadVss + FIXED ( 2193000 140000 ) N ;
    - u_pad_vss_w sg13g2_IOPadVss + FIXED ( 140000 2076000 ) FW ;
END COMPONENTS

PINS 51 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL ;
    - ring_clk + NET ring_clk + DIRECTION INPUT + USE SIGNAL ;
    - ring_di + NET ring_di + DIRECTION INPUT + USE SIGNAL ;
    - ring_do + NET ring_do + DIRECTION OUTPUT + USE SIGNAL ;
    - ring_sel + NET ring_sel + DIRECTION INPUT + USE SIGNAL ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL ;
    - rx_clk + NET rx_clk + DIRECTION INPUT + USE SIGNAL ;
    - rx_data[0] + NET rx_data[0] + DIRECTION INPUT + USE SIGNAL ;
    - rx_data[10] + NET rx_data[10] + DIRECTION INPUT + USE SIGNAL ;
    - rx_data[11] + NET rx_data[11] + DIRECTION INPUT + USE SIGNAL ;
    - rx_data[12] + NET rx_data[12] + DIRECTION INPUT + USE SIGNAL ;
    - rx_data[13] + NET rx_data[13] + DIRECTION INPUT + USE SIGNAL ;
    - rx_data[14] + NET rx_data[14] + DIRECTION INPUT + USE SIGNAL ;
    - rx_data[15] + NET rx_data[15] + DIRECTION INPUT + USE SIGNAL ;
    - rx_data[1] + NET rx_data[1] + DIRECTION INPUT + USE SIGNAL ;
    - rx_data[2] + NET rx_data[2] + DIRECTION INPUT + USE SIGNAL ;
    - rx_data[3] + NET rx_data[3] + DIRECTION INPUT + USE SIGNAL ;
    - rx_data[4] + NET rx_data[4] + DIRECTION INPUT + USE SIGNAL ;
    - rx_data[5] + NET rx_data[5] + DIRECTION INPUT + USE SIGNAL ;
    - rx_data[6] + NET rx_data[6] + DIRECTION INPUT + USE SIGNAL ;
    - rx_data[7] + NET rx_data[7] + DIRECTION INPUT + USE SIGNAL ;
    - rx_data[8] + NET rx_data[8] + DIRECTION INPUT + USE SIGNAL ;
    - rx_data[9] + NET rx_data[9] + DIRECTION INPUT + USE SIGNAL ;
    - rx_frame + NET rx_frame + DIRECTION INPUT + USE SIGNAL ;
    - rx_valid + NET rx_valid + DIRECTION INPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - status[0] + NET status[0] + DIRECTION OUTPUT + USE SIGNAL ;
    - status[1] + NET status[1] + DIRECTION OUTPUT + USE SIGNAL ;
    - tap_tdi + NET tap_tdi + DIRECTION INPUT + USE SIGNAL ;
    - tap_tdo + NET tap_tdo + DIRECTION OUTPUT + USE SIGNAL ;
    - tap_tms + NET tap_tms + DIRECTION INPUT + USE SIGNAL ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL ;
    - tx_clk + NET tx_clk + DIRECTION OUTPUT + USE SIGNAL ;
    - tx_data[0] + NET tx_data[0] + DIRECTION OUTPUT + USE SIGNAL ;
    - tx_data[10] + NET tx_data[10] + DIRECTION OUTPUT + USE SIGNAL ;
    - tx_data[11] + NET tx_data[11] + DIRECTION OUTPUT + USE SIGNAL ;
    - tx_data[12] + NET tx_data[12] + DIRECTION OUTPUT + USE SIGNAL ;
    - tx_data[13] + NET tx_data[13] + DIRECTION OUTPUT + USE SIGNAL ;
    - tx_data[14] + NET tx_data[14] + DIRECTION OUTPUT + USE SIGNAL ;
    - tx_data[15] + NET tx_data[15] + DIRECTION OUTPUT + USE SIGNAL ;
    - tx_data[1] + NET tx_data[1] + DIRECTION OUTPUT + USE SIGNAL ;
    - tx_data[2] + NET tx_data[2] + DIRECTION OUTPUT + USE SIGNAL ;
    - tx_data[3] + NET tx_data[3] + DIRECTION OUTPUT + USE SIGNAL ;
    - tx_data[4] + NET tx_data[4] + DIRECTION OUTPUT + USE SIGNAL ;
    - tx_data[5] + NET tx_data[5] + DIRECTION OUTPUT + USE SIGNAL ;
    - tx_data[6] + NET tx_data[6] + DIRECTION OUTPUT + USE SIGNAL ;
    - tx_data[7] + NET tx_data[7] + DIRECTION OUTPUT + USE SIGNAL ;
    - tx_data[8] + NET tx_data[8] + DIRECTION OUTPUT + USE SIGNAL ;
    - tx_data[9] + NET tx_data[9] + DIRECTION OUTPUT + USE SIGNAL ;
    - tx_frame + NET tx_frame + DIRECTION OUTPUT + USE SIGNAL ;
    - tx_valid + NET tx_valid + DIRECTION OUTPUT + USE SIGNAL ;
END PINS

NETS 51 ;
    - clk_core ( PIN clk_core ) ( IO_BOND_u_pad_clk_core pad ) ( u_pad_clk_core pad ) ;
    - ring_clk ( PIN ring_clk ) ( IO_BOND_u_pad_ring_clk pad ) ( u_pad_ring_clk pad ) ;
    - ring_di ( PIN ring_di ) ( IO_BOND_u_pad_ring_di pad ) ( u_pad_ring_di pad ) ;
    - ring_do ( PIN ring_do ) ( IO_BOND_u_pad_ring_do pad ) ( u_pad_ring_do pad ) ;
    - ring_sel ( PIN ring_sel ) ( IO_BOND_u_pad_ring_sel pad ) ( u_pad_ring_sel pad ) ;
    - rst_n ( PIN rst_n ) ( IO_BOND_u_pad_rst_n pad ) ( u_pad_rst_n pad ) ;
    - rx_clk ( PIN rx_clk ) ( IO_BOND_u_pad_rx_clk pad ) ( u_pad_rx_clk pad ) ;
    - rx_data[0] ( PIN rx_data[0] ) ( IO_BOND_u_pad_rx_data_0 pad ) ( u_pad_rx_data_0 pad ) ;
    - rx_data[10] ( PIN rx_data[10] ) ( IO_BOND_u_pad_rx_data_10 pad ) ( u_pad_rx_data_10 pad ) ;
    - rx_data[11] ( PIN rx_data[11] ) ( IO_BOND_u_pad_rx_data_11 pad ) ( u_pad_rx_data_11 pad ) ;
    - rx_data[12] ( PIN rx_data[12] ) ( IO_BOND_u_pad_rx_data_12 pad ) ( u_pad_rx_data_12 pad ) ;
    - rx_data[13] ( PIN rx_data[13] ) ( IO_BOND_u_pad_rx_data_13 pad ) ( u_pad_rx_data_13 pad ) ;
    - rx_data[14] ( PIN rx_data[14] ) ( IO_BOND_u_pad_rx_data_14 pad ) ( u_pad_rx_data_14 pad ) ;
    - rx_data[15] ( PIN rx_data[15] ) ( IO_BOND_u_pad_rx_data_15 pad ) ( u_pad_rx_data_15 pad ) ;
    - rx_data[1] ( PIN rx_data[1] ) ( IO_BOND_u_pad_rx_data_1 pad ) ( u_pad_rx_data_1 pad ) ;
    - rx_data[2] ( PIN rx_data[2] ) ( IO_BOND_u_pad_rx_data_2 pad ) ( u_pad_rx_data_2 pad ) ;
    - rx_data[3] ( PIN rx_data[3] ) ( IO_BOND_u_pad_rx_data_3 pad ) ( u_pad_rx_data_3 pad ) ;
    - rx_data[4] ( PIN rx_data[4] ) ( IO_BOND_u_pad_rx_data_4 pad ) ( u_pad_rx_data_4 pad ) ;
    - rx_data[5] ( PIN rx_data[5] ) ( IO_BOND_u_pad_rx_data_5 pad ) ( u_pad_rx_data_5 pad ) ;
    - rx_data[6] ( PIN rx_data[6] ) ( IO_BOND_u_pad_rx_data_6 pad ) ( u_pad_rx_data_6 pad ) ;
    - rx_data[7] ( PIN rx_data[7] ) ( IO_BOND_u_pad_rx_data_7 pad ) ( u_pad_rx_data_7 pad ) ;
    - rx_data[8] ( PIN rx_data[8] ) ( IO_BOND_u_pad_rx_data_8 pad ) ( u_pad_rx_data_8 pad ) ;
    - rx_data[9] ( PIN rx_data[9] ) ( IO_BOND_u_pad_rx_data_9 pad ) ( u_pad_rx_data_9 pad ) ;
    - rx_frame ( PIN rx_frame ) ( IO_BOND_u_pad_rx_frame pad ) ( u_pad_rx_frame pad ) ;
    - rx_valid ( PIN rx_valid ) ( IO_BOND_u_pad_rx_valid pad ) ( u_pad_rx_valid pad ) ;
    - scan_en ( PIN scan_en ) ( IO_BOND_u_pad_scan_en pad ) ( u_pad_scan_en pad ) ;
    - status[0] ( PIN status[0] ) ( IO_BOND_u_pad_status_0 pad ) ( u_pad_status_0 pad ) ;
    - status[1] ( PIN status[1] ) ( IO_BOND_u_pad_status_1 pad ) ( u_pad_status_1 pad ) ;
    - tap_tdi ( PIN tap_tdi ) ( IO_BOND_u_pad_tap_tdi pad ) ( u_pad_tap_tdi pad ) ;
    - tap_tdo ( PIN tap_tdo ) ( IO_BOND_u_pad_tap_tdo pad ) ( u_pad_tap_tdo pad ) ;
    - tap_tms ( PIN tap_tms ) ( IO_BOND_u_pad_tap_tms pad ) ( u_pad_tap_tms pad ) ;
    - test_mode ( PIN test_mode ) ( IO_BOND_u_pad_test_mode pad ) ( u_pad_test_mode pad ) ;
    - tx_clk ( PIN tx_clk ) ( IO_BOND_u_pad_tx_clk pad ) ( u_pad_tx_clk pad ) ;
    - tx_data[0] ( PIN tx_data[0] ) ( IO_BOND_u_pad_tx_data_0 pad ) ( u_pad_tx_data_0 pad ) ;
    - tx_data[10] ( PIN tx_data[10] ) ( IO_BOND_u_pad_tx_data_10 pad ) ( u_pad_tx_data_10 pad ) ;
    - tx_data[11] ( PIN tx_data[11] ) ( IO_BOND_u_pad_tx_data_11 pad ) ( u_pad_tx_data_11 pad ) ;
    - tx_data[12] ( PIN tx_data[12] ) ( IO_BOND_u_pad_tx_data_12 pad ) ( u_pad_tx_data_12 pad ) ;
    - tx_data[13] ( PIN tx_data[13] ) ( IO_BOND_u_pad_tx_data_13 pad ) ( u_pad_tx_data_13 pad ) ;
    - tx_data[14] ( PIN tx_data[14] ) ( IO_BOND_u_pad_tx_data_14 pad ) ( u_pad_tx_data_14 pad ) ;
    - tx_data[15] ( PIN tx_data[15] ) ( IO_BOND_u_pad_tx_data_15 pad ) ( u_pad_tx_data_15 pad ) ;
    - tx_data[1] ( PIN tx_data[1] ) ( IO_BOND_u_pad_tx_data_1 pad ) ( u_pad_tx_data_1 pad ) ;
    - tx_data[2] ( PIN tx_data[2] ) ( IO_BOND_u_pad_tx_data_2 pad ) ( u_pad_tx_data_2 pad ) ;
    - tx_data[3] ( PIN tx_data[3] ) ( IO_BOND_u_pad_tx_data_3 pad ) ( u_pad_tx_data_3 pad ) ;
    - tx_data[4] ( PIN tx_data[4] ) ( IO_BOND_u_pad_tx_data_4 pad ) ( u_pad_tx_data_4 pad ) ;
    - tx_data[5] ( PIN tx_data[5] ) ( IO_BOND_u_pad_tx_data_5 pad ) ( u_pad_tx_data_5 pad ) ;
    - tx_data[6] ( PIN tx_data[6] ) ( IO_BOND_u_pad_tx_data_6 pad ) ( u_pad_tx_data_6 pad ) ;
    - tx_data[7] ( PIN tx_data[7] ) ( IO_BOND_u_pad_tx_data_7 pad ) ( u_pad_tx_data_7 pad ) ;
    - tx_data[8] ( PIN tx_data[8] ) ( IO_BOND_u_pad_tx_data_8 pad ) ( u_pad_tx_data_8 pad ) ;
    - tx_data[9] ( PIN tx_data[9] ) ( IO_BOND_u_pad_tx_data_9 pad ) ( u_pad_tx_data_9 pad ) ;
    - tx_frame ( PIN tx_frame ) ( IO_BOND_u_pad_tx_frame pad ) ( u_pad_tx_frame pad ) ;
    - tx_valid ( PIN tx_valid ) ( IO_BOND_u_pad_tx_valid pad ) ( u_pad_tx_valid pad ) ;
END NETS

END DESIGN
