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

    output wire               write_valid,
    output wire [5:0]         write_index,
    output wire [17:0]        write_re,
    output wire [17:0]        write_im,
    output wire [9:0]         write_exp,

    output wire               recip_valid,
    output wire [31:0]        recip_x,
    output wire [5:0]         recip_index,
    output wire [9:0]         recip_offset,
    output wire               fail,

    output wire               weight_valid,
    output wire [2:0]         weight_slot,
    output wire [15:0]        weight_re,
    output wire [15:0]        weight_im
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
    reg signed [17:0] operand_b_re;
    reg signed [17:0] operand_b_im;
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

    always @(posedge clk) begin
        if (issue && !hold) begin
            operand_a_re <= a_re;
            operand_a_im <= a_im;
            operand_b_re <= b_re;
            operand_b_im <= b_im;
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

    // MULTIPLY STAGE
    // The term shift is formed beside the multipliers, which keeps the adder off the operand select.
    wire signed [11:0] shift_sum = {{2{operand_a_exp[9]}}, operand_a_exp} + {{2{operand_b_exp[9]}}, operand_b_exp} +
                                   {6'd0, operand_sigma} - 12'sd32;
    wire signed [6:0]  shift_clamped = (shift_sum > 12'sd63)  ? 7'sd63 :
                                       (shift_sum < -12'sd63) ? -7'sd63 :
                                       shift_sum[6:0];

    // The two multipliers give ac and bd for the real part, then ad and bc for the imaginary part.
    wire               imaginary_half = operand_second;
    wire signed [17:0] factor_one = imaginary_half ? operand_b_im : operand_b_re;
    wire signed [17:0] factor_two = (imaginary_half || operand_mode == MODE_SCALE) ? operand_b_re : operand_b_im;

    reg               product_valid;
    reg signed [35:0] product_one;
    reg signed [35:0] product_two;
    reg               product_update_re;
    reg               product_update_im;
    reg               product_combine;
    reg               product_conj;
    reg signed [6:0]  product_shift;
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
            product_valid <= operand_valid;
            product_first <= operand_first;
            product_last <= operand_last && (operand_mode != MODE_FULL || operand_second);
        end
    end

    // Stage registers after the operands load in every cycle, since only the valid bits are looked at.
    always @(posedge clk) begin
        product_one <= operand_a_re * factor_one;
        product_two <= operand_a_im * factor_two;
        product_update_re <= !imaginary_half;
        product_update_im <= imaginary_half || (operand_mode == MODE_SCALE);
        product_combine <= (operand_mode != MODE_SCALE);
        product_conj <= operand_conj;
        product_shift <= shift_clamped;
        product_negate <= operand_negate;
        product_sigma <= operand_sigma;
        product_post <= operand_post;
        product_dest <= operand_dest;
    end

    // COMBINE AND ALIGN STAGE
    // Each part is one adder: the subtracted product is inverted and the carry in set.
    wire               subtract_re = product_combine && !product_conj;
    wire               subtract_im = product_combine && product_conj;
    wire signed [36:0] wide_one = {product_one[35], product_one};
    wire signed [36:0] wide_two = {product_two[35], product_two};
    wire signed [36:0] addend_re = product_combine ? (wide_two ^ {37{subtract_re}}) : 37'sd0;
    wire signed [36:0] first_im = product_combine ? wide_one : 37'sd0;
    wire signed [36:0] sum_re = wide_one + addend_re + {36'd0, subtract_re};
    wire signed [36:0] sum_im = wide_two + (first_im ^ {37{subtract_im}}) + {36'd0, subtract_im};

    // One right shift serves both directions: the sum is placed 47 places up and moved
    // down by 47 minus the shift. A left shift past 47 leaves nothing in 48 bits.
    wire [7:0]         down_amount = 8'd47 - {product_shift[6], product_shift};
    wire signed [83:0] placed_re = {sum_re, 47'd0};
    wire signed [83:0] placed_im = {sum_im, 47'd0};
    wire signed [83:0] moved_re = placed_re >>> down_amount[6:0];
    wire signed [83:0] moved_im = placed_im >>> down_amount[6:0];
    wire signed [47:0] aligned_re = down_amount[7] ? 48'sd0 : moved_re[47:0];
    wire signed [47:0] aligned_im = down_amount[7] ? 48'sd0 : moved_im[47:0];

    // A term that does not fit 48 bits is flagged, and its bin falls back.
    wire [36:0] spill_re = moved_re[83:47];
    wire [36:0] spill_im = moved_im[83:47];
    wire        beyond_re = down_amount[7] ? (sum_re != 37'sd0) : ((spill_re != 37'd0) && (spill_re != {37{1'b1}}));
    wire        beyond_im = down_amount[7] ? (sum_im != 37'sd0) : ((spill_im != 37'd0) && (spill_im != {37{1'b1}}));

    reg               term_valid;
    reg signed [47:0] term_re;
    reg signed [47:0] term_im;
    reg               term_over_re;
    reg               term_over_im;
    reg               term_update_re;
    reg               term_update_im;
    reg               term_negate;
    reg               term_first;
    reg               term_last;
    reg [5:0]         term_sigma;
    reg [1:0]         term_post;
    reg [5:0]         term_dest;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            term_valid <= 1'b0;
            term_first <= 1'b0;
            term_last <= 1'b0;
        end else begin
            term_valid <= product_valid;
            term_first <= product_first;
            term_last <= product_last;
        end
    end

    always @(posedge clk) begin
        term_re <= aligned_re;
        term_im <= aligned_im;
        term_over_re <= beyond_re;
        term_over_im <= beyond_im;
        term_update_re <= product_update_re;
        term_update_im <= product_update_im;
        term_negate <= product_negate;
        term_sigma <= product_sigma;
        term_post <= product_post;
        term_dest <= product_dest;
    end

    // ACCUMULATE STAGE
    // Two guard bits hold any sum of four 48-bit terms, so a job never wraps and its
    // result is checked against 48 bits once, in the post stage.
    reg               done;
    reg signed [49:0] accumulator_re;
    reg signed [49:0] accumulator_im;
    reg               over_re;            // a term of the job overflowed
    reg               over_im;
    reg [5:0]         done_sigma;
    reg [1:0]         done_post;
    reg [5:0]         done_dest;

    // A weight job starts from half an output LSB, which rounds the Q3.13 result without an adder.
    wire signed [49:0] start_value = (term_post == POST_WEIGHT) ? (50'sd1 <<< 16) : 50'sd0;
    wire signed [49:0] base_re = term_first ? start_value : accumulator_re;
    wire signed [49:0] base_im = term_first ? start_value : accumulator_im;
    wire signed [49:0] addend_term_re = {{2{term_re[47]}}, term_re} ^ {50{term_negate}};
    wire signed [49:0] addend_term_im = {{2{term_im[47]}}, term_im} ^ {50{term_negate}};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            done <= 1'b0;
        else
            done <= term_valid & term_last;
    end

    wire signed [49:0] next_re = base_re + addend_term_re + {49'd0, term_negate};
    wire signed [49:0] next_im = base_im + addend_term_im + {49'd0, term_negate};

    always @(posedge clk) begin
        if (term_valid && term_update_re) begin
            accumulator_re <= next_re;
            over_re <= term_over_re || (over_re && !term_first);
        end
        if (term_valid && term_update_im) begin
            accumulator_im <= next_im;
            over_im <= term_over_im || (over_im && !term_first);
        end
        done_sigma <= term_sigma;
        done_post <= term_post;
        done_dest <= term_dest;
    end

    // RANGE CHECK
    // Pivot and sum jobs leave the imaginary accumulator as it was, so only the
    // normalize and weight jobs check it.
    wire signed [47:0] result_re = accumulator_re[47:0];
    wire signed [47:0] result_im = accumulator_im[47:0];
    wire               wide_re = (accumulator_re[49:47] != 3'b000) && (accumulator_re[49:47] != 3'b111);
    wire               wide_im = (accumulator_im[49:47] != 3'b000) && (accumulator_im[49:47] != 3'b111);
    wire               complex_job = (done_post == POST_NORMALIZE) || (done_post == POST_WEIGHT);
    wire               overflow = over_re || wide_re || (complex_job && (over_im || wide_im));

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

    wire signed [47:0] normal_re = result_re >>> leading;
    wire signed [47:0] normal_im = result_im >>> leading;
    wire [9:0]         normal_exp = {4'd0, leading} - {4'd0, done_sigma} + 10'd16;

    assign write_valid = done && (done_post == POST_NORMALIZE);
    assign write_index = done_dest;
    assign write_re = normal_re[17:0];
    assign write_im = normal_im[17:0];
    assign write_exp = normal_exp;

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

    assign recip_valid = done && (done_post == POST_PIVOT || done_post == POST_SUM);
    assign recip_x = (done_post == POST_PIVOT) ? pivot[31:0] : sum_x;
    assign recip_index = done_dest;
    assign recip_offset = (done_post == POST_PIVOT) ? 10'd32 : 10'd25 - {5'd0, sum_offset_shift};

    // WEIGHT ROUNDING
    // A weight beyond Q3.13 makes the bin fall back, so the weight needs no saturation.
    wire [15:0] weight_top_re = result_re[47:32];
    wire [15:0] weight_top_im = result_im[47:32];
    wire        weight_clipped = ((weight_top_re != 16'd0) && (weight_top_re != 16'hFFFF)) ||
                                 ((weight_top_im != 16'd0) && (weight_top_im != 16'hFFFF));

    assign weight_valid = done && (done_post == POST_WEIGHT);
    assign weight_slot = done_dest[2:0];
    assign weight_re = result_re[32:17];
    assign weight_im = result_im[32:17];

    assign fail = done && (overflow ||
                           ((done_post == POST_PIVOT) && pivot_bad) ||
                           ((done_post == POST_SUM) && sum_low) ||
                           ((done_post == POST_WEIGHT) && weight_clipped));

endmodule
