// One element of the covariance update: operands, align, scaled step, sum.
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

    // OPERANDS
    // The values come from wide selects and are registered before the shifters.
    reg [29:0] old_taken;
    reg [32:0] new_taken;

    always @(posedge clk) begin
        old_taken <= old_value;
        new_taken <= new_value;
    end

    // ALIGN
    // Both values are placed 28 bits up and shifted right by one amount,
    // which covers the left and the right alignment with one shifter. A
    // right shift rounds down.
    wire signed [57:0] old_placed  = {old_taken, 28'd0};
    wire signed [60:0] new_placed  = {new_taken, 28'd0};
    wire signed [57:0] old_shifted = old_placed >>> old_shift;
    wire signed [60:0] new_shifted = new_placed >>> new_shift;

    reg signed [29:0] old_aligned;
    reg signed [29:0] new_aligned;

    always @(posedge clk) begin
        old_aligned <= keep_old ? old_shifted[29:0] : 30'sd0;
        new_aligned <= new_shifted[29:0];
    end

    // STEP
    // The step (new - old) >> s is taken as (new >> s) - (old >> s), less one
    // when the bits shifted out of new are below those of old, so that no
    // subtraction comes before the shifters. It is rounded away from zero,
    // so a constant input is reached exactly and a silent input decays to zero.
    wire [29:0] lost_mask = ~(30'h3FFF_FFFF << align_shift);
    wire [29:0] new_lost  = new_aligned & lost_mask;
    wire [29:0] old_lost  = old_aligned & lost_mask;

    reg signed [29:0] base;
    reg signed [29:0] new_high;
    reg signed [29:0] old_high;
    reg               borrow;
    reg               round_up;

    always @(posedge clk) begin
        base     <= old_aligned;
        new_high <= new_aligned >>> align_shift;
        old_high <= old_aligned >>> align_shift;
        borrow   <= (new_lost < old_lost);
        round_up <= (new_aligned >= old_aligned) & (new_lost != old_lost);
    end

    // SUM
    // base + new_high - old_high - borrow + round_up, with -x = ~x + 1. Two
    // carry-save levels leave two words, and their add is split at bit 16
    // with the upper half formed for both carries, so that no carry chain
    // is longer than 16 bits.
    wire [30:0] term_base = {base[29], base};
    wire [30:0] term_new  = {new_high[29], new_high};
    wire [30:0] term_old  = ~{old_high[29], old_high};
    wire [30:0] term_ones = {29'd0, ~borrow & round_up, ~borrow ^ round_up};
    wire [30:0] first_sum   = term_base ^ term_new ^ term_old;
    wire [30:0] first_carry = ((term_base & term_new) | (term_base & term_old) | (term_new & term_old)) << 1;
    wire [30:0] last_sum    = first_sum ^ first_carry ^ term_ones;
    wire [30:0] last_carry  = ((first_sum & first_carry) | (first_sum & term_ones) | (first_carry & term_ones)) << 1;

    wire [16:0] sum_low   = {1'b0, last_sum[15:0]} + {1'b0, last_carry[15:0]};
    wire [14:0] sum_high0 = last_sum[30:16] + last_carry[30:16];
    wire [15:0] sum_high1 = {last_sum[30:16], 1'b1} + {last_carry[30:16], 1'b1};
    wire [30:0] sum       = {sum_low[16] ? sum_high1[15:1] : sum_high0, sum_low[15:0]};

    assign result = sum[29:0];

endmodule
