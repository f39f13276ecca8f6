// One element of the covariance update: align, scaled step, sum.
module covariance_lane (
    input                clk,
    input  [29:0]        old_value,
    input  [32:0]        new_value,
    input  [5:0]         old_shift,
    input  [4:0]         new_shift,
    input                keep_old,
    input  [3:0]         align_shift,
    output [29:0]        result
);

    // ALIGN
    // Both values are placed 28 bits up and shifted right by one amount,
    // which covers the left and the right alignment with one shifter. A
    // right shift rounds down.
    wire signed [57:0] old_placed  = {old_value, 28'd0};
    wire signed [60:0] new_placed  = {new_value, 28'd0};
    wire signed [57:0] old_shifted = old_placed >>> old_shift;
    wire signed [60:0] new_shifted = new_placed >>> new_shift;

    reg signed [29:0] old_aligned;
    reg signed [29:0] new_aligned;

    always @(posedge clk) begin
        old_aligned <= keep_old ? old_shifted[29:0] : 30'sd0;
        new_aligned <= new_shifted[29:0];
    end

    // STEP
    // The step is rounded away from zero, so a constant input is reached
    // exactly and a silent input decays to zero.
    wire signed [30:0] difference = new_aligned - old_aligned;
    wire signed [30:0] floor_step = difference >>> align_shift;
    wire [30:0]        lost_mask  = ~(31'h7FFF_FFFF << align_shift);
    wire               round_up   = ~difference[30] & (|(difference & lost_mask));

    reg signed [29:0] base;
    reg signed [30:0] increment;
    reg               carry;

    always @(posedge clk) begin
        base      <= old_aligned;
        increment <= floor_step;
        carry     <= round_up;
    end

    // SUM
    wire signed [30:0] sum = base + increment + carry;

    assign result = sum[29:0];

endmodule
