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
    wire signed [31:0] trace_sum = {{2{mantissa[0][29]}}, mantissa[0]} + {{2{mantissa[1][29]}}, mantissa[1]} +
                                  {{2{mantissa[2][29]}}, mantissa[2]} + {{2{mantissa[3][29]}}, mantissa[3]};
    wire [35:0]        absolute_shifted = {load_abs, 20'd0} >> exponent;

    reg               trace_valid;
    reg signed [31:0] trace;
    reg [35:0]        absolute;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            trace_valid <= 1'b0;
        else
            trace_valid <= start;
    end

    // The words hold still from the start of the scaling to the end of the bin, so the
    // trace, the loads and the loaded diagonal are reloaded in every cycle without an enable.
    always @(posedge clk) begin
        trace <= trace_sum;
        absolute <= absolute_shifted;
    end

    // LOADED DIAGONAL
    // The even word is taken at least two cycles before the start, so the trace and the load
    // sum are already settled when the diagonal is formed, and their register costs no cycle.
    wire signed [31:0] relative = (trace > 32'sd0) ? (trace >>> load_rel_shift) : 32'sd0;
    reg  signed [37:0] load_total;

    always @(posedge clk)
        load_total <= {2'b00, absolute} + {{6{relative[31]}}, relative};

    reg               diagonal_valid;
    reg signed [37:0] diagonal [0:3];
    integer element;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            diagonal_valid <= 1'b0;
        else
            diagonal_valid <= trace_valid;
    end

    always @(posedge clk)
        for (element = 0; element < 4; element = element + 1)
            diagonal[element] <= {{8{mantissa[element][29]}}, mantissa[element]} + load_total;

    // BLOCK EXPONENT
    reg [37:0] combined;
    always @* begin
        combined = 38'd0;
        for (element = 0; element < 4; element = element + 1)
            combined = combined | (diagonal[element] ^ {38{diagonal[element][37]}});
        for (element = 4; element < 16; element = element + 1)
            combined = combined | {8'd0, mantissa[element] ^ {30{mantissa[element][29]}}};
    end

    reg [5:0] leading;
    integer scan;
    always @* begin
        leading = 6'd0;
        for (scan = 0; scan < 38; scan = scan + 1)
            if (combined[scan])
                leading = scan[5:0] + 6'd1;
    end

    // Elements leave in the order the first jobs need them: A00, A10, A20, A30, A11, A21, A31, A22, A32, A33.
    reg [3:0] step;
    reg       stepping;
    reg [5:0] right_shift;         // element << 16 >> right_shift, 0 to 38

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stepping <= 1'b0;
            step <= 4'd0;
            right_shift <= 6'd0;
        end else if (diagonal_valid) begin
            stepping <= 1'b1;
            step <= 4'd0;
            right_shift <= leading;
        end else if (stepping) begin
            step <= step + 4'd1;
            if (step == 4'd9)
                stepping <= 1'b0;
        end
    end

    // ELEMENT SELECTION
    reg [3:0] entry;
    reg       is_diagonal;
    reg [1:0] diagonal_index;
    reg [3:0] pair_index;

    always @* begin
        case (step)
            4'd0: entry = 4'd0;
            4'd1: entry = 4'd4;
            4'd2: entry = 4'd5;
            4'd3: entry = 4'd6;
            4'd4: entry = 4'd1;
            4'd5: entry = 4'd7;
            4'd6: entry = 4'd8;
            4'd7: entry = 4'd2;
            4'd8: entry = 4'd9;
            default: entry = 4'd3;
        endcase
        is_diagonal = (entry < 4'd4);
        diagonal_index = entry[1:0];
        pair_index = 4'd4 + ((entry - 4'd4) << 1);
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
