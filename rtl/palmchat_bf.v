// Palmchat-BF chip top: the 69-pad ring around the core.

module palmchat_bf (
    input         rx_clk,
    input         rx_frame,
    input         rx_valid,
    input  [15:0] rx_data,
    output        tx_clk,
    output        tx_frame,
    output        tx_valid,
    output [15:0] tx_data,
    input         clk_core,
    input         rst_n,
    input         scan_en,
    input         test_mode,
    output [1:0]  status,
    input         ring_clk,
    input         ring_sel,
    input         ring_di,
    output        ring_do,
    input         tap_tms,
    input         tap_tdi,
    output        tap_tdo
);

    // CORE SIDE OF THE PADS
    wire        core_rx_clk;
    wire        core_rx_frame;
    wire        core_rx_valid;
    wire [15:0] core_rx_data;
    wire        core_tx_clk;
    wire        core_tx_frame;
    wire        core_tx_valid;
    wire [15:0] core_tx_data;
    wire        core_clk_core;
    wire        core_rst_n;
    wire        core_scan_en;
    wire        core_test_mode;
    wire [1:0]  core_status;
    wire        core_ring_clk;
    wire        core_ring_sel;
    wire        core_ring_di;
    wire        core_ring_do;
    wire        core_tap_tms;
    wire        core_tap_tdi;
    wire        core_tap_tdo;
    wire        core_tap_tdo_en;

    // INPUT PADS
    sg13g2_IOPadIn u_pad_rx_clk (.pad(rx_clk), .p2c(core_rx_clk));
    sg13g2_IOPadIn u_pad_rx_frame (.pad(rx_frame), .p2c(core_rx_frame));
    sg13g2_IOPadIn u_pad_rx_valid (.pad(rx_valid), .p2c(core_rx_valid));
    sg13g2_IOPadIn u_pad_rx_data_0 (.pad(rx_data[0]), .p2c(core_rx_data[0]));
    sg13g2_IOPadIn u_pad_rx_data_1 (.pad(rx_data[1]), .p2c(core_rx_data[1]));
    sg13g2_IOPadIn u_pad_rx_data_2 (.pad(rx_data[2]), .p2c(core_rx_data[2]));
    sg13g2_IOPadIn u_pad_rx_data_3 (.pad(rx_data[3]), .p2c(core_rx_data[3]));
    sg13g2_IOPadIn u_pad_rx_data_4 (.pad(rx_data[4]), .p2c(core_rx_data[4]));
    sg13g2_IOPadIn u_pad_rx_data_5 (.pad(rx_data[5]), .p2c(core_rx_data[5]));
    sg13g2_IOPadIn u_pad_rx_data_6 (.pad(rx_data[6]), .p2c(core_rx_data[6]));
    sg13g2_IOPadIn u_pad_rx_data_7 (.pad(rx_data[7]), .p2c(core_rx_data[7]));
    sg13g2_IOPadIn u_pad_rx_data_8 (.pad(rx_data[8]), .p2c(core_rx_data[8]));
    sg13g2_IOPadIn u_pad_rx_data_9 (.pad(rx_data[9]), .p2c(core_rx_data[9]));
    sg13g2_IOPadIn u_pad_rx_data_10 (.pad(rx_data[10]), .p2c(core_rx_data[10]));
    sg13g2_IOPadIn u_pad_rx_data_11 (.pad(rx_data[11]), .p2c(core_rx_data[11]));
    sg13g2_IOPadIn u_pad_rx_data_12 (.pad(rx_data[12]), .p2c(core_rx_data[12]));
    sg13g2_IOPadIn u_pad_rx_data_13 (.pad(rx_data[13]), .p2c(core_rx_data[13]));
    sg13g2_IOPadIn u_pad_rx_data_14 (.pad(rx_data[14]), .p2c(core_rx_data[14]));
    sg13g2_IOPadIn u_pad_rx_data_15 (.pad(rx_data[15]), .p2c(core_rx_data[15]));
    sg13g2_IOPadIn u_pad_clk_core (.pad(clk_core), .p2c(core_clk_core));
    sg13g2_IOPadIn u_pad_rst_n (.pad(rst_n), .p2c(core_rst_n));
    // Nothing in the RTL reads scan_en: the flow joins it to the scan flops, so keep its pad through synthesis.
    (* keep *) sg13g2_IOPadIn u_pad_scan_en (.pad(scan_en), .p2c(core_scan_en));
    sg13g2_IOPadIn u_pad_test_mode (.pad(test_mode), .p2c(core_test_mode));
    sg13g2_IOPadIn u_pad_ring_clk (.pad(ring_clk), .p2c(core_ring_clk));
    sg13g2_IOPadIn u_pad_ring_sel (.pad(ring_sel), .p2c(core_ring_sel));
    sg13g2_IOPadIn u_pad_ring_di (.pad(ring_di), .p2c(core_ring_di));
    sg13g2_IOPadIn u_pad_tap_tms (.pad(tap_tms), .p2c(core_tap_tms));
    sg13g2_IOPadIn u_pad_tap_tdi (.pad(tap_tdi), .p2c(core_tap_tdi));

    // OUTPUT PADS
    sg13g2_IOPadOut16mA u_pad_tx_clk (.pad(tx_clk), .c2p(core_tx_clk));
    sg13g2_IOPadOut16mA u_pad_tx_frame (.pad(tx_frame), .c2p(core_tx_frame));
    sg13g2_IOPadOut16mA u_pad_tx_valid (.pad(tx_valid), .c2p(core_tx_valid));
    sg13g2_IOPadOut16mA u_pad_tx_data_0 (.pad(tx_data[0]), .c2p(core_tx_data[0]));
    sg13g2_IOPadOut16mA u_pad_tx_data_1 (.pad(tx_data[1]), .c2p(core_tx_data[1]));
    sg13g2_IOPadOut16mA u_pad_tx_data_2 (.pad(tx_data[2]), .c2p(core_tx_data[2]));
    sg13g2_IOPadOut16mA u_pad_tx_data_3 (.pad(tx_data[3]), .c2p(core_tx_data[3]));
    sg13g2_IOPadOut16mA u_pad_tx_data_4 (.pad(tx_data[4]), .c2p(core_tx_data[4]));
    sg13g2_IOPadOut16mA u_pad_tx_data_5 (.pad(tx_data[5]), .c2p(core_tx_data[5]));
    sg13g2_IOPadOut16mA u_pad_tx_data_6 (.pad(tx_data[6]), .c2p(core_tx_data[6]));
    sg13g2_IOPadOut16mA u_pad_tx_data_7 (.pad(tx_data[7]), .c2p(core_tx_data[7]));
    sg13g2_IOPadOut16mA u_pad_tx_data_8 (.pad(tx_data[8]), .c2p(core_tx_data[8]));
    sg13g2_IOPadOut16mA u_pad_tx_data_9 (.pad(tx_data[9]), .c2p(core_tx_data[9]));
    sg13g2_IOPadOut16mA u_pad_tx_data_10 (.pad(tx_data[10]), .c2p(core_tx_data[10]));
    sg13g2_IOPadOut16mA u_pad_tx_data_11 (.pad(tx_data[11]), .c2p(core_tx_data[11]));
    sg13g2_IOPadOut16mA u_pad_tx_data_12 (.pad(tx_data[12]), .c2p(core_tx_data[12]));
    sg13g2_IOPadOut16mA u_pad_tx_data_13 (.pad(tx_data[13]), .c2p(core_tx_data[13]));
    sg13g2_IOPadOut16mA u_pad_tx_data_14 (.pad(tx_data[14]), .c2p(core_tx_data[14]));
    sg13g2_IOPadOut16mA u_pad_tx_data_15 (.pad(tx_data[15]), .c2p(core_tx_data[15]));
    sg13g2_IOPadOut16mA u_pad_status_0 (.pad(status[0]), .c2p(core_status[0]));
    sg13g2_IOPadOut16mA u_pad_status_1 (.pad(status[1]), .c2p(core_status[1]));
    sg13g2_IOPadOut16mA u_pad_ring_do (.pad(ring_do), .c2p(core_ring_do));

    // TDO is driven only while the TAP shifts, as IEEE 1149.1 requires.
    sg13g2_IOPadTriOut16mA u_pad_tap_tdo (.pad(tap_tdo), .c2p(core_tap_tdo), .c2p_en(core_tap_tdo_en));

    // SUPPLY PADS
    // Supply pads have no signal pins, so keep them through synthesis; the flow joins their rails by abutment.
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_w ();
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_e ();
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_n0 ();
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_n1 ();
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_s0 ();
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_s1 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_w ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_e ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_n0 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_n1 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_s0 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_s1 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_w ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_e ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_n ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_w ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_e ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_n ();

    // CORE
    palmchat_core u_core (
        .rx_clk(core_rx_clk),
        .rx_frame(core_rx_frame),
        .rx_valid(core_rx_valid),
        .rx_data(core_rx_data),
        .tx_clk(core_tx_clk),
        .tx_frame(core_tx_frame),
        .tx_valid(core_tx_valid),
        .tx_data(core_tx_data),
        .clk_core(core_clk_core),
        .rst_n(core_rst_n),
        .scan_en(core_scan_en),
        .test_mode(core_test_mode),
        .status(core_status),
        .ring_clk(core_ring_clk),
        .ring_sel(core_ring_sel),
        .ring_di(core_ring_di),
        .ring_do(core_ring_do),
        .tap_tms(core_tap_tms),
        .tap_tdi(core_tap_tdi),
        .tap_tdo(core_tap_tdo),
        .tap_tdo_en(core_tap_tdo_en)
    );

endmodule
