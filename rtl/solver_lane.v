// Complex multiply-accumulate lane of the weight solver with its result formatting.
module solver_lane (
    input  wire               clk,
    input  wire               rst_n,

    input  wire               issue,
    input  wire signed [24:0] a_re,
    input  wire signed [24:0] a_im,
    input  wire signed [9:0]  a_exp,
    input  wire signed [24:0] b_re,
    input  wire signed [24:0] b_im,
    input  wire signed [9:0]  b_exp,
    input  wire               conj,
    input  wire               negate,
    input  wire               first,
    input  wire               last,
    input  wire [5:0]         sigma,
    input  wire [1:0]         post,
    input  wire [5:0]         dest,
    input  wire [15:0]        dhrd_floor,

    output wire               write_valid,
    output wire [5:0]         write_index,
    output wire [23:0]        write_re,
    output wire [23:0]        write_im,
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

    localparam [1:0] POST_NORMALIZE = 2'd0;
    localparam [1:0] POST_PIVOT = 2'd1;
    localparam [1:0] POST_SUM = 2'd2;
    localparam [1:0] POST_WEIGHT = 2'd3;

    // OPERAND STAGE
    wire signed [11:0] shift_sum = {{2{a_exp[9]}}, a_exp} + {{2{b_exp[9]}}, b_exp} + {6'd0, sigma} - 12'sd46;
    wire signed [6:0]  shift_clamped = (shift_sum > 12'sd63)  ? 7'sd63 :
                                       (shift_sum < -12'sd63) ? -7'sd63 :
                                       shift_sum[6:0];

    reg               operand_valid;
    reg signed [24:0] operand_a_re;
    reg signed [24:0] operand_a_im;
    reg signed [24:0] operand_b_re;
    reg signed [24:0] operand_b_im;
    reg signed [6:0]  operand_shift;
    reg               operand_negate;
    reg               operand_first;
    reg               operand_last;
    reg [5:0]         operand_sigma;
    reg [1:0]         operand_post;
    reg [5:0]         operand_dest;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            operand_valid <= 1'b0;
            operand_first <= 1'b0;
            operand_last <= 1'b0;
        end else begin
            operand_valid <= issue;
            operand_first <= first;
            operand_last <= last;
        end
    end

    always @(posedge clk) begin
        if (issue) begin
            operand_a_re <= a_re;
            operand_a_im <= a_im;
            operand_b_re <= b_re;
            operand_b_im <= conj ? -b_im : b_im;
            operand_shift <= shift_clamped;
            operand_negate <= negate;
            operand_sigma <= sigma;
            operand_post <= post;
            operand_dest <= dest;
        end
    end

    // MULTIPLY STAGE
    reg               product_valid;
    reg signed [49:0] product_rr;
    reg signed [49:0] product_ii;
    reg signed [49:0] product_ri;
    reg signed [49:0] product_ir;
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
            product_last <= operand_last;
        end
    end

    always @(posedge clk) begin
        if (operand_valid) begin
            product_rr <= operand_a_re * operand_b_re;
            product_ii <= operand_a_im * operand_b_im;
            product_ri <= operand_a_re * operand_b_im;
            product_ir <= operand_a_im * operand_b_re;
            product_shift <= operand_shift;
            product_negate <= operand_negate;
            product_sigma <= operand_sigma;
            product_post <= operand_post;
            product_dest <= operand_dest;
        end
    end

    // COMBINE AND ALIGN STAGE
    wire signed [63:0] combined_re = {{14{product_rr[49]}}, product_rr} - {{14{product_ii[49]}}, product_ii};
    wire signed [63:0] combined_im = {{14{product_ri[49]}}, product_ri} + {{14{product_ir[49]}}, product_ir};
    wire [5:0]         left_amount = product_shift[5:0];
    wire [5:0]         right_amount = 6'd0 - product_shift[5:0];
    wire signed [63:0] aligned_re = product_shift[6] ? (combined_re >>> right_amount) : (combined_re << left_amount);
    wire signed [63:0] aligned_im = product_shift[6] ? (combined_im >>> right_amount) : (combined_im << left_amount);

    reg               term_valid;
    reg signed [63:0] term_re;
    reg signed [63:0] term_im;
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
        if (product_valid) begin
            term_re <= aligned_re;
            term_im <= aligned_im;
            term_negate <= product_negate;
            term_sigma <= product_sigma;
            term_post <= product_post;
            term_dest <= product_dest;
        end
    end

    // ACCUMULATE STAGE
    reg               done;
    reg signed [63:0] accumulator_re;
    reg signed [63:0] accumulator_im;
    reg [5:0]         done_sigma;
    reg [1:0]         done_post;
    reg [5:0]         done_dest;

    wire signed [63:0] base_re = term_first ? 64'sd0 : accumulator_re;
    wire signed [63:0] base_im = term_first ? 64'sd0 : accumulator_im;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            done <= 1'b0;
        else
            done <= term_valid & term_last;
    end

    always @(posedge clk) begin
        if (term_valid) begin
            accumulator_re <= term_negate ? base_re - term_re : base_re + term_re;
            accumulator_im <= term_negate ? base_im - term_im : base_im + term_im;
            done_sigma <= term_sigma;
            done_post <= term_post;
            done_dest <= term_dest;
        end
    end

    // NORMALIZE
    wire [63:0] magnitude_re = accumulator_re ^ {64{accumulator_re[63]}};
    wire [63:0] magnitude_im = accumulator_im ^ {64{accumulator_im[63]}};
    wire [63:0] magnitude = magnitude_re | magnitude_im;

    reg [6:0] leading;
    integer scan;
    always @* begin
        leading = 7'd0;
        for (scan = 23; scan < 64; scan = scan + 1)
            if (magnitude[scan])
                leading = scan[6:0] - 7'd22;
    end

    wire signed [63:0] normal_re = accumulator_re >>> leading[5:0];
    wire signed [63:0] normal_im = accumulator_im >>> leading[5:0];
    wire [9:0]         normal_exp = {3'd0, leading} - {4'd0, done_sigma} + 10'd23;

    assign write_valid = done && (done_post == POST_NORMALIZE);
    assign write_index = done_dest;
    assign write_re = normal_re[23:0];
    assign write_im = normal_im[23:0];
    assign write_exp = normal_exp;

    // PIVOT AND SUM OPERANDS
    wire signed [49:0] pivot = accumulator_re[63:14];
    wire               pivot_bad = (pivot <= 50'sd0);

    wire signed [63:0] floor_scaled = {20'd0, dhrd_floor, 28'd0};
    wire               sum_low = (accumulator_re <= floor_scaled);
    wire        sum_positive = ~accumulator_re[63] && (accumulator_re != 64'sd0);

    reg [5:0] sum_shift;
    always @* begin
        sum_shift = 6'd0;
        for (scan = 32; scan < 64; scan = scan + 1)
            if (accumulator_re[scan])
                sum_shift = scan[5:0] - 6'd31;
    end

    wire [63:0] sum_normal = accumulator_re >> sum_shift;
    wire [31:0] sum_x = sum_positive ? sum_normal[31:0] : 32'd0;
    wire [5:0]  sum_offset_shift = sum_positive ? sum_shift : 6'd0;

    assign recip_valid = done && (done_post == POST_PIVOT || done_post == POST_SUM);
    assign recip_x = (done_post == POST_PIVOT) ? pivot[31:0] : sum_x;
    assign recip_index = done_dest;
    assign recip_offset = (done_post == POST_PIVOT) ? 10'd32 : 10'd40 - {4'd0, sum_offset_shift};
    assign fail = done && (((done_post == POST_PIVOT) && pivot_bad) || ((done_post == POST_SUM) && sum_low));

    // WEIGHT ROUNDING
    wire signed [63:0] rounded_re = accumulator_re + (64'sd1 <<< 32);
    wire signed [63:0] rounded_im = accumulator_im + (64'sd1 <<< 32);
    wire signed [30:0] shifted_re = rounded_re[63:33];
    wire signed [30:0] shifted_im = rounded_im[63:33];

    function [15:0] saturate16;
        input signed [30:0] value;
        begin
            if (value > 31'sd32767)
                saturate16 = 16'h7FFF;
            else if (value < -31'sd32768)
                saturate16 = 16'h8000;
            else
                saturate16 = value[15:0];
        end
    endfunction

    assign weight_valid = done && (done_post == POST_WEIGHT);
    assign weight_slot = done_dest[2:0];
    assign weight_re = saturate16(shifted_re);
    assign weight_im = saturate16(shifted_im);

endmodule
