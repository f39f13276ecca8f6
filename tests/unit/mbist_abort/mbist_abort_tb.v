`timescale 1ns/1ps

module mbist_abort_tb;

    // CLOCKS
    localparam real CORE_PERIOD = 8.51;
    localparam real TCK_HALF = 50.0;

    reg clk = 1'b0;
    reg tck = 1'b0;

    always #(CORE_PERIOD / 2.0) clk = ~clk;
    always #(TCK_HALF) tck = ~tck;

    // RESET BRANCHES
    // core_reset_n stands for the output of core_reset_sync. Its branch to the
    // MBIST controller and the unit busy flags is 0.6 ns faster than the one to
    // core_control and memory_init.
    localparam real UNIT_DELAY = 0.1;
    localparam real CONTROL_DELAY = 0.7;

    reg por_n = 1'b0;
    reg core_reset_n = 1'b0;
    wire unit_rst_n;
    wire control_rst_n;

    assign #(UNIT_DELAY) unit_rst_n = core_reset_n;
    assign #(CONTROL_DELAY) control_rst_n = core_reset_n;

    // UNIT MODELS
    // Bits 0 to 2 are the busy flags of the solver, the covariance update and
    // the coherence unit, each a flop cleared by the early branch.
    reg [2:0] busy_hold = 3'b000;
    reg [2:0] unit_busy;

    always @(posedge clk or negedge unit_rst_n) begin
        if (!unit_rst_n) begin
            unit_busy <= 3'b000;
        end else begin
            unit_busy <= busy_hold;
        end
    end

    // memory_init is busy from its reset and from a start while idle. It is
    // placed on the late branch because its busy flag rises in reset, and on
    // the early branch it would block every request that the gate cases send.
    localparam integer INIT_CYCLES = 20;

    wire init_start;
    reg init_busy;
    integer init_count;

    always @(posedge clk or negedge control_rst_n) begin
        if (!control_rst_n) begin
            init_busy <= 1'b1;
            init_count = INIT_CYCLES;
        end else if (init_start & ~init_busy) begin
            init_busy <= 1'b1;
            init_count = INIT_CYCLES;
        end else if (init_count > 0) begin
            init_count = init_count - 1;
            if (init_count == 0) begin
                init_busy <= 1'b0;
            end
        end
    end

    // MBIST CONTROLLER AND MACROS
    wire        mbist_start;
    wire        mbist_busy;
    wire        mbist_done;
    wire        mbist_pass;
    wire        mbist_fail;
    wire [13:0] mbist_fail_map;

    wire [3:0]   rn_en, rn_men, rn_wen, rn_ren;
    wire [35:0]  rn_addr;
    wire [255:0] rn_din, rn_bm, rn_rdata;
    wire [3:0]   ry_en, ry_men, ry_wen, ry_ren;
    wire [35:0]  ry_addr;
    wire [255:0] ry_din, ry_bm, ry_rdata;
    wire [1:0]   weight_en, weight_men, weight_wen, weight_ren;
    wire [17:0]  weight_addr;
    wire [127:0] weight_din, weight_bm, weight_rdata;
    wire         gain_en, gain_men, gain_wen, gain_ren;
    wire [7:0]   gain_addr;
    wire [15:0]  gain_din, gain_bm, gain_rdata;
    wire [2:0]   steer_en, steer_men, steer_wen, steer_ren;
    wire [26:0]  steer_addr;
    wire [95:0]  steer_din, steer_bm, steer_rdata;

    mbist_controller controller (
        .clk(clk), .rst_n(unit_rst_n), .start(mbist_start), .busy(mbist_busy), .done(mbist_done),
        .pass(mbist_pass), .fail(mbist_fail), .fail_map(mbist_fail_map),
        .rn_bist_en(rn_en), .rn_bist_men(rn_men), .rn_bist_wen(rn_wen), .rn_bist_ren(rn_ren),
        .rn_bist_addr(rn_addr), .rn_bist_din(rn_din), .rn_bist_bm(rn_bm), .rn_bist_rdata(rn_rdata),
        .ry_bist_en(ry_en), .ry_bist_men(ry_men), .ry_bist_wen(ry_wen), .ry_bist_ren(ry_ren),
        .ry_bist_addr(ry_addr), .ry_bist_din(ry_din), .ry_bist_bm(ry_bm), .ry_bist_rdata(ry_rdata),
        .weight_bist_en(weight_en), .weight_bist_men(weight_men), .weight_bist_wen(weight_wen),
        .weight_bist_ren(weight_ren), .weight_bist_addr(weight_addr), .weight_bist_din(weight_din),
        .weight_bist_bm(weight_bm), .weight_bist_rdata(weight_rdata),
        .gain_bist_en(gain_en), .gain_bist_men(gain_men), .gain_bist_wen(gain_wen), .gain_bist_ren(gain_ren),
        .gain_bist_addr(gain_addr), .gain_bist_din(gain_din), .gain_bist_bm(gain_bm), .gain_bist_rdata(gain_rdata),
        .steer_bist_en(steer_en), .steer_bist_men(steer_men), .steer_bist_wen(steer_wen), .steer_bist_ren(steer_ren),
        .steer_bist_addr(steer_addr), .steer_bist_din(steer_din), .steer_bist_bm(steer_bm),
        .steer_bist_rdata(steer_rdata)
    );

    // Macros 0 to 9 in fail_map order are the 512x64 ones, 10 the gain
    // macro and 11 to 13 the steering macros.
    wire [9:0]   big_en = {weight_en, ry_en, rn_en};
    wire [9:0]   big_men = {weight_men, ry_men, rn_men};
    wire [9:0]   big_wen = {weight_wen, ry_wen, rn_wen};
    wire [9:0]   big_ren = {weight_ren, ry_ren, rn_ren};
    wire [89:0]  big_addr = {weight_addr, ry_addr, rn_addr};
    wire [639:0] big_din = {weight_din, ry_din, rn_din};
    wire [639:0] big_bm = {weight_bm, ry_bm, rn_bm};
    wire [639:0] big_rdata;

    assign rn_rdata = big_rdata[255:0];
    assign ry_rdata = big_rdata[511:256];
    assign weight_rdata = big_rdata[639:512];

    genvar m;
    generate
        for (m = 0; m < 10; m = m + 1) begin : big
            sram_512x64 ram (
                .clk(clk), .en(1'b0), .we(1'b0), .addr(9'd0), .wdata(64'd0), .rdata(),
                .bist_en(big_en[m]), .bist_men(big_men[m]), .bist_wen(big_wen[m]), .bist_ren(big_ren[m]),
                .bist_addr(big_addr[9*m+8:9*m]), .bist_din(big_din[64*m+63:64*m]), .bist_bm(big_bm[64*m+63:64*m]),
                .bist_rdata(big_rdata[64*m+63:64*m])
            );
        end

        for (m = 0; m < 3; m = m + 1) begin : steer
            sram_512x32 ram (
                .clk(clk), .en(1'b0), .we(1'b0), .addr(9'd0), .wdata(32'd0), .rdata(),
                .bist_en(steer_en[m]), .bist_men(steer_men[m]), .bist_wen(steer_wen[m]), .bist_ren(steer_ren[m]),
                .bist_addr(steer_addr[9*m+8:9*m]), .bist_din(steer_din[32*m+31:32*m]),
                .bist_bm(steer_bm[32*m+31:32*m]), .bist_rdata(steer_rdata[32*m+31:32*m])
            );
        end
    endgenerate

    sram_256x16 gain_ram (
        .clk(clk), .en(1'b0), .we(1'b0), .addr(8'd0), .wdata(16'd0), .rdata(),
        .bist_en(gain_en), .bist_men(gain_men), .bist_wen(gain_wen), .bist_ren(gain_ren),
        .bist_addr(gain_addr), .bist_din(gain_din), .bist_bm(gain_bm), .bist_rdata(gain_rdata)
    );

    // CORE CONTROL
    reg         ring_req = 1'b0;
    reg         ring_write = 1'b0;
    reg   [6:0] ring_address = 7'd0;
    reg  [15:0] ring_wdata = 16'd0;
    reg         frame_start = 1'b0;
    reg         frame_end = 1'b0;
    wire        ring_ack;
    wire [15:0] ring_rdata;
    wire        refuse_ack;
    wire        mbist_req, mbist_ack, status_req, status_ack;
    wire [18:0] mbist_status;
    wire        accept_enable, sw_req, cfg_enable, cfg_steer_valid, status_ready, status_error;

    core_control control (
        .clk                (clk),
        .rst_n              (control_rst_n),
        .rst_por_n          (por_n),
        .ring_req           (ring_req),
        .ring_write         (ring_write),
        .ring_address       (ring_address),
        .ring_wdata         (ring_wdata),
        .ring_ack           (ring_ack),
        .ring_rdata         (ring_rdata),
        .refuse_req         (1'b0),
        .refuse_ack         (refuse_ack),
        .mbist_req          (mbist_req),
        .mbist_ack          (mbist_ack),
        .status_req         (status_req),
        .mbist_status       (mbist_status),
        .status_ack         (status_ack),
        .solver_busy        (unit_busy[0]),
        .solver_steering    (1'b0),
        .solver_fallback    (1'b0),
        .perf_bin_cycles    (16'd0),
        .perf_sweep_cycles  (16'd0),
        .update_busy        (unit_busy[1]),
        .coherence_busy     (unit_busy[2]),
        .init_busy          (init_busy),
        .frame_start        (frame_start),
        .frame_end          (frame_end),
        .locked             (1'b0),
        .err_early          (1'b0),
        .err_cut            (1'b0),
        .err_long           (1'b0),
        .err_late           (1'b0),
        .err_lost           (1'b0),
        .rx_overflow        (1'b0),
        .mbist_done         (mbist_done),
        .mbist_fail_map     (mbist_fail_map),
        .mbist_start        (mbist_start),
        .init_start         (init_start),
        .accept_enable      (accept_enable),
        .sw_req             (sw_req),
        .sw_addr            (),
        .sw_macro           (),
        .sw_data            (),
        .sw_gnt             (1'b0),
        .cfg_enable         (cfg_enable),
        .cfg_steer_valid    (cfg_steer_valid),
        .cfg_alpha_y_shift  (),
        .cfg_alpha_n_shift  (),
        .cfg_load_rel_shift (),
        .cfg_load_abs       (),
        .cfg_dhrd_floor     (),
        .cfg_gain_min       (),
        .cfg_gate_threshold (),
        .status_ready       (status_ready),
        .status_error       (status_error)
    );

    // TAP
    reg tap_tms = 1'b1;
    reg tap_tdi = 1'b0;
    wire tap_tdo, tap_tdo_enable;

    tap_controller tap (
        .tck          (tck),
        .rst_n        (por_n),
        .tms          (tap_tms),
        .tdi          (tap_tdi),
        .tdo          (tap_tdo),
        .tdo_enable   (tap_tdo_enable),
        .mbist_req    (mbist_req),
        .mbist_ack    (mbist_ack),
        .status_req   (status_req),
        .mbist_status (mbist_status),
        .status_ack   (status_ack)
    );

    // RESULT BOOKKEEPING
    integer failures = 0;
    integer checks = 0;

    task check_value;
        input [8*64-1:0] name;
        input [31:0] seen;
        input [31:0] expected;
        begin
            checks = checks + 1;
            if (seen !== expected) begin
                failures = failures + 1;
                $display("CHECK FAIL %0s: read %h, expected %h at %0t", name, seen, expected, $time);
            end
        end
    endtask

    // MONITORS
    integer start_pulses = 0;
    integer controller_runs = 0;
    integer mbist_acks = 0;

    always @(posedge mbist_start) begin
        start_pulses = start_pulses + 1;
    end

    always @(posedge mbist_busy) begin
        controller_runs = controller_runs + 1;
    end

    always @(mbist_ack) begin
        mbist_acks = mbist_acks + 1;
    end

    // RING HOST
    // The bench stands in for register_ring on the core side of the ring
    // handshake, with its fields held from the request to the acknowledge.
    localparam [6:0] ADDR_CONTROL = 7'h10;
    localparam [6:0] ADDR_ERRORS = 7'h12;

    task ring_access;
        input write;
        input [6:0] address;
        input [15:0] data;
        output [15:0] read_data;
        begin
            @(negedge tck);
            ring_write = write;
            ring_address = address;
            ring_wdata = data;
            ring_req = ~ring_req;
            while (ring_ack !== ring_req) begin
                @(posedge tck);
            end
            @(posedge tck);
            read_data = ring_rdata;
        end
    endtask

    task ring_write_register;
        input [6:0] address;
        input [15:0] data;
        reg [15:0] unused;
        begin
            ring_access(1'b1, address, data, unused);
        end
    endtask

    task ring_read_register;
        input [6:0] address;
        output [15:0] data;
        begin
            ring_access(1'b0, address, 16'd0, data);
        end
    endtask

    // TAP HOST
    task tap_step;
        input tms;
        input tdi;
        output tdo;
        begin
            @(negedge tck);
            tap_tms = tms;
            tap_tdi = tdi;
            @(posedge tck);
            tdo = tap_tdo;
        end
    endtask

    // From Run-Test/Idle to Run-Test/Idle, LSB first.
    task tap_shift_ir;
        input [3:0] instruction;
        integer i;
        reg unused;
        begin
            tap_step(1'b1, 1'b0, unused);
            tap_step(1'b1, 1'b0, unused);
            tap_step(1'b0, 1'b0, unused);
            tap_step(1'b0, 1'b0, unused);
            for (i = 0; i < 4; i = i + 1) begin
                tap_step(i == 3, instruction[i], unused);
            end
            tap_step(1'b1, 1'b0, unused);
            tap_step(1'b0, 1'b0, unused);
        end
    endtask

    task tap_shift_dr;
        input integer length;
        input [31:0] data_in;
        output [31:0] data_out;
        integer i;
        reg bit_out;
        begin
            data_out = 32'd0;
            tap_step(1'b1, 1'b0, bit_out);
            tap_step(1'b0, 1'b0, bit_out);
            tap_step(1'b0, 1'b0, bit_out);
            for (i = 0; i < length; i = i + 1) begin
                tap_step(i == length - 1, data_in[i], bit_out);
                data_out[i] = bit_out;
            end
            tap_step(1'b1, 1'b0, bit_out);
            tap_step(1'b0, 1'b0, bit_out);
        end
    endtask

    task request_mbist;
        reg [31:0] unused;
        begin
            tap_shift_ir(4'b1000);
            tap_shift_dr(1, 32'd1, unused);
        end
    endtask

    task read_mbist_status;
        output [18:0] value;
        reg [31:0] shifted;
        begin
            tap_shift_ir(4'b1001);
            tap_shift_dr(19, 32'd0, shifted);
            value = shifted[18:0];
        end
    endtask

    // CORE SOFT RESET
    // Called at a core edge. The early branch falls lead ns before the edge
    // that comes edges_ahead (2 or more) edges later, and the late branch
    // 0.6 ns after it. The release follows a core edge, as from
    // core_reset_sync.
    task core_soft_reset;
        input integer edges_ahead;
        input real lead;
        begin
            repeat (edges_ahead - 2) @(posedge clk);
            #(2.0 * CORE_PERIOD - lead - UNIT_DELAY);
            core_reset_n = 1'b0;
            repeat (3) @(posedge clk);
            busy_hold = 3'b000;
            #0.2;
            core_reset_n = 1'b1;
        end
    endtask

    // CASES
    `include "mbist_abort_tests.vh"

    initial begin
        #(200_000_000);
        $display("BENCH FAIL watchdog");
        $finish;
    end

endmodule
