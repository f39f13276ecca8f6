// Palmchat-BF core: the units, their memories and the test muxes.
module palmchat_core (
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
    output        tap_tdo,
    output        tap_tdo_en
);

    // CLOCKS AND RESETS
    wire clk;
    wire clk_rx;
    wire clk_ring;
    wire clk_tck;
    wire rst_core_n;
    wire rst_core_por_n;
    wire rst_rx_n;
    wire rst_rx_core_n;
    wire rst_ring_n;
    wire rst_tck_n;
    wire rx_soft_reset;
    wire core_soft_reset;

    clock_reset u_clock_reset (
        .clk_core_pad    (clk_core),
        .rx_clk_pad      (rx_clk),
        .ring_clk_pad    (ring_clk),
        .rst_n_pad       (rst_n),
        .test_mode       (test_mode),
        .rx_soft_reset   (rx_soft_reset),
        .core_soft_reset (core_soft_reset),
        .clk_core        (clk),
        .clk_rx          (clk_rx),
        .clk_ring        (clk_ring),
        .clk_tck         (clk_tck),
        .rst_core_n      (rst_core_n),
        .rst_core_por_n  (rst_core_por_n),
        .rst_rx_n        (rst_rx_n),
        .rst_rx_core_n   (rst_rx_core_n),
        .rst_ring_n      (rst_ring_n),
        .rst_tck_n       (rst_tck_n)
    );

    // REGISTER RING
    wire        ring_req;
    wire        ring_write;
    wire [6:0]  ring_address;
    wire [15:0] ring_wdata;
    wire        ring_ack;
    wire [15:0] ring_rdata;
    wire        refuse_req;
    wire        refuse_ack;

    register_ring u_register_ring (
        .clk             (clk_ring),
        .rst_n           (rst_ring_n),
        .ring_sel        (ring_sel),
        .ring_di         (ring_di),
        .ring_do         (ring_do),
        .rx_soft_reset   (rx_soft_reset),
        .core_soft_reset (core_soft_reset),
        .core_reset_n    (rst_core_n),
        .core_req        (ring_req),
        .core_write      (ring_write),
        .core_address    (ring_address),
        .core_wdata      (ring_wdata),
        .core_ack        (ring_ack),
        .core_rdata      (ring_rdata),
        .refuse_req      (refuse_req),
        .refuse_ack      (refuse_ack)
    );

    // TAP
    wire        mbist_req;
    wire        mbist_ack;
    wire        mbist_status_req;
    wire [18:0] mbist_status;
    wire        mbist_status_ack;

    tap_controller u_tap_controller (
        .tck          (clk_tck),
        .rst_n        (rst_tck_n),
        .tms          (tap_tms),
        .tdi          (tap_tdi),
        .tdo          (tap_tdo),
        .tdo_enable   (tap_tdo_en),
        .mbist_req    (mbist_req),
        .mbist_ack    (mbist_ack),
        .status_req   (mbist_status_req),
        .mbist_status (mbist_status),
        .status_ack   (mbist_status_ack)
    );

    // CORE CONTROL
    wire        cfg_enable;
    wire        cfg_steer_valid;
    wire [3:0]  cfg_alpha_y_shift;
    wire [3:0]  cfg_alpha_n_shift;
    wire [3:0]  cfg_load_rel_shift;
    wire [15:0] cfg_load_abs;
    wire [15:0] cfg_dhrd_floor;
    wire [14:0] cfg_gain_min;
    wire [15:0] cfg_gate_threshold;
    wire        accept_enable;
    wire        mbist_start;
    wire        init_start;
    wire        sw_req;
    wire [8:0]  sw_addr;
    wire [1:0]  sw_macro;
    wire [31:0] sw_data;
    wire        sw_gnt;

    wire        solver_busy;
    wire        solver_steering;
    wire        solver_fallback;
    wire [15:0] perf_bin_cycles;
    wire [15:0] perf_sweep_cycles;
    wire        update_busy;
    wire        coherence_busy;
    wire        init_busy;
    wire        init_done;
    wire        mbist_done;
    wire        mbist_pass;
    wire        mbist_fail;
    wire [13:0] mbist_fail_map;
    wire        steering_busy;
    wire        rx_overflow;

    wire        word_valid;
    wire [15:0] word_data;
    wire [2:0]  word_index;
    wire [7:0]  word_bin;
    wire        x_valid;
    wire [7:0]  x_bin;
    wire [127:0] x_vector;
    wire        frame_start;
    wire        frame_end;
    wire        frame_cut;
    wire        err_early;
    wire        err_cut;
    wire        err_long;
    wire        err_late;
    wire        err_lost;
    wire        locked;

    core_control u_core_control (
        .clk                (clk),
        .rst_n              (rst_core_n),
        .rst_por_n          (rst_core_por_n),
        .ring_req           (ring_req),
        .ring_write         (ring_write),
        .ring_address       (ring_address),
        .ring_wdata         (ring_wdata),
        .ring_ack           (ring_ack),
        .ring_rdata         (ring_rdata),
        .refuse_req         (refuse_req),
        .refuse_ack         (refuse_ack),
        .mbist_req          (mbist_req),
        .mbist_ack          (mbist_ack),
        .status_req         (mbist_status_req),
        .mbist_status       (mbist_status),
        .status_ack         (mbist_status_ack),
        .solver_busy        (solver_busy),
        .solver_steering    (solver_steering),
        .solver_fallback    (solver_fallback),
        .perf_bin_cycles    (perf_bin_cycles),
        .perf_sweep_cycles  (perf_sweep_cycles),
        .update_busy        (update_busy),
        .coherence_busy     (coherence_busy),
        .init_busy          (init_busy),
        .frame_start        (frame_start),
        .frame_end          (frame_end),
        .locked             (locked),
        .err_early          (err_early),
        .err_cut            (err_cut),
        .err_long           (err_long),
        .err_late           (err_late),
        .err_lost           (err_lost),
        .rx_overflow        (rx_overflow),
        .mbist_done         (mbist_done),
        .mbist_fail_map     (mbist_fail_map),
        .mbist_start        (mbist_start),
        .init_start         (init_start),
        .accept_enable      (accept_enable),
        .sw_req             (sw_req),
        .sw_addr            (sw_addr),
        .sw_macro           (sw_macro),
        .sw_data            (sw_data),
        .sw_gnt             (sw_gnt),
        .cfg_enable         (cfg_enable),
        .cfg_steer_valid    (cfg_steer_valid),
        .cfg_alpha_y_shift  (cfg_alpha_y_shift),
        .cfg_alpha_n_shift  (cfg_alpha_n_shift),
        .cfg_load_rel_shift (cfg_load_rel_shift),
        .cfg_load_abs       (cfg_load_abs),
        .cfg_dhrd_floor     (cfg_dhrd_floor),
        .cfg_gain_min       (cfg_gain_min),
        .cfg_gate_threshold (cfg_gate_threshold),
        .status_ready       (status[0]),
        .status_error       (status[1])
    );

    // WEST PORT
    wire        fifo_valid;
    wire [17:0] fifo_word;
    wire        fifo_read;

    rx_port u_rx_port (
        .clk_rx             (clk_rx),
        .rst_rx_n           (rst_rx_n),
        .rx_frame           (rx_frame),
        .rx_valid           (rx_valid),
        .rx_data            (rx_data),
        .clk                (clk),
        .rst_n              (rst_core_n),
        .rx_soft_reset_core (~rst_rx_core_n),
        .fifo_valid         (fifo_valid),
        .fifo_word          (fifo_word),
        .fifo_read          (fifo_read),
        .overflow           (rx_overflow)
    );

    frame_input u_frame_input (
        .clk           (clk),
        .rst_n         (rst_core_n),
        .accept_enable (accept_enable),
        .fifo_valid    (fifo_valid),
        .fifo_word     (fifo_word),
        .fifo_read     (fifo_read),
        .word_valid    (word_valid),
        .word_data     (word_data),
        .word_index    (word_index),
        .word_bin      (word_bin),
        .x_valid       (x_valid),
        .x_bin         (x_bin),
        .x_vector      (x_vector),
        .frame_start   (frame_start),
        .frame_end     (frame_end),
        .frame_cut     (frame_cut),
        .err_early     (err_early),
        .err_cut       (err_cut),
        .err_long      (err_long),
        .err_late      (err_late),
        .err_lost      (err_lost),
        .locked        (locked)
    );

    // APPLY PATH
    wire        ap_req;
    wire [7:0]  ap_bin;
    wire        ap_gnt;
    wire        ap_rvalid;
    wire [63:0] ap_rdata_left;
    wire [63:0] ap_rdata_right;
    wire        gr_req;
    wire [7:0]  gr_bin;
    wire        gr_gnt;
    wire        gr_rvalid;
    wire [15:0] gr_rdata;
    wire        gate_valid;
    wire [7:0]  gate_bin;
    wire        gate_open;
    wire        out_valid;
    wire [7:0]  out_bin;
    wire [31:0] out_left;
    wire [31:0] out_right;

    apply_path u_apply_path (
        .clk            (clk),
        .rst_n          (rst_core_n),
        .word_valid     (word_valid),
        .word_data      (word_data),
        .word_index     (word_index),
        .word_bin       (word_bin),
        .ap_req         (ap_req),
        .ap_bin         (ap_bin),
        .ap_gnt         (ap_gnt),
        .ap_rvalid      (ap_rvalid),
        .ap_rdata_left  (ap_rdata_left),
        .ap_rdata_right (ap_rdata_right),
        .gr_req         (gr_req),
        .gr_bin         (gr_bin),
        .gr_gnt         (gr_gnt),
        .gr_rvalid      (gr_rvalid),
        .gr_rdata       (gr_rdata),
        .gate_valid     (gate_valid),
        .gate_bin       (gate_bin),
        .gate_open      (gate_open),
        .out_valid      (out_valid),
        .out_bin        (out_bin),
        .out_left       (out_left),
        .out_right      (out_right)
    );

    // EAST PORT
    wire [15:0] tx_data_functional;

    tx_port u_tx_port (
        .clk       (clk),
        .rst_n     (rst_core_n),
        .out_valid (out_valid),
        .out_bin   (out_bin),
        .out_left  (out_left),
        .out_right (out_right),
        .tx_clk    (tx_clk),
        .tx_frame  (tx_frame),
        .tx_valid  (tx_valid),
        .tx_data   (tx_data_functional)
    );

    // SCAN OUTPUTS
    // The scan chains end on the tie cells' nets after stitching, so each
    // mux and tie is a kit cell that the flow finds by name.
    wire [3:0] scan_out;

    sg13g2_tielo u_scan_out_tie_0 (.L_LO(scan_out[0]));
    sg13g2_tielo u_scan_out_tie_1 (.L_LO(scan_out[1]));
    sg13g2_tielo u_scan_out_tie_2 (.L_LO(scan_out[2]));
    sg13g2_tielo u_scan_out_tie_3 (.L_LO(scan_out[3]));

    sg13g2_mux2_1 u_scan_out_mux_0 (.A0(tx_data_functional[0]), .A1(scan_out[0]), .S(test_mode), .X(tx_data[0]));
    sg13g2_mux2_1 u_scan_out_mux_1 (.A0(tx_data_functional[1]), .A1(scan_out[1]), .S(test_mode), .X(tx_data[1]));
    sg13g2_mux2_1 u_scan_out_mux_2 (.A0(tx_data_functional[2]), .A1(scan_out[2]), .S(test_mode), .X(tx_data[2]));
    sg13g2_mux2_1 u_scan_out_mux_3 (.A0(tx_data_functional[3]), .A1(scan_out[3]), .S(test_mode), .X(tx_data[3]));

    assign tx_data[15:4] = tx_data_functional[15:4];

    // COVARIANCE UPDATE
    wire         ry_hold;
    wire         ry_en;
    wire         ry_we;
    wire [8:0]   ry_addr;
    wire [255:0] ry_wdata;
    wire [255:0] ry_rdata;
    wire         rn_hold;
    wire         rn_en;
    wire         rn_we;
    wire [8:0]   rn_addr;
    wire [255:0] rn_wdata;
    wire [255:0] rn_rdata;
    wire         upd_done;
    wire [7:0]   upd_bin;
    wire         upd_frame;

    covariance_update u_covariance_update (
        .clk               (clk),
        .rst_n             (rst_core_n),
        .test_mode         (test_mode),
        .cfg_alpha_y_shift (cfg_alpha_y_shift),
        .cfg_alpha_n_shift (cfg_alpha_n_shift),
        .frame_start       (frame_start),
        .x_valid           (x_valid),
        .x_bin             (x_bin),
        .x_vector          (x_vector),
        .gate_valid        (gate_valid),
        .gate_bin          (gate_bin),
        .gate_open         (gate_open),
        .upd_done          (upd_done),
        .upd_bin           (upd_bin),
        .upd_frame         (upd_frame),
        .busy              (update_busy),
        .ry_hold           (ry_hold),
        .ry_en             (ry_en),
        .ry_we             (ry_we),
        .ry_addr           (ry_addr),
        .ry_wdata          (ry_wdata),
        .ry_rdata          (ry_rdata),
        .rn_hold           (rn_hold),
        .rn_en             (rn_en),
        .rn_we             (rn_we),
        .rn_addr           (rn_addr),
        .rn_wdata          (rn_wdata),
        .rn_rdata          (rn_rdata)
    );

    // COHERENCE GAIN
    wire         coh_rd_req;
    wire [7:0]   coh_rd_bin;
    wire         coh_rd_pair;
    wire         coh_rd_gnt;
    wire         coh_rd_rvalid;
    wire [255:0] coh_rd_rdata;
    wire         coh_req;
    wire         coh_op;
    wire [31:0]  coh_x;
    wire         coh_gnt;
    wire         coh_rvalid;
    wire [23:0]  coh_mant;
    wire [7:0]   coh_exp;
    wire         g_req;
    wire [7:0]   g_bin;
    wire [15:0]  g_wdata;
    wire         g_gnt;

    coherence_gain u_coherence_gain (
        .clk                (clk),
        .rst_n              (rst_core_n),
        .cfg_gain_min       (cfg_gain_min),
        .cfg_gate_threshold (cfg_gate_threshold),
        .frame_start        (frame_start),
        .upd_done           (upd_done),
        .upd_bin            (upd_bin),
        .upd_frame          (upd_frame),
        .rd_req             (coh_rd_req),
        .rd_bin             (coh_rd_bin),
        .rd_pair            (coh_rd_pair),
        .rd_gnt             (coh_rd_gnt),
        .rd_rvalid          (coh_rd_rvalid),
        .rd_rdata           (coh_rd_rdata),
        .coh_req            (coh_req),
        .coh_op             (coh_op),
        .coh_x              (coh_x),
        .coh_gnt            (coh_gnt),
        .coh_rvalid         (coh_rvalid),
        .coh_mant           (coh_mant),
        .coh_exp            (coh_exp),
        .g_req              (g_req),
        .g_bin              (g_bin),
        .g_wdata            (g_wdata),
        .g_gnt              (g_gnt),
        .busy               (coherence_busy)
    );

    // WEIGHT SOLVER
    wire         sol_rn_req;
    wire [7:0]   sol_rn_bin;
    wire         sol_rn_gnt;
    wire         sol_rn_rvalid;
    wire [255:0] sol_rn_rdata;
    wire         st_req;
    wire [7:0]   st_bin;
    wire         st_gnt;
    wire         st_rvalid;
    wire [95:0]  st_rdata;
    wire         w_req;
    wire [7:0]   w_bin;
    wire [127:0] w_left;
    wire [127:0] w_right;
    wire         w_gnt;
    wire         rc_req;
    wire         rc_op;
    wire [31:0]  rc_x;
    wire         rc_gnt;
    wire         rc_rvalid;
    wire [23:0]  rc_mant;
    wire [7:0]   rc_exp;

    weight_solver u_weight_solver (
        .clk                (clk),
        .rst_n              (rst_core_n),
        .test_mode          (test_mode),
        .cfg_steer_valid    (cfg_steer_valid),
        .cfg_load_rel_shift (cfg_load_rel_shift),
        .cfg_load_abs       (cfg_load_abs),
        .cfg_dhrd_floor     (cfg_dhrd_floor),
        .frame_start        (frame_start),
        .frame_end          (frame_end),
        .frame_cut          (frame_cut),
        .upd_done           (upd_done),
        .upd_bin            (upd_bin),
        .upd_frame          (upd_frame),
        .rn_req             (sol_rn_req),
        .rn_bin             (sol_rn_bin),
        .rn_gnt             (sol_rn_gnt),
        .rn_rvalid          (sol_rn_rvalid),
        .rn_rdata           (sol_rn_rdata),
        .st_req             (st_req),
        .st_bin             (st_bin),
        .st_gnt             (st_gnt),
        .st_rvalid          (st_rvalid),
        .st_rdata           (st_rdata),
        .w_req              (w_req),
        .w_bin              (w_bin),
        .w_left             (w_left),
        .w_right            (w_right),
        .w_gnt              (w_gnt),
        .rc_req             (rc_req),
        .rc_op              (rc_op),
        .rc_x               (rc_x),
        .rc_gnt             (rc_gnt),
        .rc_rvalid          (rc_rvalid),
        .rc_mant            (rc_mant),
        .rc_exp             (rc_exp),
        .busy               (solver_busy),
        .steering_busy      (solver_steering),
        .fallback           (solver_fallback),
        .perf_bin_cycles    (perf_bin_cycles),
        .perf_sweep_cycles  (perf_sweep_cycles)
    );

    recip_unit u_recip_unit (
        .clk        (clk),
        .rst_n      (rst_core_n),
        .sol_req    (rc_req),
        .sol_op     (rc_op),
        .sol_x      (rc_x),
        .sol_gnt    (rc_gnt),
        .sol_rvalid (rc_rvalid),
        .sol_mant   (rc_mant),
        .sol_exp    (rc_exp),
        .coh_req    (coh_req),
        .coh_op     (coh_op),
        .coh_x      (coh_x),
        .coh_gnt    (coh_gnt),
        .coh_rvalid (coh_rvalid),
        .coh_mant   (coh_mant),
        .coh_exp    (coh_exp)
    );

    // MEMORY INITIALIZATION
    wire         ry_init_req;
    wire [8:0]   ry_init_addr;
    wire [255:0] ry_init_wdata;
    wire         ry_init_gnt;
    wire         rn_init_req;
    wire [8:0]   rn_init_addr;
    wire [255:0] rn_init_wdata;
    wire         rn_init_gnt;
    wire         weight_init_req;
    wire [8:0]   weight_init_addr;
    wire [63:0]  weight_init_wdata_left;
    wire [63:0]  weight_init_wdata_right;
    wire         weight_init_gnt;
    wire         gain_init_req;
    wire [7:0]   gain_init_addr;
    wire [15:0]  gain_init_wdata;
    wire         gain_init_gnt;

    memory_init u_memory_init (
        .clk                     (clk),
        .rst_n                   (rst_core_n),
        .start                   (init_start),
        .busy                    (init_busy),
        .done                    (init_done),
        .ry_init_req             (ry_init_req),
        .ry_init_addr            (ry_init_addr),
        .ry_init_wdata           (ry_init_wdata),
        .ry_init_gnt             (ry_init_gnt),
        .rn_init_req             (rn_init_req),
        .rn_init_addr            (rn_init_addr),
        .rn_init_wdata           (rn_init_wdata),
        .rn_init_gnt             (rn_init_gnt),
        .weight_init_req         (weight_init_req),
        .weight_init_addr        (weight_init_addr),
        .weight_init_wdata_left  (weight_init_wdata_left),
        .weight_init_wdata_right (weight_init_wdata_right),
        .weight_init_gnt         (weight_init_gnt),
        .gain_init_req           (gain_init_req),
        .gain_init_addr          (gain_init_addr),
        .gain_init_wdata         (gain_init_wdata),
        .gain_init_gnt           (gain_init_gnt)
    );

    // MEMORY BIST
    wire [3:0]   rn_bist_en;
    wire [3:0]   rn_bist_men;
    wire [3:0]   rn_bist_wen;
    wire [3:0]   rn_bist_ren;
    wire [35:0]  rn_bist_addr;
    wire [255:0] rn_bist_din;
    wire [255:0] rn_bist_bm;
    wire [255:0] rn_bist_rdata;
    wire [3:0]   ry_bist_en;
    wire [3:0]   ry_bist_men;
    wire [3:0]   ry_bist_wen;
    wire [3:0]   ry_bist_ren;
    wire [35:0]  ry_bist_addr;
    wire [255:0] ry_bist_din;
    wire [255:0] ry_bist_bm;
    wire [255:0] ry_bist_rdata;
    wire [1:0]   weight_bist_en;
    wire [1:0]   weight_bist_men;
    wire [1:0]   weight_bist_wen;
    wire [1:0]   weight_bist_ren;
    wire [17:0]  weight_bist_addr;
    wire [127:0] weight_bist_din;
    wire [127:0] weight_bist_bm;
    wire [127:0] weight_bist_rdata;
    wire         gain_bist_en;
    wire         gain_bist_men;
    wire         gain_bist_wen;
    wire         gain_bist_ren;
    wire [7:0]   gain_bist_addr;
    wire [15:0]  gain_bist_din;
    wire [15:0]  gain_bist_bm;
    wire [15:0]  gain_bist_rdata;
    wire [2:0]   steer_bist_en;
    wire [2:0]   steer_bist_men;
    wire [2:0]   steer_bist_wen;
    wire [2:0]   steer_bist_ren;
    wire [26:0]  steer_bist_addr;
    wire [95:0]  steer_bist_din;
    wire [95:0]  steer_bist_bm;
    wire [95:0]  steer_bist_rdata;

    mbist_controller u_mbist_controller (
        .clk               (clk),
        .rst_n             (rst_core_n),
        .start             (mbist_start),
        .busy              (),
        .done              (mbist_done),
        .pass              (mbist_pass),
        .fail              (mbist_fail),
        .fail_map          (mbist_fail_map),
        .rn_bist_en        (rn_bist_en),
        .rn_bist_men       (rn_bist_men),
        .rn_bist_wen       (rn_bist_wen),
        .rn_bist_ren       (rn_bist_ren),
        .rn_bist_addr      (rn_bist_addr),
        .rn_bist_din       (rn_bist_din),
        .rn_bist_bm        (rn_bist_bm),
        .rn_bist_rdata     (rn_bist_rdata),
        .ry_bist_en        (ry_bist_en),
        .ry_bist_men       (ry_bist_men),
        .ry_bist_wen       (ry_bist_wen),
        .ry_bist_ren       (ry_bist_ren),
        .ry_bist_addr      (ry_bist_addr),
        .ry_bist_din       (ry_bist_din),
        .ry_bist_bm        (ry_bist_bm),
        .ry_bist_rdata     (ry_bist_rdata),
        .weight_bist_en    (weight_bist_en),
        .weight_bist_men   (weight_bist_men),
        .weight_bist_wen   (weight_bist_wen),
        .weight_bist_ren   (weight_bist_ren),
        .weight_bist_addr  (weight_bist_addr),
        .weight_bist_din   (weight_bist_din),
        .weight_bist_bm    (weight_bist_bm),
        .weight_bist_rdata (weight_bist_rdata),
        .gain_bist_en      (gain_bist_en),
        .gain_bist_men     (gain_bist_men),
        .gain_bist_wen     (gain_bist_wen),
        .gain_bist_ren     (gain_bist_ren),
        .gain_bist_addr    (gain_bist_addr),
        .gain_bist_din     (gain_bist_din),
        .gain_bist_bm      (gain_bist_bm),
        .gain_bist_rdata   (gain_bist_rdata),
        .steer_bist_en     (steer_bist_en),
        .steer_bist_men    (steer_bist_men),
        .steer_bist_wen    (steer_bist_wen),
        .steer_bist_ren    (steer_bist_ren),
        .steer_bist_addr   (steer_bist_addr),
        .steer_bist_din    (steer_bist_din),
        .steer_bist_bm     (steer_bist_bm),
        .steer_bist_rdata  (steer_bist_rdata)
    );

    // NOISE COVARIANCE MEMORY
    covariance_arbiter u_noise_covariance (
        .clk        (clk),
        .rst_n      (rst_core_n),
        .upd_hold   (rn_hold),
        .upd_en     (rn_en),
        .upd_we     (rn_we),
        .upd_addr   (rn_addr),
        .upd_wdata  (rn_wdata),
        .upd_rdata  (rn_rdata),
        .rd_req     (sol_rn_req),
        .rd_bin     (sol_rn_bin),
        .rd_pair    (1'b1),
        .rd_gnt     (sol_rn_gnt),
        .rd_rvalid  (sol_rn_rvalid),
        .rd_rdata   (sol_rn_rdata),
        .init_req   (rn_init_req),
        .init_addr  (rn_init_addr),
        .init_wdata (rn_init_wdata),
        .init_gnt   (rn_init_gnt),
        .bist_en    (rn_bist_en),
        .bist_men   (rn_bist_men),
        .bist_wen   (rn_bist_wen),
        .bist_ren   (rn_bist_ren),
        .bist_addr  (rn_bist_addr),
        .bist_din   (rn_bist_din),
        .bist_bm    (rn_bist_bm),
        .bist_rdata (rn_bist_rdata)
    );

    // NOISY COVARIANCE MEMORY
    covariance_arbiter u_noisy_covariance (
        .clk        (clk),
        .rst_n      (rst_core_n),
        .upd_hold   (ry_hold),
        .upd_en     (ry_en),
        .upd_we     (ry_we),
        .upd_addr   (ry_addr),
        .upd_wdata  (ry_wdata),
        .upd_rdata  (ry_rdata),
        .rd_req     (coh_rd_req),
        .rd_bin     (coh_rd_bin),
        .rd_pair    (coh_rd_pair),
        .rd_gnt     (coh_rd_gnt),
        .rd_rvalid  (coh_rd_rvalid),
        .rd_rdata   (coh_rd_rdata),
        .init_req   (ry_init_req),
        .init_addr  (ry_init_addr),
        .init_wdata (ry_init_wdata),
        .init_gnt   (ry_init_gnt),
        .bist_en    (ry_bist_en),
        .bist_men   (ry_bist_men),
        .bist_wen   (ry_bist_wen),
        .bist_ren   (ry_bist_ren),
        .bist_addr  (ry_bist_addr),
        .bist_din   (ry_bist_din),
        .bist_bm    (ry_bist_bm),
        .bist_rdata (ry_bist_rdata)
    );

    // WEIGHT MEMORY
    weight_arbiter u_weights (
        .clk               (clk),
        .rst_n             (rst_core_n),
        .ap_req            (ap_req),
        .ap_bin            (ap_bin),
        .ap_gnt            (ap_gnt),
        .ap_rvalid         (ap_rvalid),
        .ap_rdata_left     (ap_rdata_left),
        .ap_rdata_right    (ap_rdata_right),
        .w_req             (w_req),
        .w_bin             (w_bin),
        .w_left            (w_left),
        .w_right           (w_right),
        .w_gnt             (w_gnt),
        .init_req          (weight_init_req),
        .init_addr         (weight_init_addr),
        .init_wdata_left   (weight_init_wdata_left),
        .init_wdata_right  (weight_init_wdata_right),
        .init_gnt          (weight_init_gnt),
        .bist_left_en      (weight_bist_en[0]),
        .bist_left_men     (weight_bist_men[0]),
        .bist_left_wen     (weight_bist_wen[0]),
        .bist_left_ren     (weight_bist_ren[0]),
        .bist_left_addr    (weight_bist_addr[8:0]),
        .bist_left_din     (weight_bist_din[63:0]),
        .bist_left_bm      (weight_bist_bm[63:0]),
        .bist_left_rdata   (weight_bist_rdata[63:0]),
        .bist_right_en     (weight_bist_en[1]),
        .bist_right_men    (weight_bist_men[1]),
        .bist_right_wen    (weight_bist_wen[1]),
        .bist_right_ren    (weight_bist_ren[1]),
        .bist_right_addr   (weight_bist_addr[17:9]),
        .bist_right_din    (weight_bist_din[127:64]),
        .bist_right_bm     (weight_bist_bm[127:64]),
        .bist_right_rdata  (weight_bist_rdata[127:64])
    );

    // GAIN MEMORY
    gain_arbiter u_gains (
        .clk        (clk),
        .rst_n      (rst_core_n),
        .gr_req     (gr_req),
        .gr_bin     (gr_bin),
        .gr_gnt     (gr_gnt),
        .gr_rvalid  (gr_rvalid),
        .gr_rdata   (gr_rdata),
        .g_req      (g_req),
        .g_bin      (g_bin),
        .g_wdata    (g_wdata),
        .g_gnt      (g_gnt),
        .init_req   (gain_init_req),
        .init_addr  (gain_init_addr),
        .init_wdata (gain_init_wdata),
        .init_gnt   (gain_init_gnt),
        .bist_en    (gain_bist_en),
        .bist_men   (gain_bist_men),
        .bist_wen   (gain_bist_wen),
        .bist_ren   (gain_bist_ren),
        .bist_addr  (gain_bist_addr),
        .bist_din   (gain_bist_din),
        .bist_bm    (gain_bist_bm),
        .bist_rdata (gain_bist_rdata)
    );

    // STEERING MEMORY
    steering_arbiter u_steering (
        .clk        (clk),
        .rst_n      (rst_core_n),
        .st_req     (st_req),
        .st_bin     (st_bin),
        .st_gnt     (st_gnt),
        .st_rvalid  (st_rvalid),
        .st_rdata   (st_rdata),
        .sw_req     (sw_req),
        .sw_addr    (sw_addr),
        .sw_macro   (sw_macro),
        .sw_data    (sw_data),
        .sw_gnt     (sw_gnt),
        .busy       (steering_busy),
        .bist_en    (steer_bist_en),
        .bist_men   (steer_bist_men),
        .bist_wen   (steer_bist_wen),
        .bist_ren   (steer_bist_ren),
        .bist_addr  (steer_bist_addr),
        .bist_din   (steer_bist_din),
        .bist_bm    (steer_bist_bm),
        .bist_rdata (steer_bist_rdata)
    );

endmodule
