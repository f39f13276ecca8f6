// One element of the covariance update: align, scaled step, sum.
module covariance_lane (
    input                clk,
    input  [29:0]        old_value,
    input  [32:0]        new_value,
    input                old_down,
    input  [4:0]         old_amount,
    input                new_down,
    input  [4:0]         new_amount,
    input                keep_old,
    input  [3:0]         align_shift,
    output [29:0]        result
);

    // ALIGN
    // A right shift rounds down.
    wire signed [29:0] old_signed = old_value;
    wire signed [32:0] new_signed = new_value;
    wire signed [29:0] old_left   = old_signed <<< old_amount;
    wire signed [29:0] old_right  = old_signed >>> old_amount;
    wire signed [29:0] new_left   = new_signed[29:0] <<< new_amount;
    wire signed [32:0] new_right  = new_signed >>> new_amount[1:0];

    reg signed [29:0] old_aligned;
    reg signed [29:0] new_aligned;

    always @(posedge clk) begin
        if (!keep_old) begin
            old_aligned <= 30'sd0;
        end else if (old_down) begin
            old_aligned <= old_right;
        end else begin
            old_aligned <= old_left;
        end
        if (new_down) begin
            new_aligned <= new_right[29:0];
        end else begin
            new_aligned <= new_left;
        end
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
