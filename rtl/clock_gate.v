// Latch-based clock gate built on the kit's integrated gating cell.
module clock_gate (
    input  clk,
    input  enable,
    input  test_enable,
    output gclk
);

    sg13g2_slgcp_1 gate_cell (
        .GATE (enable),
        .SCE  (test_enable),
        .CLK  (clk),
        .GCLK (gclk)
    );

endmodule
