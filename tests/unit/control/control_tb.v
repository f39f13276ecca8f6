`timescale 1ns/1ps

module control_tb;

    // CLOCKS
    localparam real CORE_HALF = 4.255;
    localparam real RX_HALF = 10.0;
    localparam real RING_HALF = 50.0;
    localparam real RESET_MIN_NS = 200.0;

    reg clk_core_pad = 1'b0;
    reg rx_clk_pad = 1'b0;
    reg ring_clk_pad = 1'b0;

    always #(CORE_HALF) clk_core_pad = ~clk_core_pad;
    always #(RX_HALF) rx_clk_pad = ~rx_clk_pad;
    always #(RING_HALF) ring_clk_pad = ~ring_clk_pad;

    // DUT
    reg rst_n_pad;                 // unknown until the power-up test drives it
    reg test_mode = 1'b0;
    reg ring_sel = 1'b0;
    reg ring_di = 1'b0;
    reg tap_tms = 1'b1;
    reg tap_tdi = 1'b0;

    wire clk_core, clk_rx, clk_ring, clk_tck;
    wire rst_core_n, rst_core_por_n, rst_rx_n, rst_rx_core_n, rst_ring_n, rst_tck_n;
    wire rx_soft_reset, core_soft_reset;
    wire ring_do, tap_tdo, tap_tdo_enable;
    wire ring_req, ring_write, ring_ack, refuse_req, refuse_ack;
    wire [6:0] ring_address;
    wire [15:0] ring_wdata, ring_rdata;
    wire mbist_req, mbist_ack, status_req, status_ack;
    wire [18:0] mbist_status;

    reg solver_busy = 1'b0;
    reg solver_steering = 1'b0;
    reg solver_fallback = 1'b0;
    reg [15:0] perf_bin_cycles = 16'd0;
    reg [15:0] perf_sweep_cycles = 16'd0;
    reg update_busy = 1'b0;
    reg coherence_busy = 1'b0;
    reg init_busy = 1'b1;
    reg frame_start = 1'b0;
    reg frame_end = 1'b0;
    reg locked = 1'b0;
    reg err_early = 1'b0;
    reg err_cut = 1'b0;
    reg err_long = 1'b0;
    reg err_late = 1'b0;
    reg err_lost = 1'b0;
    reg rx_overflow = 1'b0;
    reg mbist_busy = 1'b0;
    reg mbist_done = 1'b0;
    reg [13:0] mbist_fail_map = 14'd0;
    reg sw_gnt = 1'b0;

    wire mbist_start, init_start, accept_enable;
    wire sw_req;
    wire [8:0] sw_addr;
    wire [1:0] sw_macro;
    wire [31:0] sw_data;
    wire cfg_enable, cfg_steer_valid;
    wire [3:0] cfg_alpha_y_shift, cfg_alpha_n_shift, cfg_load_rel_shift;
    wire [15:0] cfg_load_abs, cfg_dhrd_floor, cfg_gate_threshold;
    wire [14:0] cfg_gain_min;
    wire status_ready, status_error;

    clock_reset clocks (
        .clk_core_pad    (clk_core_pad),
        .rx_clk_pad      (rx_clk_pad),
        .ring_clk_pad    (ring_clk_pad),
        .rst_n_pad       (rst_n_pad),
        .test_mode       (test_mode),
        .rx_soft_reset   (rx_soft_reset),
        .core_soft_reset (core_soft_reset),
        .clk_core        (clk_core),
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

    register_ring ring (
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

    tap_controller tap (
        .tck          (clk_tck),
        .rst_n        (rst_tck_n),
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

    core_control control (
        .clk                (clk_core),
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
        .status_req         (status_req),
        .mbist_status       (mbist_status),
        .status_ack         (status_ack),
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
        .status_ready       (status_ready),
        .status_error       (status_error)
    );

    // ADDRESSES
    localparam [6:0] ADDR_ID = 7'h00;
    localparam [6:0] ADDR_RESET = 7'h01;
    localparam [6:0] ADDR_RING_STATUS = 7'h02;
    localparam [6:0] ADDR_CONTROL = 7'h10;
    localparam [6:0] ADDR_STATUS = 7'h11;
    localparam [6:0] ADDR_ERRORS = 7'h12;
    localparam [6:0] ADDR_FALLBACK_COUNT = 7'h13;
    localparam [6:0] ADDR_SOLVER_BIN_MAX = 7'h14;
    localparam [6:0] ADDR_SOLVER_SWEEP_MAX = 7'h15;
    localparam [6:0] ADDR_FRAME_COUNT = 7'h16;
    localparam [6:0] ADDR_STEER_ADDR = 7'h30;
    localparam [6:0] ADDR_STEER_DATA_LO = 7'h31;
    localparam [6:0] ADDR_STEER_DATA_HI = 7'h32;

    // RESULT BOOKKEEPING
    integer failures = 0;
    integer checks = 0;

    task check;
        input [8*64-1:0] name;
        input condition;
        begin
            checks = checks + 1;
            if (condition !== 1'b1) begin
                failures = failures + 1;
                $display("CHECK FAIL %0s at %0t", name, $time);
            end
        end
    endtask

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

    // UNIT MODELS
    integer steer_delay = 3;
    integer steer_writes = 0;
    reg [8:0] steer_last_addr;
    reg [1:0] steer_last_macro;
    reg [31:0] steer_last_data;

    always @(posedge clk_core) begin
        sw_gnt <= 1'b0;
        if (sw_req & ~sw_gnt) begin
            if (steer_delay == 0) begin
                sw_gnt <= 1'b1;
                steer_writes = steer_writes + 1;
                steer_last_addr = sw_addr;
                steer_last_macro = sw_macro;
                steer_last_data = sw_data;
            end else begin
                steer_delay = steer_delay - 1;
            end
        end
    end

    // memory_init is busy from reset and starts itself after it. A start
    // while busy is ignored.
    integer init_cycles = 20;
    integer init_starts = 0;
    integer init_passes = 0;

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            init_busy <= 1'b1;
            init_cycles = 20;
        end else if (init_start & ~init_busy) begin
            init_starts = init_starts + 1;
            init_busy <= 1'b1;
            init_cycles = 20;
        end else if (init_cycles > 0) begin
            init_cycles = init_cycles - 1;
            if (init_cycles == 0) begin
                init_busy <= 1'b0;
                init_passes = init_passes + 1;
            end
        end
    end

    // MBIST clears done and its map when a start finds it idle, and raises
    // done with the final map at the edge on which busy falls. A start while
    // busy is counted but ignored, as in the controller.
    integer mbist_starts = 0;
    integer mbist_cycles = 0;
    integer mbist_run_cycles = 40;
    reg [13:0] mbist_result = 14'd0;
    reg force_end = 1'b0;

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            mbist_busy <= 1'b0;
            mbist_done <= 1'b0;
            mbist_fail_map <= 14'd0;
            mbist_cycles = 0;
        end else if (mbist_start & ~mbist_busy) begin
            mbist_starts = mbist_starts + 1;
            mbist_busy <= 1'b1;
            mbist_done <= 1'b0;
            mbist_fail_map <= 14'd0;
            mbist_cycles = mbist_run_cycles;
        end else begin
            if (mbist_start) begin
                mbist_starts = mbist_starts + 1;
            end
            if (mbist_cycles > 0) begin
                mbist_cycles = force_end ? 0 : mbist_cycles - 1;
                if (mbist_cycles == 0) begin
                    mbist_busy <= 1'b0;
                    mbist_done <= 1'b1;
                    mbist_fail_map <= mbist_result;
                end
            end
        end
    end

    // Transfers seen on the MBIST status handshake, counted on each side.
    integer status_sends = 0;
    integer status_receives = 0;
    reg [18:0] sent_value;
    reg status_mismatch = 1'b0;

    always @(status_req) begin
        if (rst_core_por_n === 1'b1) begin
            status_sends = status_sends + 1;
            sent_value = mbist_status;
        end
    end

    always @(status_ack) begin
        if (rst_tck_n === 1'b1) begin
            status_receives = status_receives + 1;
            if (tap.status_copy !== sent_value) begin
                status_mismatch = 1'b1;
            end
        end
    end

    // CORE-SIDE PULSES
    task core_pulse;
        input integer which;
        begin
            @(negedge clk_core_pad);
            case (which)
                0: frame_start = 1'b1;
                1: frame_end = 1'b1;
                2: err_cut = 1'b1;
                3: err_early = 1'b1;
                4: rx_overflow = 1'b1;
                5: solver_fallback = 1'b1;
                6: err_long = 1'b1;
                7: err_late = 1'b1;
                8: err_lost = 1'b1;
                default: ;
            endcase
            @(negedge clk_core_pad);
            frame_start = 1'b0;
            frame_end = 1'b0;
            err_cut = 1'b0;
            err_early = 1'b0;
            err_long = 1'b0;
            err_late = 1'b0;
            err_lost = 1'b0;
            rx_overflow = 1'b0;
            solver_fallback = 1'b0;
        end
    endtask

    task core_cycles;
        input integer count;
        integer i;
        begin
            for (i = 0; i < count; i = i + 1) begin
                @(posedge clk_core_pad);
            end
        end
    endtask

    // Set while rst_n is cut into traffic. The host tasks then stop driving
    // and return at their next step.
    reg traffic_stop = 1'b0;

    // RING HOST
    // Inputs change on the falling edge. ring_do is read on the rising edge
    // that ends its slot, before the chip updates it.
    task ring_access;
        input write;
        input [6:0] address;
        input [15:0] data;
        output [15:0] read_data;
        reg [26:0] frame;
        integer slot;
        begin
            frame = {write, address, 3'b000, data};
            read_data = 16'd0;
            for (slot = 0; slot < 27 && !traffic_stop; slot = slot + 1) begin
                @(negedge ring_clk_pad);
                if (!traffic_stop) begin
                    ring_sel = 1'b1;
                    ring_di = frame[26 - slot];
                end
                @(posedge ring_clk_pad);
                if (slot >= 11) begin
                    read_data = {read_data[14:0], ring_do};
                end
            end
            if (!traffic_stop) begin
                @(negedge ring_clk_pad);
                ring_sel = 1'b0;
                ring_di = 1'b0;
                @(posedge ring_clk_pad);
            end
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
            tdo = 1'b0;
            if (!traffic_stop) begin
                @(negedge ring_clk_pad);
                if (!traffic_stop) begin
                    tap_tms = tms;
                    tap_tdi = tdi;
                end
                @(posedge ring_clk_pad);
                tdo = tap_tdo;
            end
        end
    endtask

    task tap_reset;
        integer i;
        reg unused;
        begin
            for (i = 0; i < 5; i = i + 1) begin
                tap_step(1'b1, 1'b0, unused);
            end
            tap_step(1'b0, 1'b0, unused);
        end
    endtask

    // From Run-Test/Idle to Run-Test/Idle. The shift data is LSB first.
    task tap_shift_ir;
        input [3:0] instruction;
        output [3:0] captured;
        integer i;
        reg bit_out;
        begin
            tap_step(1'b1, 1'b0, bit_out);
            tap_step(1'b1, 1'b0, bit_out);
            tap_step(1'b0, 1'b0, bit_out);
            tap_step(1'b0, 1'b0, bit_out);
            for (i = 0; i < 4; i = i + 1) begin
                tap_step(i == 3, instruction[i], bit_out);
                captured[i] = bit_out;
            end
            tap_step(1'b1, 1'b0, bit_out);
            tap_step(1'b0, 1'b0, bit_out);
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

    task read_mbist_status;
        output [18:0] value;
        reg [3:0] unused_ir;
        reg [31:0] shifted;
        begin
            tap_shift_ir(4'b1001, unused_ir);
            tap_shift_dr(19, 32'd0, shifted);
            value = shifted[18:0];
        end
    endtask

    task request_mbist;
        reg [3:0] unused_ir;
        reg [31:0] unused_dr;
        begin
            tap_shift_ir(4'b1000, unused_ir);
            tap_shift_dr(1, 32'd1, unused_dr);
        end
    endtask

    // CHIP RESET
    task chip_reset;
        input real length_ns;
        begin
            rst_n_pad = 1'b0;
            #(length_ns);
            rst_n_pad = 1'b1;
        end
    endtask

    // rst_ring_n rises two ring_clk edges after rst_n, and the ring then has
    // to sample ring_sel low once before a transaction can begin.
    task wait_ring_released;
        begin
            repeat (3) @(posedge ring_clk_pad);
        end
    endtask

    task wait_ring_idle;
        begin
            repeat (4) @(posedge ring_clk_pad);
        end
    endtask

    // Control outputs must be known from the end of reset.
    reg outputs_known;

    always @(*) begin
        outputs_known = ^{ring_do, tap_tdo, tap_tdo_enable, mbist_start, init_start, accept_enable,
                          sw_req, sw_addr, sw_macro, sw_data, cfg_enable, cfg_steer_valid,
                          cfg_alpha_y_shift, cfg_alpha_n_shift, cfg_load_rel_shift, cfg_load_abs,
                          cfg_dhrd_floor, cfg_gain_min, cfg_gate_threshold, status_ready, status_error,
                          rst_core_n, rst_core_por_n, rst_rx_n, rst_rx_core_n, rst_ring_n, rst_tck_n} !== 1'bx;
    end

    reg watch_unknown = 1'b0;

    always @(posedge clk_core_pad) begin
        if (watch_unknown & ~outputs_known) begin
            failures = failures + 1;
            watch_unknown = 1'b0;
            $display("CHECK FAIL outputs_known at %0t", $time);
        end
    end

    // TESTS
    `include "control_tests.vh"

    initial begin
        #(20_000_000);
        $display("BENCH FAIL watchdog");
        $finish;
    end

endmodule
