// Common exponent of one covariance update and the two alignment amounts.
module covariance_exponent (
    input               clk,
    input  [119:0]      stored_diagonal,   // mantissas 0 to 3 of the even word
    input  [4:0]        stored_exponent,
    input  [4:0]        product_exponent,
    input  [3:0]        shift,
    output [4:0]        common_exponent,   // one cycle after the word
    output [5:0]        old_shift,         // 28 + E - e
    output [4:0]        new_shift          // E
);

    // STORED DIAGONAL
    integer bit_index;
    reg [4:0] length;

    wire [28:0] diagonal = stored_diagonal[28:0] | stored_diagonal[58:30]
                         | stored_diagonal[88:60] | stored_diagonal[118:90];

    always @(*) begin
        length = 5'd0;
        for (bit_index = 0; bit_index < 29; bit_index = bit_index + 1) begin
            if (diagonal[bit_index]) begin
                length = bit_index[4:0] + 5'd1;
            end
        end
    end

    // The read register sits at the macros, so the leading one is registered
    // here before the exponent arithmetic.
    reg [4:0] length_q;
    reg [4:0] exponent_q;

    always @(posedge clk) begin
        length_q   <= length;
        exponent_q <= stored_exponent;
    end

    // SCALED AND RAISED EXPONENT
    // normal = e - (28 - length), within 0 to 31
    wire [6:0] normal_sum      = {2'd0, exponent_q} + {2'd0, length_q};
    wire [4:0] normal_exponent = (normal_sum < 7'd28) ? 5'd0
                               : (normal_sum > 7'd59) ? 5'd31
                               : normal_sum[4:0] - 5'd28;
    wire [4:0] raised_exponent = (normal_exponent > product_exponent) ? normal_exponent : product_exponent;

    // With a zero shift the old value has no weight, and x x^H alone sets the exponent.
    assign common_exponent = (shift == 4'd0) ? product_exponent : raised_exponent;

    // ALIGNMENT AMOUNTS
    // The lanes place both values 28 bits up before one right shift.
    assign old_shift = 6'd28 + {1'b0, common_exponent} - {1'b0, exponent_q};
    assign new_shift = common_exponent;

endmodule
