// Diagonal loading and block scaling of one noise covariance bin, one element pair per cycle.
module solver_scale (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         start,
    input  wire [255:0] word_even,
    input  wire [255:0] word_odd,
    input  wire [3:0]   load_rel_shift,
    input  wire [15:0]  load_abs,
    output reg          out_valid,
    output reg  [3:0]   out_index,
    output reg  [16:0]  out_re,
    output reg  [16:0]  out_im
);

    // MANTISSAS
    wire [511:0] words = {word_odd, word_even};
    wire [4:0]   exponent = word_even[244:240];

    wire signed [29:0] mantissa [0:15];
    genvar index;
    generate
        for (index = 0; index < 16; index = index + 1) begin : unpack
            localparam BASE = (index < 8) ? 30 * index : 256 + 30 * (index - 8);
            assign mantissa[index] = words[BASE + 29:BASE];
        end
    endgenerate

    // TRACE AND ABSOLUTE LOAD
    // Wide adds are kept in carry-save form and resolved in halves of at most 19 bits, one
    // register apart. The words hold still from the start of the scaling to the end of the bin,
    // so every register up to the loaded diagonal reloads in every cycle without an enable.
    wire [31:0] trace_term [0:3];
    genvar term;
    generate
        for (term = 0; term < 4; term = term + 1) begin : trace_terms
            assign trace_term[term] = {{2{mantissa[term][29]}}, mantissa[term]};
        end
    endgenerate

    wire [31:0] trace_first_sum = trace_term[0] ^ trace_term[1] ^ trace_term[2];
    wire [31:0] trace_first_majority = (trace_term[0] & trace_term[1]) | (trace_term[0] & trace_term[2]) |
                                       (trace_term[1] & trace_term[2]);
    wire [31:0] trace_first_carry = {trace_first_majority[30:0], 1'b0};
    wire [31:0] trace_second_sum = trace_first_sum ^ trace_first_carry ^ trace_term[3];
    wire [31:0] trace_second_majority = (trace_first_sum & trace_first_carry) | (trace_first_sum & trace_term[3]) |
                                        (trace_first_carry & trace_term[3]);
    wire [31:0] trace_second_carry = {trace_second_majority[30:0], 1'b0};
    wire [16:0] trace_low_sum = {1'b0, trace_second_sum[15:0]} + {1'b0, trace_second_carry[15:0]};

    reg [16:0] trace_low;
    reg [15:0] trace_high_sum;
    reg [15:0] trace_high_carry;
    reg [35:0] absolute;

    always @(posedge clk) begin
        trace_low <= trace_low_sum;
        trace_high_sum <= trace_second_sum[31:16];
        trace_high_carry <= trace_second_carry[31:16];
        absolute <= {load_abs, 20'd0} >> exponent;
    end

    reg               trace_valid;
    reg signed [31:0] trace;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            trace_valid <= 1'b0;
        else
            trace_valid <= start;
    end

    always @(posedge clk)
        trace <= {trace_high_sum + trace_high_carry + {15'd0, trace_low[16]}, trace_low[15:0]};

    // LOADED DIAGONAL
    // The even word is taken at least one cycle before the start, so the first trace stage has
    // settled when the start comes.
    reg               relative_valid;
    reg signed [31:0] relative;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            relative_valid <= 1'b0;
        else
            relative_valid <= trace_valid;
    end

    always @(posedge clk)
        relative <= (trace > 32'sd0) ? (trace >>> load_rel_shift) : 32'sd0;

    wire [37:0] absolute_wide = {2'b00, absolute};
    wire [37:0] relative_wide = {{6{relative[31]}}, relative};

    reg        split_valid;
    reg [19:0] diagonal_low [0:3];
    reg [18:0] diagonal_high_sum [0:3];
    reg [18:0] diagonal_high_carry [0:3];
    integer element;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            split_valid <= 1'b0;
        else
            split_valid <= relative_valid;
    end

    generate
        for (term = 0; term < 4; term = term + 1) begin : loads
            wire [37:0] load_term = {{8{mantissa[term][29]}}, mantissa[term]};
            wire [37:0] load_sum = load_term ^ absolute_wide ^ relative_wide;
            wire [36:0] load_majority = (load_term[36:0] & absolute_wide[36:0]) | (load_term[36:0] & relative_wide[36:0]) |
                                        (absolute_wide[36:0] & relative_wide[36:0]);
            wire [37:0] load_carry = {load_majority, 1'b0};

            always @(posedge clk) begin
                diagonal_low[term] <= {1'b0, load_sum[18:0]} + {1'b0, load_carry[18:0]};
                diagonal_high_sum[term] <= load_sum[37:19];
                diagonal_high_carry[term] <= load_carry[37:19];
            end
        end
    endgenerate

    reg               diagonal_valid;
    reg signed [37:0] diagonal [0:3];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            diagonal_valid <= 1'b0;
        else
            diagonal_valid <= split_valid;
    end

    always @(posedge clk)
        for (element = 0; element < 4; element = element + 1)
            diagonal[element] <= {diagonal_high_sum[element] + diagonal_high_carry[element] +
                                  {18'd0, diagonal_low[element][19]}, diagonal_low[element][18:0]};

    // BLOCK EXPONENT
    // The off-diagonal magnitudes are ORed as soon as the odd word is in, which leaves only the
    // loaded diagonals for the cycle of the leading-one search.
    reg [29:0] off_diagonal;
    reg [29:0] off_diagonal_next;

    always @* begin
        off_diagonal_next = 30'd0;
        for (element = 4; element < 16; element = element + 1)
            off_diagonal_next = off_diagonal_next | (mantissa[element] ^ {30{mantissa[element][29]}});
    end

    always @(posedge clk)
        off_diagonal <= off_diagonal_next;

    reg [37:0] combined_next;
    always @* begin
        combined_next = {8'd0, off_diagonal};
        for (element = 0; element < 4; element = element + 1)
            combined_next = combined_next | (diagonal[element] ^ {38{diagonal[element][37]}});
    end

    reg        combined_valid;
    reg [37:0] combined;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            combined_valid <= 1'b0;
        else
            combined_valid <= diagonal_valid;
    end

    always @(posedge clk)
        combined <= combined_next;

    reg [5:0] leading;
    integer scan;
    always @* begin
        leading = 6'd0;
        for (scan = 0; scan < 38; scan = scan + 1)
            if (combined[scan])
                leading = scan[5:0] + 6'd1;
    end

    // ELEMENT SELECTION
    // Elements leave in the order the first jobs need them: A00, A10, A20, A30, A11, A21, A31, A22, A32, A33.
    function [3:0] element_order;
        input [3:0] position;
        begin
            case (position)
                4'd0: element_order = 4'd0;
                4'd1: element_order = 4'd4;
                4'd2: element_order = 4'd5;
                4'd3: element_order = 4'd6;
                4'd4: element_order = 4'd1;
                4'd5: element_order = 4'd7;
                4'd6: element_order = 4'd8;
                4'd7: element_order = 4'd2;
                4'd8: element_order = 4'd9;
                default: element_order = 4'd3;
            endcase
        end
    endfunction

    // The element of the next step is decoded a cycle ahead, so the shifters start from flops.
    reg [3:0] step;
    reg       stepping;
    reg [5:0] right_shift;         // element << 16 >> right_shift, 0 to 38
    reg [3:0] entry;
    reg       is_diagonal;
    reg [1:0] diagonal_index;
    reg [3:0] pair_index;

    wire [3:0] next_step = combined_valid ? 4'd0 : step + 4'd1;
    wire [3:0] next_entry = element_order(next_step);
    wire [3:0] next_pair = 4'd4 + ((next_entry - 4'd4) << 1);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stepping <= 1'b0;
            step <= 4'd0;
            right_shift <= 6'd0;
        end else if (combined_valid) begin
            stepping <= 1'b1;
            step <= 4'd0;
            right_shift <= leading;
        end else if (stepping) begin
            step <= step + 4'd1;
            if (step == 4'd9)
                stepping <= 1'b0;
        end
    end

    always @(posedge clk) begin
        entry <= next_entry;
        is_diagonal <= (next_entry < 4'd4);
        diagonal_index <= next_entry[1:0];
        pair_index <= next_pair;
    end

    wire signed [37:0] source_re = is_diagonal ? diagonal[diagonal_index] :
                                   {{8{mantissa[pair_index][29]}}, mantissa[pair_index]};
    wire signed [37:0] source_im = is_diagonal ? 38'sd0 :
                                   {{8{mantissa[pair_index + 4'd1][29]}}, mantissa[pair_index + 4'd1]};
    wire signed [53:0] moved_re = {source_re, 16'd0} >>> right_shift;
    wire signed [53:0] moved_im = {source_im, 16'd0} >>> right_shift;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            out_valid <= 1'b0;
        else
            out_valid <= stepping;
    end

    always @(posedge clk) begin
        out_index <= entry;
        out_re <= moved_re[16:0];
        out_im <= moved_im[16:0];
    end

endmodule
