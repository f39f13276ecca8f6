package palmchat_tb_pkg;

    // RING REGISTERS
    localparam logic [6:0] ID = 7'h00;
    localparam logic [6:0] RESET = 7'h01;
    localparam logic [6:0] RING_STATUS = 7'h02;
    localparam logic [6:0] CONTROL = 7'h10;
    localparam logic [6:0] STATUS = 7'h11;
    localparam logic [6:0] ERRORS = 7'h12;
    localparam logic [6:0] FALLBACK_COUNT = 7'h13;
    localparam logic [6:0] SOLVER_BIN_MAX = 7'h14;
    localparam logic [6:0] SOLVER_SWEEP_MAX = 7'h15;
    localparam logic [6:0] FRAME_COUNT = 7'h16;
    localparam logic [6:0] ALPHA_Y_SHIFT = 7'h20;
    localparam logic [6:0] ALPHA_N_SHIFT = 7'h21;
    localparam logic [6:0] LOAD_REL_SHIFT = 7'h22;
    localparam logic [6:0] LOAD_ABS = 7'h23;
    localparam logic [6:0] DHRD_FLOOR = 7'h24;
    localparam logic [6:0] GAIN_MIN = 7'h25;
    localparam logic [6:0] GATE_THRESHOLD = 7'h26;
    localparam logic [6:0] STEER_ADDR = 7'h30;
    localparam logic [6:0] STEER_DATA_LO = 7'h31;
    localparam logic [6:0] STEER_DATA_HI = 7'h32;

    // register bits
    localparam int RX_SOFT_RESET = 0;
    localparam int CORE_SOFT_RESET = 1;
    localparam int CORE_IN_RESET = 0;
    localparam int REFUSED = 1;
    localparam int ENABLE = 0;
    localparam int STEER_VALID = 1;
    localparam int ERROR_CLEAR = 2;
    localparam int INIT_DONE = 2;
    localparam int STEER_VALID_IN_USE = 5;
    localparam int MBIST_ACTIVE = 7;
    localparam int SOLVER_BUSY = 8;
    localparam int RX_OVERFLOW = 0;
    localparam int FRAME_EARLY = 1;
    localparam int FRAME_CUT = 2;
    localparam int FRAME_LONG = 3;
    localparam int FRAME_LATE = 4;
    localparam int FRAME_LOST = 5;
    localparam int MBIST_FAIL = 6;
    localparam int ACCESS_REFUSED = 7;

    // TAP
    localparam logic [3:0] IR_IDCODE = 4'b0001;
    localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
    localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
    localparam logic [3:0] IR_BYPASS = 4'b1111;
    localparam logic [31:0] IDCODE_VALUE = 32'h1BF010FF;
    localparam logic [15:0] ID_VALUE = 16'hBF01;
    localparam int GAIN_MACRO = 10;             // fail_map bit of the gain macro
    localparam logic [13:0] MACROS_512X64 = 14'h03FF;  // fail_map bits of R_n, R_y and weights

    // Configuration values of a segment in config.hex, in this order.
    localparam int CONFIG_FIELDS = 9;
    localparam logic [6:0] CONFIG_REGISTERS [2:CONFIG_FIELDS-1] = '{
        ALPHA_Y_SHIFT, ALPHA_N_SHIFT, LOAD_REL_SHIFT, LOAD_ABS, DHRD_FLOOR, GAIN_MIN, GATE_THRESHOLD};

    // FAULT INJECTION
    bit gain_macro_fault = 1'b0;        // stuck-at-1 cell in the gain macro
    int gain_fault_address = 77;
    int gain_fault_bit = 9;
    bit fault_512x64 = 1'b0;            // stuck-at-1 cell in every 512x64 macro
    int fault_512x64_address = 300;
    int fault_512x64_bit = 41;

    // WEST PAD TIMES
    real bin_sampled_ns [0:255];        // rx_clk edge that took each bin's last word
    int  rx_frame_count = 0;
    real rx_frame_first_ns = 0.0;
    real rx_frame_last_ns = 0.0;

    // PASS-THROUGH LEVEL OF THE FRAME IN FLIGHT
    longint reference_energy_left [0:63];   // mic 0, per frame sent
    longint reference_energy_right [0:63];  // mic 2, per frame sent

endpackage
