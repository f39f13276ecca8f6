`timescale 1ns/10ps
module scan_shift_tb;

    parameter LENGTH0 = 0;
    parameter LENGTH1 = 0;
    parameter LENGTH2 = 0;
    parameter LENGTH3 = 0;
    parameter PATTERN = 160;    // bits that travel the whole of every chain
    parameter WALK = 32;        // leading bits that carry the walking one

    localparam LONGEST = (LENGTH0 > LENGTH1 ? LENGTH0 : LENGTH1) > (LENGTH2 > LENGTH3 ? LENGTH2 : LENGTH3)
                       ? (LENGTH0 > LENGTH1 ? LENGTH0 : LENGTH1) : (LENGTH2 > LENGTH3 ? LENGTH2 : LENGTH3);
    localparam CYCLES = LONGEST + PATTERN;

    reg         clk_core = 1'b0;
    reg  [15:0] rx_data = 16'h0000;
    wire        tx_clk;
    wire        tx_frame;
    wire        tx_valid;
    wire [15:0] tx_data;
    wire [1:0]  status;
    wire        ring_do;
    wire        tap_tdo;

    // rst_n stays high through the shift. In test_mode it drives the reset pin of every scanned flop
    // directly, past the synchronizers, so a low level at any point would clear the chains.
    palmchat_bf dut (
        .rx_clk    (1'b0),
        .rx_frame  (1'b0),
        .rx_valid  (1'b0),
        .rx_data   (rx_data),
        .tx_clk    (tx_clk),
        .tx_frame  (tx_frame),
        .tx_valid  (tx_valid),
        .tx_data   (tx_data),
        .clk_core  (clk_core),
        .rst_n     (1'b1),
        .scan_en   (1'b1),
        .test_mode (1'b1),
        .status    (status),
        .ring_clk  (1'b0),
        .ring_sel  (1'b0),
        .ring_di   (1'b0),
        .ring_do   (ring_do),
        .tap_tms   (1'b1),
        .tap_tdi   (1'b0),
        .tap_tdo   (tap_tdo)
    );

    // SHIFT CLOCK
    always #20.0 clk_core = ~clk_core;

    // PATTERN
    // Each chain gets a walking one at its own position, then its own 16-bit LFSR sequence.
    reg [3:0]  stream [0:CYCLES-1];
    reg [15:0] lfsr [0:3];
    integer    cycle;
    integer    chain;

    initial begin
        lfsr[0] = 16'hace1;
        lfsr[1] = 16'h1d2b;
        lfsr[2] = 16'h5a5a;
        lfsr[3] = 16'h0f0f;
        for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
            for (chain = 0; chain < 4; chain = chain + 1) begin
                if (cycle < WALK) begin
                    stream[cycle][chain] = (cycle == 3 + 7 * chain);
                end else begin
                    stream[cycle][chain] = lfsr[chain][0];
                    lfsr[chain] = lfsr[chain][0] ? (lfsr[chain] >> 1) ^ 16'hb400 : lfsr[chain] >> 1;
                end
            end
        end
    end

    // SHIFT AND COMPARE
    // Inputs change and outputs are read on the falling edge. Before rising edge t the last flop of a
    // chain of length L holds the bit shifted in at edge t - L.
    integer length [0:3];
    integer compared [0:3];
    integer wrong [0:3];
    integer unknown [0:3];
    integer first_error [0:3];
    integer failed;
    reg     expected;
    reg     observed;

    initial begin
        length[0] = LENGTH0;
        length[1] = LENGTH1;
        length[2] = LENGTH2;
        length[3] = LENGTH3;
        for (chain = 0; chain < 4; chain = chain + 1) begin
            compared[chain] = 0;
            wrong[chain] = 0;
            unknown[chain] = 0;
            first_error[chain] = -1;
        end

        for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
            @(negedge clk_core);
            for (chain = 0; chain < 4; chain = chain + 1) begin
                if (length[chain] > 0 && cycle >= length[chain]) begin
                    expected = stream[cycle - length[chain]][chain];
                    observed = tx_data[chain];
                    compared[chain] = compared[chain] + 1;
                    if (observed !== 1'b0 && observed !== 1'b1) begin
                        unknown[chain] = unknown[chain] + 1;
                    end else if (observed !== expected) begin
                        wrong[chain] = wrong[chain] + 1;
                    end
                    if (observed !== expected && first_error[chain] < 0) begin
                        first_error[chain] = cycle;
                    end
                end
            end
            rx_data[3:0] = stream[cycle];
        end

        // RESULTS
        failed = 0;
        for (chain = 0; chain < 4; chain = chain + 1) begin
            if (length[chain] < 1 || compared[chain] != CYCLES - length[chain] || wrong[chain] + unknown[chain] > 0) begin
                failed = failed + 1;
                $display("SCAN chain %0d rx_data[%0d] to tx_data[%0d] length %0d: %0d bits compared, %0d wrong, %0d unknown, first at cycle %0d FAIL",
                         chain, chain, chain, length[chain], compared[chain], wrong[chain], unknown[chain], first_error[chain]);
            end else begin
                $display("SCAN chain %0d rx_data[%0d] to tx_data[%0d] length %0d: %0d bits compared, 0 wrong, 0 unknown PASS",
                         chain, chain, chain, length[chain], compared[chain]);
            end
        end
        if (failed > 0) begin
            $display("SCAN FAIL %0d of 4 chains", failed);
        end else begin
            $display("SCAN PASS %0d shift cycles", CYCLES);
        end
        $finish;
    end

endmodule
