// Four-state reset check: no control output of the chip is unknown after rst_n.
`timescale 1ns/1ps
module xcheck_tb;

    reg         clk_core = 1'b0;
    reg         rx_clk = 1'b0;
    reg         ring_clk = 1'b0;
    reg         rst_n = 1'b0;
    reg         rx_frame = 1'b0;
    reg         rx_valid = 1'b0;
    reg  [15:0] rx_data = 16'h0000;
    reg         ring_sel = 1'b0;
    reg         ring_di = 1'b0;
    reg         tap_tms = 1'b1;
    reg         tap_tdi = 1'b0;
    wire        tx_clk;
    wire        tx_frame;
    wire        tx_valid;
    wire [15:0] tx_data;
    wire [1:0]  status;
    wire        ring_do;
    wire        tap_tdo;

    palmchat_bf dut (
        .rx_clk    (rx_clk),
        .rx_frame  (rx_frame),
        .rx_valid  (rx_valid),
        .rx_data   (rx_data),
        .tx_clk    (tx_clk),
        .tx_frame  (tx_frame),
        .tx_valid  (tx_valid),
        .tx_data   (tx_data),
        .clk_core  (clk_core),
        .rst_n     (rst_n),
        .scan_en   (1'b0),
        .test_mode (1'b0),
        .status    (status),
        .ring_clk  (ring_clk),
        .ring_sel  (ring_sel),
        .ring_di   (ring_di),
        .ring_do   (ring_do),
        .tap_tms   (tap_tms),
        .tap_tdi   (tap_tdi),
        .tap_tdo   (tap_tdo)
    );

    // CLOCKS
    always #4.255 clk_core = ~clk_core;
    always #10.0 rx_clk = ~rx_clk;
    always #50.0 ring_clk = ~ring_clk;

    // CHECK
    // Outputs are judged from 1 us after rst_n rises, on every clk_core edge for 40 us. TDO may float
    // while the TAP is not shifting, which 1149.1 requires, so only 0, 1 or Z is accepted there.
    integer errors = 0;
    integer checks = 0;
    reg     judging = 1'b0;

    always @(posedge clk_core) begin
        if (judging) begin
            checks = checks + 1;
            if (^{tx_clk, tx_frame, tx_valid, status, ring_do} === 1'bx) begin
                errors = errors + 1;
                if (errors <= 10) begin
                    $display("XCHECK unknown at %0t: tx_clk %b tx_frame %b tx_valid %b status %b ring_do %b",
                             $time, tx_clk, tx_frame, tx_valid, status, ring_do);
                end
            end
            if (tap_tdo === 1'bx) begin
                errors = errors + 1;
                if (errors <= 10) begin
                    $display("XCHECK unknown at %0t: tap_tdo", $time);
                end
            end
            if (^tx_data === 1'bx) begin
                errors = errors + 1;
                if (errors <= 10) begin
                    $display("XCHECK unknown at %0t: tx_data %b", $time, tx_data);
                end
            end
        end
    end

    initial begin
        #1000;
        rst_n = 1'b1;
        #1000;
        judging = 1'b1;
        #40000;
        judging = 1'b0;
        if (checks == 0) begin
            $display("XCHECK FAIL no output was judged");
        end else if (errors != 0) begin
            $display("XCHECK FAIL %0d unknown samples in %0d", errors, checks);
        end else begin
            $display("XCHECK PASS %0d samples, every control output known", checks);
        end
        $finish;
    end

endmodule
