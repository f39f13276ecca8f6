// Complex multiply-accumulate lane of the weight solver with its result formatting.
module solver_lane (
    input  wire               clk,
    input  wire               rst_n,

    input  wire               issue,
    input  wire signed [17:0] a_re,
    input  wire signed [17:0] a_im,
    input  wire signed [9:0]  a_exp,
    input  wire signed [17:0] b_re,
    input  wire signed [17:0] b_im,
    input  wire signed [9:0]  b_exp,
    input  wire [1:0]         mode,
    input  wire               conj,
    input  wire               negate,
    input  wire               first,
    input  wire               last,
    input  wire [5:0]         sigma,
    input  wire [1:0]         post,
    input  wire [5:0]         dest,
    input  wire [15:0]        dhrd_floor,
    output wire               hold,

    output reg                write_valid,
    output reg  [5:0]         write_index,
    output wire [17:0]        write_re,
    output wire [17:0]        write_im,
    output wire [9:0]         write_exp,

    output reg                recip_valid,
    output reg  [31:0]        recip_x,
    output reg  [5:0]         recip_index,
    output reg  [9:0]         recip_offset,
    output reg                fail,

    output reg                weight_valid,
    output reg  [2:0]         weight_slot,
    output reg  [15:0]        weight_re,
    output reg  [15:0]        weight_im
);

    // Mode 1 keeps only the real part and needs no code of its own here.
    localparam [1:0] MODE_SCALE = 2'd0;       // b is real, both parts in one cycle
    localparam [1:0] MODE_FULL = 2'd2;        // real part, then imaginary part

    localparam [1:0] POST_NORMALIZE = 2'd0;
    localparam [1:0] POST_PIVOT = 2'd1;
    localparam [1:0] POST_SUM = 2'd2;
    localparam [1:0] POST_WEIGHT = 2'd3;

    // OPERAND STAGE
    reg               operand_valid;
    reg               operand_second;
    reg signed [17:0] operand_a_re;
    reg signed [17:0] operand_a_im;
    reg signed [17:0] operand_factor_one;   // b_re, then b_im for the imaginary half
    reg signed [17:0] operand_factor_two;   // b_im, then b_re
    reg signed [9:0]  operand_a_exp;
    reg signed [9:0]  operand_b_exp;
    reg [1:0]         operand_mode;
    reg               operand_conj;
    reg               operand_negate;
    reg               operand_first;
    reg               operand_last;
    reg [5:0]         operand_sigma;
    reg [1:0]         operand_post;
    reg [5:0]         operand_dest;

    // A full product keeps its operands for a second cycle, so the next issue waits.
    assign hold = operand_valid && (operand_mode == MODE_FULL) && !operand_second;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            operand_valid <= 1'b0;
            operand_second <= 1'b0;
            operand_first <= 1'b0;
            operand_last <= 1'b0;
        end else if (hold) begin
            operand_second <= 1'b1;
        end else begin
            operand_valid <= issue;
            operand_second <= 1'b0;
            operand_first <= first;
            operand_last <= last;
        end
    end

    // The operands load whenever the stage is not held, so the issue decision stays off their enable.
    // A held full product swaps its two factors for the imaginary half.
    always @(posedge clk) begin
        if (hold) begin
            operand_factor_one <= operand_factor_two;
            operand_factor_two <= operand_factor_one;
        end else begin
            operand_a_re <= a_re;
            operand_a_im <= a_im;
            operand_factor_one <= b_re;
            operand_factor_two <= (mode == MODE_SCALE) ? b_re : b_im;
            operand_a_exp <= a_exp;
            operand_b_exp <= b_exp;
            operand_mode <= mode;
            operand_conj <= conj;
            operand_negate <= negate;
            operand_sigma <= sigma;
            operand_post <= post;
            operand_dest <= dest;
        end
    end

    // PARTIAL PRODUCT STAGE
    // Each 18 x 18 product is reduced from nine radix-4 Booth rows to a sum and a carry word,
    // added in the combine stage. Rows are 37 bits wide and summed modulo 2^37, where every
    // product and every combined part fits.
    wire signed [11:0] shift_sum = {{2{operand_a_exp[9]}}, operand_a_exp} + {{2{operand_b_exp[9]}}, operand_b_exp} +
                                   {6'd0, operand_sigma} - 12'sd32;
    wire signed [6:0]  shift_clamped = (shift_sum > 12'sd63)  ? 7'sd63 :
                                       (shift_sum < -12'sd63) ? -7'sd63 :
                                       shift_sum[6:0];

    // The two multipliers give ac and bd for the real part, then ad and bc for the imaginary part.
    wire        imaginary_half = operand_second;

    // A subtracted product is negated by flipping the sign of each of its Booth digits, so
    // the combine stage only ever adds.
    wire        combined = (operand_mode != MODE_SCALE);
    wire        flip_one = combined && imaginary_half && operand_conj;
    wire        flip_two = combined && !imaginary_half && !operand_conj;
    wire [18:0] digits_one = {operand_factor_one, 1'b0};
    wire [18:0] digits_two = {operand_factor_two, 1'b0};
    wire [36:0] wide_a_re = {{19{operand_a_re[17]}}, operand_a_re};
    wire [36:0] wide_a_im = {{19{operand_a_im[17]}}, operand_a_im};

    reg [36:0] row_one [0:25];
    reg [36:0] row_two [0:25];
    reg        single_one;
    reg        double_one;
    reg        negative_one;
    reg        single_two;
    reg        double_two;
    reg        negative_two;
    integer    digit;
    integer    adder;

    // Row 9 collects the +1 of every negative row, each in a bit of its own.
    always @* begin
        row_one[9] = 37'd0;
        row_two[9] = 37'd0;
        for (digit = 0; digit < 9; digit = digit + 1) begin
            single_one = digits_one[2 * digit + 1] ^ digits_one[2 * digit];
            double_one = (digits_one[2 * digit + 2] != digits_one[2 * digit + 1]) && (digits_one[2 * digit + 1] == digits_one[2 * digit]);
            negative_one = digits_one[2 * digit + 2] ^ flip_one;
            single_two = digits_two[2 * digit + 1] ^ digits_two[2 * digit];
            double_two = (digits_two[2 * digit + 2] != digits_two[2 * digit + 1]) && (digits_two[2 * digit + 1] == digits_two[2 * digit]);
            negative_two = digits_two[2 * digit + 2] ^ flip_two;
            row_one[digit] = (((single_one ? wide_a_re : 37'd0) | (double_one ? (wide_a_re << 1) : 37'd0)) ^ {37{negative_one}}) << (2 * digit);
            row_two[digit] = (((single_two ? wide_a_im : 37'd0) | (double_two ? (wide_a_im << 1) : 37'd0)) ^ {37{negative_two}}) << (2 * digit);
            row_one[9][2 * digit] = negative_one;
            row_two[9][2 * digit] = negative_two;
        end

        for (adder = 0; adder < 8; adder = adder + 1) begin
            row_one[10 + 2 * adder] = row_one[3 * adder] ^ row_one[3 * adder + 1] ^ row_one[3 * adder + 2];
            row_one[11 + 2 * adder] = ((row_one[3 * adder] & row_one[3 * adder + 1]) |
                                       (row_one[3 * adder] & row_one[3 * adder + 2]) |
                                       (row_one[3 * adder + 1] & row_one[3 * adder + 2])) << 1;
            row_two[10 + 2 * adder] = row_two[3 * adder] ^ row_two[3 * adder + 1] ^ row_two[3 * adder + 2];
            row_two[11 + 2 * adder] = ((row_two[3 * adder] & row_two[3 * adder + 1]) |
                                       (row_two[3 * adder] & row_two[3 * adder + 2]) |
                                       (row_two[3 * adder + 1] & row_two[3 * adder + 2])) << 1;
        end
    end

    reg               partial_valid;
    reg [36:0]        one_sum;            // a_re times factor one, as sum and carry
    reg [36:0]        one_carry;
    reg [36:0]        two_sum;            // a_im times factor two
    reg [36:0]        two_carry;
    reg               partial_update_re;
    reg               partial_update_im;
    reg               partial_combine;
    reg [7:0]         partial_down;       // right shift of the placed sum
    reg               partial_negate;
    reg               partial_first;
    reg               partial_last;
    reg [5:0]         partial_sigma;
    reg [1:0]         partial_post;
    reg [5:0]         partial_dest;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            partial_valid <= 1'b0;
            partial_first <= 1'b0;
            partial_last <= 1'b0;
        end else begin
            partial_valid <= operand_valid;
            partial_first <= operand_first;
            partial_last <= operand_last && (operand_mode != MODE_FULL || operand_second);
        end
    end

    // Stage registers after the operands load in every cycle, since only the valid bits are looked at.
    always @(posedge clk) begin
        one_sum <= row_one[24];
        one_carry <= row_one[25];
        two_sum <= row_two[24];
        two_carry <= row_two[25];
        partial_update_re <= !imaginary_half;
        partial_update_im <= imaginary_half || (operand_mode == MODE_SCALE);
        partial_combine <= combined;
        partial_down <= 8'd47 - {shift_clamped[6], shift_clamped};
        partial_negate <= operand_negate;
        partial_sigma <= operand_sigma;
        partial_post <= operand_post;
        partial_dest <= operand_dest;
    end

    // COMBINE STAGE
    // A real or full term adds both products in two carry-save steps. A scale term keeps them
    // apart. The mode picks the carry-save pair of each part, and the add is split at bit 19:
    // the low half is added here and the high half is formed for both carries, so the align
    // stage only picks one. The forced carry rides below bit 0, which keeps each sum to one adder.
    wire [36:0] first_sum = one_sum ^ one_carry ^ two_sum;
    wire [36:0] first_majority = (one_sum & one_carry) | (one_sum & two_sum) | (one_carry & two_sum);
    wire [36:0] first_carry = {first_majority[35:0], 1'b0};
    wire [36:0] second_sum = first_sum ^ first_carry ^ two_carry;
    wire [36:0] second_majority = (first_sum & first_carry) | (first_sum & two_carry) | (first_carry & two_carry);
    wire [36:0] second_carry = {second_majority[35:0], 1'b0};
    wire [36:0] pair_sum_re = partial_combine ? second_sum : one_sum;
    wire [36:0] pair_carry_re = partial_combine ? second_carry : one_carry;
    wire [36:0] pair_sum_im = partial_combine ? second_sum : two_sum;
    wire [36:0] pair_carry_im = partial_combine ? second_carry : two_carry;

    wire [19:0] sum_low_re = {1'b0, pair_sum_re[18:0]} + {1'b0, pair_carry_re[18:0]};
    wire [19:0] sum_low_im = {1'b0, pair_sum_im[18:0]} + {1'b0, pair_carry_im[18:0]};
    wire [17:0] sum_high_re = pair_sum_re[36:19] + pair_carry_re[36:19];
    wire [17:0] sum_high_im = pair_sum_im[36:19] + pair_carry_im[36:19];
    wire [18:0] sum_carried_re = {pair_sum_re[36:19], 1'b1} + {pair_carry_re[36:19], 1'b1};
    wire [18:0] sum_carried_im = {pair_sum_im[36:19], 1'b1} + {pair_carry_im[36:19], 1'b1};

    reg               product_valid;
    reg [19:0]        product_low_re;
    reg [19:0]        product_low_im;
    reg [17:0]        product_high_re;
    reg [17:0]        product_high_im;
    reg [17:0]        product_high_carried_re;
    reg [17:0]        product_high_carried_im;
    reg               product_update_re;
    reg               product_update_im;
    reg [7:0]         product_down;
    reg               product_negate;
    reg               product_first;
    reg               product_last;
    reg [5:0]         product_sigma;
    reg [1:0]         product_post;
    reg [5:0]         product_dest;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_valid <= 1'b0;
            product_first <= 1'b0;
            product_last <= 1'b0;
        end else begin
            product_valid <= partial_valid;
            product_first <= partial_first;
            product_last <= partial_last;
        end
    end

    always @(posedge clk) begin
        product_low_re <= sum_low_re;
        product_low_im <= sum_low_im;
        product_high_re <= sum_high_re;
        product_high_im <= sum_high_im;
        product_high_carried_re <= sum_carried_re[18:1];
        product_high_carried_im <= sum_carried_im[18:1];
        product_update_re <= partial_update_re;
        product_update_im <= partial_update_im;
        product_down <= partial_down;
        product_negate <= partial_negate;
        product_sigma <= partial_sigma;
        product_post <= partial_post;
        product_dest <= partial_dest;
    end

    wire signed [36:0] product_re = {product_low_re[19] ? product_high_carried_re : product_high_re, product_low_re[18:0]};
    wire signed [36:0] product_im = {product_low_im[19] ? product_high_carried_im : product_high_im, product_low_im[18:0]};

    // ALIGN STAGE
    // One right shift serves both directions: the sum is placed 47 places up and moved
    // down by 47 minus the shift. A left shift past 47 leaves nothing in 48 bits.
    wire [7:0]         down_amount = product_down;
    wire signed [83:0] placed_re = {product_re, 47'd0};
    wire signed [83:0] placed_im = {product_im, 47'd0};
    wire signed [83:0] moved_re = placed_re >>> down_amount[6:0];
    wire signed [83:0] moved_im = placed_im >>> down_amount[6:0];
    wire signed [47:0] aligned_re = down_amount[7] ? 48'sd0 : moved_re[47:0];
    wire signed [47:0] aligned_im = down_amount[7] ? 48'sd0 : moved_im[47:0];

    // A term that does not fit 48 bits is flagged, and its bin falls back.
    wire [36:0] spill_re = moved_re[83:47];
    wire [36:0] spill_im = moved_im[83:47];
    wire        beyond_re = down_amount[7] ? (product_re != 37'sd0) : ((spill_re != 37'd0) && (spill_re != {37{1'b1}}));
    wire        beyond_im = down_amount[7] ? (product_im != 37'sd0) : ((spill_im != 37'd0) && (spill_im != {37{1'b1}}));

    // ACCUMULATE STAGE
    // The aligned term goes straight into a carry-save accumulator, so the loop is one
    // full-adder level. Two guard bits hold any sum of four 48-bit terms, so a job never
    // wraps and its result is checked against 48 bits once, in the post stage.
    wire [49:0] term_re = {{2{aligned_re[47]}}, aligned_re} ^ {50{product_negate}};
    wire [49:0] term_im = {{2{aligned_im[47]}}, aligned_im} ^ {50{product_negate}};

    // A weight job starts from half an output LSB, which rounds the Q3.13 result without an adder.
    wire [49:0] start_value = {33'd0, product_post == POST_WEIGHT, 16'd0};

    reg        done;
    reg [49:0] running_sum_re;       // carry-save accumulator
    reg [49:0] running_carry_re;
    reg [49:0] running_sum_im;
    reg [49:0] running_carry_im;
    reg        over_re;              // a term of the job overflowed
    reg        over_im;
    reg [5:0]  done_sigma;
    reg [1:0]  done_post;
    reg [5:0]  done_dest;

    wire [49:0] feed_sum_re = product_first ? start_value : running_sum_re;
    wire [49:0] feed_sum_im = product_first ? start_value : running_sum_im;
    wire [49:0] feed_carry_re = product_first ? 50'd0 : running_carry_re;
    wire [49:0] feed_carry_im = product_first ? 50'd0 : running_carry_im;
    wire [49:0] majority_re = (feed_sum_re & feed_carry_re) | (feed_sum_re & term_re) | (feed_carry_re & term_re);
    wire [49:0] majority_im = (feed_sum_im & feed_carry_im) | (feed_sum_im & term_im) | (feed_carry_im & term_im);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            done <= 1'b0;
        else
            done <= product_valid & product_last;
    end

    // The carry in of a negated term takes the free bit 0 of the carry word.
    always @(posedge clk) begin
        if (product_valid && product_update_re) begin
            running_sum_re <= feed_sum_re ^ feed_carry_re ^ term_re;
            running_carry_re <= {majority_re[48:0], product_negate};
            over_re <= beyond_re || (over_re && !product_first);
        end
        if (product_valid && product_update_im) begin
            running_sum_im <= feed_sum_im ^ feed_carry_im ^ term_im;
            running_carry_im <= {majority_im[48:0], product_negate};
            over_im <= beyond_im || (over_im && !product_first);
        end
        done_sigma <= product_sigma;
        done_post <= product_post;
        done_dest <= product_dest;
    end

    // RESOLVE STAGE
    // The carry-save words are added in two 25-bit halves. The high half is formed for both
    // carries of the low half, and the post stage picks one.
    wire [25:0] low_re = {1'b0, running_sum_re[24:0]} + {1'b0, running_carry_re[24:0]};
    wire [25:0] low_im = {1'b0, running_sum_im[24:0]} + {1'b0, running_carry_im[24:0]};
    wire [24:0] high_re = running_sum_re[49:25] + running_carry_re[49:25];
    wire [24:0] high_im = running_sum_im[49:25] + running_carry_im[49:25];
    wire [25:0] high_carried_re = {running_sum_re[49:25], 1'b1} + {running_carry_re[49:25], 1'b1};
    wire [25:0] high_carried_im = {running_sum_im[49:25], 1'b1} + {running_carry_im[49:25], 1'b1};

    reg        resolved;
    reg [25:0] low_part_re;
    reg [25:0] low_part_im;
    reg [24:0] high_part_re;
    reg [24:0] high_part_im;
    reg [24:0] high_carried_part_re;
    reg [24:0] high_carried_part_im;
    reg        resolved_over_re;
    reg        resolved_over_im;
    reg [5:0]  resolved_sigma;
    reg [1:0]  resolved_post;
    reg [5:0]  resolved_dest;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            resolved <= 1'b0;
        else
            resolved <= done;
    end

    always @(posedge clk) begin
        low_part_re <= low_re;
        low_part_im <= low_im;
        high_part_re <= high_re;
        high_part_im <= high_im;
        high_carried_part_re <= high_carried_re[25:1];
        high_carried_part_im <= high_carried_im[25:1];
        resolved_over_re <= over_re;
        resolved_over_im <= over_im;
        resolved_sigma <= done_sigma;
        resolved_post <= done_post;
        resolved_dest <= done_dest;
    end

    wire [49:0] accumulator_re = {low_part_re[25] ? high_carried_part_re : high_part_re, low_part_re[24:0]};
    wire [49:0] accumulator_im = {low_part_im[25] ? high_carried_part_im : high_part_im, low_part_im[24:0]};

    // RANGE CHECK
    // Pivot and sum jobs leave the imaginary accumulator as it was, so only the
    // normalize and weight jobs check it.
    wire signed [47:0] result_re = accumulator_re[47:0];
    wire signed [47:0] result_im = accumulator_im[47:0];
    wire               wide_re = (accumulator_re[49:47] != 3'b000) && (accumulator_re[49:47] != 3'b111);
    wire               wide_im = (accumulator_im[49:47] != 3'b000) && (accumulator_im[49:47] != 3'b111);
    wire               complex_job = (resolved_post == POST_NORMALIZE) || (resolved_post == POST_WEIGHT);
    wire               overflow = resolved_over_re || wide_re || (complex_job && (resolved_over_im || wide_im));

    // NORMALIZE
    wire [47:0] magnitude_re = result_re ^ {48{result_re[47]}};
    wire [47:0] magnitude_im = result_im ^ {48{result_im[47]}};
    wire [47:0] magnitude = magnitude_re | magnitude_im;

    reg [5:0] leading;
    integer scan;
    always @* begin
        leading = 6'd0;
        for (scan = 17; scan < 48; scan = scan + 1)
            if (magnitude[scan])
                leading = scan[5:0] - 6'd16;
    end



    // PIVOT AND SUM OPERANDS
    // The pivot leaves as a 32-bit fraction, the factorization scale being 2^36.
    wire signed [43:0] pivot = result_re[47:4];
    wire               pivot_bad = (pivot <= 44'sd0);

    wire signed [47:0] floor_scaled = {19'd0, dhrd_floor, 13'd0};
    wire               sum_low = (result_re <= floor_scaled);
    wire               sum_positive = ~result_re[47] && (result_re != 48'sd0);

    reg [4:0] sum_shift;
    always @* begin
        sum_shift = 5'd0;
        for (scan = 32; scan < 48; scan = scan + 1)
            if (result_re[scan])
                sum_shift = scan[4:0] - 5'd31;
    end

    wire [47:0] sum_normal = result_re >> sum_shift;
    wire [31:0] sum_x = sum_positive ? sum_normal[31:0] : 32'd0;
    wire [4:0]  sum_offset_shift = sum_positive ? sum_shift : 5'd0;


    // WEIGHT ROUNDING
    // A weight beyond Q3.13 makes the bin fall back, so the weight needs no saturation.
    wire [15:0] weight_top_re = result_re[47:32];
    wire [15:0] weight_top_im = result_im[47:32];
    wire        weight_clipped = ((weight_top_re != 16'd0) && (weight_top_re != 16'hFFFF)) ||
                                 ((weight_top_im != 16'd0) && (weight_top_im != 16'hFFFF));

    // RESULT REGISTERS
    // The normalize shift and the exponent are formed after these registers, on the way into
    // the register file, so the post stage ends at the leading-one search.
    reg signed [47:0] write_value_re;
    reg signed [47:0] write_value_im;
    reg [5:0]         write_shift;
    reg [5:0]         write_sigma;

    wire signed [47:0] normal_re = write_value_re >>> write_shift;
    wire signed [47:0] normal_im = write_value_im >>> write_shift;

    assign write_re = normal_re[17:0];
    assign write_im = normal_im[17:0];
    assign write_exp = {4'd0, write_shift} - {4'd0, write_sigma} + 10'd16;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_valid <= 1'b0;
            recip_valid <= 1'b0;
            weight_valid <= 1'b0;
            fail <= 1'b0;
        end else begin
            write_valid <= resolved && (resolved_post == POST_NORMALIZE);
            recip_valid <= resolved && (resolved_post == POST_PIVOT || resolved_post == POST_SUM);
            weight_valid <= resolved && (resolved_post == POST_WEIGHT);
            fail <= resolved && (overflow ||
                             ((resolved_post == POST_PIVOT) && pivot_bad) ||
                             ((resolved_post == POST_SUM) && sum_low) ||
                             ((resolved_post == POST_WEIGHT) && weight_clipped));
        end
    end

    always @(posedge clk) begin
        write_index <= resolved_dest;
        write_value_re <= result_re;
        write_value_im <= result_im;
        write_shift <= leading;
        write_sigma <= resolved_sigma;
        recip_x <= (resolved_post == POST_PIVOT) ? pivot[31:0] : sum_x;
        recip_index <= resolved_dest;
        recip_offset <= (resolved_post == POST_PIVOT) ? 10'd32 : 10'd25 - {5'd0, sum_offset_shift};
        weight_slot <= resolved_dest[2:0];
        weight_re <= result_re[32:17];
        weight_im <= result_im[32:17];
    end

endmodule
