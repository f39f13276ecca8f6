// Shared reciprocal and reciprocal square root, seed table plus one Newton step.
module recip_unit (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        sol_req,
    input  wire        sol_op,
    input  wire [31:0] sol_x,
    output wire        sol_gnt,
    output wire        sol_rvalid,
    output wire [23:0] sol_mant,
    output wire [7:0]  sol_exp,

    input  wire        coh_req,
    input  wire        coh_op,
    input  wire [31:0] coh_x,
    output wire        coh_gnt,
    output wire        coh_rvalid,
    output wire [23:0] coh_mant,
    output wire [7:0]  coh_exp
);

    localparam RECIP_LATENCY = 8;
    localparam [32:0] RECIP_BASE = (33'd1 << 32) + (33'd67 << 8);
    localparam [32:0] RSQRT_BASE = (33'd3 << 30) + (33'd28 << 8);

    // SEED TABLES
    function [11:0] seed_value;
        input integer table_select;
        input integer index;
        reg [63:0] divisor;
        reg [63:0] quotient;
        reg [63:0] root;
        reg [63:0] trial;
        integer bit_index;
        begin
            divisor = 257 + 2 * index;
            if (table_select == 0) begin
                quotient = ((64'd1 << 21) / divisor + 1) >> 1;
                seed_value = quotient[11:0];
            end else begin
                if (table_select == 1)
                    quotient = (64'd1 << 34) / divisor;
                else
                    quotient = (64'd1 << 33) / divisor;
                root = 0;
                for (bit_index = 31; bit_index >= 0; bit_index = bit_index - 1) begin
                    trial = root | (64'd1 << bit_index);
                    if (trial * trial <= quotient)
                        root = trial;
                end
                root = (root + 1) >> 1;
                seed_value = root[11:0];
            end
        end
    endfunction

    wire [11:0] recip_seed      [0:127];
    wire [11:0] rsqrt_even_seed [0:127];
    wire [11:0] rsqrt_odd_seed  [0:127];

    genvar entry;
    generate
        for (entry = 0; entry < 128; entry = entry + 1) begin : seeds
            localparam [11:0] RECIP_ENTRY = seed_value(0, entry);
            localparam [11:0] EVEN_ENTRY = seed_value(1, entry);
            localparam [11:0] ODD_ENTRY = seed_value(2, entry);
            assign recip_seed[entry] = RECIP_ENTRY;
            assign rsqrt_even_seed[entry] = EVEN_ENTRY;
            assign rsqrt_odd_seed[entry] = ODD_ENTRY;
        end
    endgenerate

    // ARBITRATION
    assign sol_gnt = sol_req;
    assign coh_gnt = coh_req & ~sol_req;

    // NORMALIZE
    // The leading-one search works on the selected operand directly, since both ports come
    // from registers.
    wire [31:0] in_x = sol_req ? sol_x : coh_x;

    reg [4:0] position;
    integer scan;
    always @* begin
        position = 5'd0;
        for (scan = 0; scan < 32; scan = scan + 1)
            if (in_x[scan])
                position = scan[4:0];
    end

    wire [31:0] normalized = in_x << (5'd31 - position);

    reg        norm_valid;
    reg        norm_port;
    reg        norm_op;
    reg        norm_zero;
    reg [31:0] norm_value;
    reg [4:0]  norm_position;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            norm_valid <= 1'b0;
            norm_port <= 1'b0;
            norm_op <= 1'b0;
            norm_zero <= 1'b0;
            norm_value <= 32'd0;
            norm_position <= 5'd0;
        end else begin
            norm_valid <= sol_req | coh_req;
            norm_port <= ~sol_req;
            norm_op <= sol_req ? sol_op : coh_op;
            norm_zero <= (in_x == 32'd0);
            norm_value <= normalized;
            norm_position <= position;
        end
    end

    // SEED LOOKUP
    wire [6:0]  seed_index = norm_value[30:24];
    wire        odd = norm_position[0];
    wire [11:0] seed = !norm_op ? recip_seed[seed_index] :
                       odd      ? rsqrt_odd_seed[seed_index] :
                                  rsqrt_even_seed[seed_index];
    wire [19:0] operand = (norm_op && !odd) ? {1'b0, norm_value[31:13]} : norm_value[31:12];
    wire [4:0]  scale = norm_op ? {1'b0, norm_position[4:1]} : norm_position;

    reg        seed_valid;
    reg        seed_port;
    reg        seed_op;
    reg        seed_zero;
    reg [19:0] seed_operand;
    reg [11:0] seed_estimate;
    reg [4:0]  seed_scale;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            seed_valid <= 1'b0;
            seed_port <= 1'b0;
            seed_op <= 1'b0;
            seed_zero <= 1'b0;
            seed_operand <= 20'd0;
            seed_estimate <= 12'd0;
            seed_scale <= 5'd0;
        end else begin
            seed_valid <= norm_valid;
            seed_port <= norm_port;
            seed_op <= norm_op;
            seed_zero <= norm_zero;
            seed_operand <= operand;
            seed_estimate <= seed;
            seed_scale <= scale;
        end
    end

    // NEWTON STEP
    // Each multiply is split on the seed's two 6-bit halves, and the halves are added in the
    // stage after, since a whole 20 x 12 product does not fit one period at the slow corner.
    reg        partial_valid;
    reg        partial_port;
    reg        partial_op;
    reg        partial_zero;
    reg [25:0] partial_high;           // operand times seed bits 11:6
    reg [25:0] partial_low;            // operand times seed bits 5:0
    reg [11:0] partial_estimate;
    reg [4:0]  partial_scale;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            partial_valid <= 1'b0;
            partial_port <= 1'b0;
            partial_op <= 1'b0;
            partial_zero <= 1'b0;
            partial_high <= 26'd0;
            partial_low <= 26'd0;
            partial_estimate <= 12'd0;
            partial_scale <= 5'd0;
        end else begin
            partial_valid <= seed_valid;
            partial_port <= seed_port;
            partial_op <= seed_op;
            partial_zero <= seed_zero;
            partial_high <= seed_operand * seed_estimate[11:6];
            partial_low <= seed_operand * seed_estimate[5:0];
            partial_estimate <= seed_estimate;
            partial_scale <= seed_scale;
        end
    end

    reg        product_valid;
    reg        product_port;
    reg        product_op;
    reg        product_zero;
    reg [31:0] product;
    reg [11:0] product_estimate;
    reg [4:0]  product_scale;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_valid <= 1'b0;
            product_port <= 1'b0;
            product_op <= 1'b0;
            product_zero <= 1'b0;
            product <= 32'd0;
            product_estimate <= 12'd0;
            product_scale <= 5'd0;
        end else begin
            product_valid <= partial_valid;
            product_port <= partial_port;
            product_op <= partial_op;
            product_zero <= partial_zero;
            product <= {partial_high, 6'd0} + {6'd0, partial_low};
            product_estimate <= partial_estimate;
            product_scale <= partial_scale;
        end
    end

    // The reciprocal passes its product through as the low half of the square.
    wire [25:0] root_high = product[31:12] * product_estimate[11:6];
    wire [25:0] root_low = product[31:12] * product_estimate[5:0];

    reg        square_valid;
    reg        square_port;
    reg        square_op;
    reg        square_zero;
    reg [25:0] square_high;
    reg [31:0] square_low;
    reg [11:0] square_estimate;
    reg [4:0]  square_scale;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            square_valid <= 1'b0;
            square_port <= 1'b0;
            square_op <= 1'b0;
            square_zero <= 1'b0;
            square_high <= 26'd0;
            square_low <= 32'd0;
            square_estimate <= 12'd0;
            square_scale <= 5'd0;
        end else begin
            square_valid <= product_valid;
            square_port <= product_port;
            square_op <= product_op;
            square_zero <= product_zero;
            square_high <= product_op ? root_high : 26'd0;
            square_low <= product_op ? {6'd0, root_low} : product;
            square_estimate <= product_estimate;
            square_scale <= product_scale;
        end
    end

    // E = error_full[31:12] lies within 2^19 +- 2077 for every normalized operand of both
    // functions, so only E - 2^19 is kept and the last multiply shrinks to 12 x 13.
    wire [32:0] error_full = (square_op ? RSQRT_BASE : RECIP_BASE) - {1'b0, square_high, 6'd0} - {1'b0, square_low};

    reg        error_valid;
    reg        error_port;
    reg        error_zero;
    reg [12:0] error_term;             // E - 2^19, signed
    reg [11:0] error_estimate;
    reg [4:0]  error_scale;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            error_valid <= 1'b0;
            error_port <= 1'b0;
            error_zero <= 1'b0;
            error_term <= 13'd0;
            error_estimate <= 12'd0;
            error_scale <= 5'd0;
        end else begin
            error_valid <= square_valid;
            error_port <= square_port;
            error_zero <= square_zero;
            error_term <= error_full[24:12];
            error_estimate <= square_estimate;
            error_scale <= square_scale;
        end
    end

    wire signed [12:0] error_signed = error_term;
    wire signed [6:0]  estimate_high = {1'b0, error_estimate[11:6]};
    wire signed [6:0]  estimate_low = {1'b0, error_estimate[5:0]};

    reg               offset_valid;
    reg               offset_port;
    reg               offset_zero;
    reg signed [19:0] offset_high;
    reg signed [19:0] offset_low;
    reg [11:0]        offset_estimate;
    reg [4:0]         offset_scale;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            offset_valid <= 1'b0;
            offset_port <= 1'b0;
            offset_zero <= 1'b0;
            offset_high <= 20'sd0;
            offset_low <= 20'sd0;
            offset_estimate <= 12'd0;
            offset_scale <= 5'd0;
        end else begin
            offset_valid <= error_valid;
            offset_port <= error_port;
            offset_zero <= error_zero;
            offset_high <= error_signed * estimate_high;
            offset_low <= error_signed * estimate_low;
            offset_estimate <= error_estimate;
            offset_scale <= error_scale;
        end
    end

    reg        refined_valid;
    reg        refined_port;
    reg        refined_zero;
    reg [31:0] refined;
    reg [4:0]  refined_scale;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            refined_valid <= 1'b0;
            refined_port <= 1'b0;
            refined_zero <= 1'b0;
            refined <= 32'd0;
            refined_scale <= 5'd0;
        end else begin
            refined_valid <= offset_valid;
            refined_port <= offset_port;
            refined_zero <= offset_zero;
            refined <= {offset_estimate, 19'd0} + {{6{offset_high[19]}}, offset_high, 6'd0} + {{12{offset_low[19]}}, offset_low};
            refined_scale <= offset_scale;
        end
    end

    // RENORMALIZE
    wire [7:0]  scale_negated = 8'd0 - {3'd0, refined_scale};
    wire [23:0] result_mant = refined_zero ? 24'hFFFFFF :
                              refined[30] ? refined[30:7] : refined[29:6];
    wire [7:0]  result_exp = refined_zero ? 8'd127 :
                             refined[30] ? scale_negated - 8'd1 : scale_negated - 8'd2;

    assign sol_rvalid = refined_valid & ~refined_port;
    assign coh_rvalid = refined_valid & refined_port;
    assign sol_mant = result_mant;
    assign sol_exp = result_exp;
    assign coh_mant = result_mant;
    assign coh_exp = result_exp;

endmodule
