// Recursive update of the noisy and noise covariances of one bin in block floating point.
module covariance_update (
    input          clk,
    input          rst_n,
    input          test_mode,

    input  [3:0]   cfg_alpha_y_shift,
    input  [3:0]   cfg_alpha_n_shift,

    input          frame_start,
    input          x_valid,
    input  [7:0]   x_bin,
    input  [127:0] x_vector,

    input          gate_valid,
    input  [7:0]   gate_bin,
    input          gate_open,

    output         upd_done,
    output [7:0]   upd_bin,
    output         upd_frame,
    output         busy,

    output         ry_hold,
    output         ry_en,
    output         ry_we,
    output [8:0]   ry_addr,
    output [255:0] ry_wdata,
    input  [255:0] ry_rdata,

    output         rn_hold,
    output         rn_en,
    output         rn_we,
    output [8:0]   rn_addr,
    output [255:0] rn_wdata,
    input  [255:0] rn_rdata
);

    // BIN SCHEDULE
    // step[i] is high i cycles after x_valid. Bins are at least 16 cycles
    // apart, so up to three bins are in flight, each in a different phase.
    // noise_step is the same line from cycle 14 for a bin whose gate is open.
    reg [31:1]  step;
    reg [30:14] noise_step;

    reg [7:0] gate_last_bin;
    reg       gate_last_open;

    wire gate_hit = gate_last_open & (gate_last_bin == x_bin);

    // FRAME TAG
    // The tag toggles at every frame start and travels with each bin to upd_frame,
    // so a reader can tell a late update of the last frame from one of the new frame.
    reg frame_tag;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            frame_tag <= 1'b0;
        else if (frame_start)
            frame_tag <= !frame_tag;
    end

    // BIN CONTEXT
    reg [127:0] x_reg;
    reg [7:0]   bin_first;
    reg [7:0]   bin_y;
    reg [7:0]   bin_n;
    reg         frame_first;
    reg         frame_y;
    reg         frame_n;
    reg [3:0]   shift_y;
    reg [3:0]   shift_n_first;
    reg [3:0]   shift_n;
    reg         gate_first;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step       <= 31'd0;
            noise_step <= 17'd0;
        end else begin
            step       <= {step[30:1], x_valid};
            noise_step <= {noise_step[29:14], step[13] & gate_first};
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            gate_last_bin  <= 8'd0;
            gate_last_open <= 1'b0;
        end else if (gate_valid) begin
            gate_last_bin  <= gate_bin;
            gate_last_open <= gate_open;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            gate_first <= 1'b0;
        end else if (x_valid) begin
            gate_first <= gate_hit;
        end
    end

    always @(posedge clk) begin
        if (x_valid) begin
            x_reg         <= x_vector;
            bin_first     <= x_bin;
            frame_first   <= frame_tag;
            shift_y       <= cfg_alpha_y_shift;
            shift_n_first <= cfg_alpha_n_shift;
        end
        if (step[7]) begin
            bin_y   <= bin_first;
            frame_y <= frame_first;
        end
        if (step[15]) begin
            bin_n   <= bin_y;
            frame_n <= frame_y;
            shift_n <= shift_n_first;
        end
    end

    // PRODUCT OPERANDS
    // Element i of x x^H enters the two multipliers in cycle 1+i, in layout
    // order, so the four diagonal elements come first.
    reg       product_run;
    reg [3:0] product_element;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_run     <= 1'b0;
            product_element <= 4'd0;
        end else if (x_valid) begin
            product_run     <= 1'b1;
            product_element <= 4'd0;
        end else if (product_run) begin
            product_run     <= (product_element != 4'd15);
            product_element <= product_element + 4'd1;
        end
    end

    reg [3:0] element_mics;  // {i, j}

    always @(*) begin
        case (product_element)
            4'd0:    element_mics = 4'b00_00;
            4'd1:    element_mics = 4'b01_01;
            4'd2:    element_mics = 4'b10_10;
            4'd3:    element_mics = 4'b11_11;
            4'd4:    element_mics = 4'b00_01;
            4'd5:    element_mics = 4'b00_01;
            4'd6:    element_mics = 4'b00_10;
            4'd7:    element_mics = 4'b00_10;
            4'd8:    element_mics = 4'b00_11;
            4'd9:    element_mics = 4'b00_11;
            4'd10:   element_mics = 4'b01_10;
            4'd11:   element_mics = 4'b01_10;
            4'd12:   element_mics = 4'b01_11;
            4'd13:   element_mics = 4'b01_11;
            4'd14:   element_mics = 4'b10_11;
            default: element_mics = 4'b10_11;
        endcase
    end

    wire [1:0] mic_i = element_mics[3:2];
    wire [1:0] mic_j = element_mics[1:0];

    wire signed [15:0] re_i = x_reg[32 * mic_i +: 16];
    wire signed [15:0] im_i = x_reg[32 * mic_i + 16 +: 16];
    wire signed [15:0] re_j = x_reg[32 * mic_j +: 16];
    wire signed [15:0] im_j = x_reg[32 * mic_j + 16 +: 16];

    // Diagonal and real parts sum re re and im im. An imaginary part (odd
    // element above 3) is im_i re_j - re_i im_j.
    wire imaginary = product_element[0] & (product_element[3:2] != 2'd0);

    // BOOTH DIGITS
    // Both products are formed from radix-4 Booth digits, eight each, which
    // are encoded here so that the tree stage starts from the row selects.
    // The second product is negated for an imaginary part by flipping the
    // sign of every digit.
    wire [16:0] digits0 = {re_j, 1'b0};
    wire [16:0] digits1 = {im_j, 1'b0};

    reg signed [15:0] operand_a0;
    reg signed [15:0] operand_a1;
    reg [7:0]         single0;       // digit is +-1
    reg [7:0]         double0;       // digit is +-2
    reg [7:0]         negative0;
    reg [7:0]         single1;
    reg [7:0]         double1;
    reg [7:0]         negative1;
    integer           digit;

    always @(posedge clk) begin
        operand_a0 <= imaginary ? im_i : re_i;
        operand_a1 <= imaginary ? re_i : im_i;
        for (digit = 0; digit < 8; digit = digit + 1) begin
            single0[digit]   <= digits0[2 * digit + 1] ^ digits0[2 * digit];
            double0[digit]   <= (digits0[2 * digit + 2] != digits0[2 * digit + 1]) & (digits0[2 * digit + 1] == digits0[2 * digit]);
            negative0[digit] <= digits0[2 * digit + 2];
            single1[digit]   <= digits1[2 * digit + 1] ^ digits1[2 * digit];
            double1[digit]   <= (digits1[2 * digit + 2] != digits1[2 * digit + 1]) & (digits1[2 * digit + 1] == digits1[2 * digit]);
            negative1[digit] <= digits1[2 * digit + 2] ^ imaginary;
        end
    end

    // ELEMENT TREE
    // Rows are sign-extended to 33 bits and summed modulo 2^33, where the
    // element always fits. The +1 of a negative row goes into a free bit of
    // the row above it, and the +1 of each top row into row 16. Each
    // carry-save adder takes the three oldest rows and appends two, and the
    // carry-propagating add waits for the next stage.
    wire [32:0] wide_a0 = {{17{operand_a0[15]}}, operand_a0};
    wire [32:0] wide_a1 = {{17{operand_a1[15]}}, operand_a1};

    reg [32:0] row [0:46];
    integer    position;
    integer    adder;

    always @(*) begin
        for (position = 0; position < 8; position = position + 1) begin
            row[position]     = ((single0[position] ? wide_a0 : 33'd0) | (double0[position] ? (wide_a0 << 1) : 33'd0))
                              ^ {33{negative0[position]}};
            row[8 + position] = ((single1[position] ? wide_a1 : 33'd0) | (double1[position] ? (wide_a1 << 1) : 33'd0))
                              ^ {33{negative1[position]}};
            row[position]     = row[position] << (2 * position);
            row[8 + position] = row[8 + position] << (2 * position);
        end
        for (position = 0; position < 7; position = position + 1) begin
            row[position + 1][2 * position] = negative0[position];
            row[9 + position][2 * position] = negative1[position];
        end
        row[16] = {17'd0, negative0[7] & negative1[7], negative0[7] ^ negative1[7], 14'd0};

        for (adder = 0; adder < 15; adder = adder + 1) begin
            row[17 + 2 * adder] = row[3 * adder] ^ row[3 * adder + 1] ^ row[3 * adder + 2];
            row[18 + 2 * adder] = ((row[3 * adder] & row[3 * adder + 1])
                                 | (row[3 * adder] & row[3 * adder + 2])
                                 | (row[3 * adder + 1] & row[3 * adder + 2])) << 1;
        end
    end

    reg [32:0] tree_sum;
    reg [32:0] tree_carry;

    always @(posedge clk) begin
        tree_sum   <= row[45];
        tree_carry <= row[46];
    end

    // PRODUCT LINE
    // The line shifts every cycle, so element i of a bin sits in stage
    // 20 + i - c in cycle c after x_valid. Stage 0 keeps element 0 for the
    // noise lanes after the next bin has pushed its own first element in.
    reg signed [32:0] line [0:16];

    integer stage;
    integer slot;

    // The add is split at bit 17 and its upper half formed for both carries,
    // so that no carry chain in the stage is longer than 17 bits.
    wire [17:0] element_low   = {1'b0, tree_sum[16:0]} + {1'b0, tree_carry[16:0]};
    wire [15:0] element_high0 = tree_sum[32:17] + tree_carry[32:17];
    wire [16:0] element_high1 = {tree_sum[32:17], 1'b1} + {tree_carry[32:17], 1'b1};
    wire [32:0] element       = {element_low[17] ? element_high1[16:1] : element_high0, element_low[16:0]};

    always @(posedge clk) begin
        line[16] <= element;
        for (stage = 0; stage < 16; stage = stage + 1) begin
            line[stage] <= line[stage + 1];
        end
    end

    // PRODUCT EXPONENT
    // The diagonal elements are in stages 13 to 16 in cycle 7. No element of
    // x x^H is larger than its largest diagonal element.
    wire [31:0] diagonal_or = line[13][31:0] | line[14][31:0] | line[15][31:0] | line[16][31:0];
    reg  [4:0]  product_exponent;

    integer bit_index;
    reg [5:0] diagonal_length;

    always @(*) begin
        diagonal_length = 6'd0;
        for (bit_index = 0; bit_index < 32; bit_index = bit_index + 1) begin
            if (diagonal_or[bit_index]) begin
                diagonal_length = bit_index[5:0] + 6'd1;
            end
        end
    end

    wire [5:0] diagonal_top = diagonal_length - 6'd1;

    always @(posedge clk) begin
        if (step[7]) begin
            product_exponent <= (diagonal_length == 6'd0) ? 5'd0 : diagonal_top[4:0];
        end
    end

    // MEMORY COMMANDS
    // R_y is read at 8 (even) and 13 (odd) and written at 22 and 23. R_n is
    // read at 16 and 21 and written at 30 and 31. hold is high in every
    // cycle in which a reader may not start, which covers the cycle before
    // each update access (a reader pair sends its odd word in the next
    // cycle) and every grant whose data would land in the read register
    // while the lanes still take words from it (11 to 19 for R_y, 19 to 27
    // for R_n).
    reg       y_hold_q;
    reg       y_en_q;
    reg       y_we_q;
    reg       y_odd_q;
    reg       n_hold_q;
    reg       n_en_q;
    reg       n_we_q;
    reg       n_odd_q;
    reg       write_odd;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            y_hold_q  <= 1'b0;
            y_en_q    <= 1'b0;
            y_we_q    <= 1'b0;
            y_odd_q   <= 1'b0;
            n_hold_q  <= 1'b0;
            n_en_q    <= 1'b0;
            n_we_q    <= 1'b0;
            n_odd_q   <= 1'b0;
            write_odd <= 1'b0;
        end else begin
            y_hold_q  <= (|step[15:6]) | (|step[22:20]);
            y_en_q    <= step[7] | step[12] | step[21] | step[22];
            y_we_q    <= step[21] | step[22];
            y_odd_q   <= step[12] | step[22];
            n_hold_q  <= (|noise_step[23:14]) | (|noise_step[30:28]);
            n_en_q    <= noise_step[15] | noise_step[20] | noise_step[29] | noise_step[30];
            n_we_q    <= noise_step[29] | noise_step[30];
            n_odd_q   <= noise_step[20] | noise_step[30];
            write_odd <= step[22] | step[30];
        end
    end

    assign ry_hold = y_hold_q;
    assign ry_en   = y_en_q;
    assign ry_we   = y_we_q;
    assign ry_addr = {bin_y, y_odd_q};
    assign rn_hold = n_hold_q;
    assign rn_en   = n_en_q;
    assign rn_we   = n_we_q;
    assign rn_addr = {bin_n, n_odd_q};

    // COMMON EXPONENT
    // The even word is in the read register in cycle 11 for R_y and 19 for
    // R_n, and the exponent follows one cycle later. Each memory has its own
    // copy of the logic, so that the wide read buses need no select on this
    // path.
    wire [4:0] y_exponent;
    wire [5:0] y_old_shift;
    wire [4:0] y_new_shift;
    wire [4:0] n_exponent;
    wire [5:0] n_old_shift;
    wire [4:0] n_new_shift;

    covariance_exponent noisy_exponent (
        .clk              (clk),
        .stored_diagonal  (ry_rdata[119:0]),
        .stored_exponent  (ry_rdata[244:240]),
        .product_exponent (product_exponent),
        .shift            (shift_y),
        .common_exponent  (y_exponent),
        .old_shift        (y_old_shift),
        .new_shift        (y_new_shift)
    );

    covariance_exponent noise_exponent (
        .clk              (clk),
        .stored_diagonal  (rn_rdata[119:0]),
        .stored_exponent  (rn_rdata[244:240]),
        .product_exponent (product_exponent),
        .shift            (shift_n),
        .common_exponent  (n_exponent),
        .old_shift        (n_old_shift),
        .new_shift        (n_new_shift)
    );

    // The lanes align R_y in cycles 13 to 20 and R_n in 21 to 28, so one set
    // of settings is loaded for each in turn.
    reg [4:0] y_common;
    reg [4:0] n_common;
    reg [5:0] lane_old_shift;
    reg [4:0] lane_new_shift;
    reg       lane_keep_old;
    reg [3:0] lane_shift;
    reg [3:0] align_shift;

    always @(posedge clk) begin
        if (step[12]) begin
            y_common        <= y_exponent;
            lane_old_shift  <= y_old_shift;
            lane_new_shift  <= y_new_shift;
            lane_keep_old   <= (shift_y != 4'd0);
            lane_shift      <= shift_y;
        end else if (step[20]) begin
            n_common        <= n_exponent;
            lane_old_shift  <= n_old_shift;
            lane_new_shift  <= n_new_shift;
            lane_keep_old   <= (shift_n != 4'd0);
            lane_shift      <= shift_n;
        end
        align_shift <= lane_shift;
    end

    // LANE ISSUE
    // Pair k (elements 2k and 2k+1) enters the lanes in cycle 12+k for R_y
    // and 20+k for R_n. Words are taken straight from the read registers.
    reg       issue_noise;
    reg [2:0] issue_pair;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_noise <= 1'b0;
            issue_pair  <= 3'd0;
        end else begin
            if (step[11]) begin
                issue_noise <= 1'b0;
            end else if (step[19]) begin
                issue_noise <= 1'b1;
            end
            issue_pair <= (step[11] | step[19]) ? 3'd0 : issue_pair + 3'd1;
        end
    end

    wire [255:0] issue_word  = issue_noise ? rn_rdata : ry_rdata;
    wire [59:0]  issue_old   = issue_word[60 * issue_pair[1:0] +: 60];
    wire [3:0]   issue_stage = {~issue_noise, issue_pair};

    // LANES
    wire [59:0] lane_result;

    covariance_lane lane_even (
        .clk         (clk),
        .old_value   (issue_old[29:0]),
        .new_value   (line[{1'b0, issue_stage}]),
        .old_shift   (lane_old_shift),
        .new_shift   (lane_new_shift),
        .keep_old    (lane_keep_old),
        .align_shift (align_shift),
        .result      (lane_result[29:0])
    );

    covariance_lane lane_odd (
        .clk         (clk),
        .old_value   (issue_old[59:30]),
        .new_value   (line[issue_stage + 5'd1]),
        .old_shift   (lane_old_shift),
        .new_shift   (lane_new_shift),
        .keep_old    (lane_keep_old),
        .align_shift (align_shift),
        .result      (lane_result[59:30])
    );

    // RESULT LINE
    // Pair k of R_y enters at the top at the end of cycle 15+k. The line
    // shifts every cycle, so in cycle 22 pairs 0 to 3 sit in stages 1 to 4
    // and in cycle 23 pairs 4 to 7 sit in stages 4 to 7. R_n follows eight
    // cycles later.
    reg [59:0] result_line [1:7];

    always @(posedge clk) begin
        result_line[7] <= lane_result;
        for (slot = 1; slot < 7; slot = slot + 1) begin
            result_line[slot] <= result_line[slot + 1];
        end
    end

    wire [239:0] write_word = write_odd
                            ? {result_line[7], result_line[6], result_line[5], result_line[4]}
                            : {result_line[4], result_line[3], result_line[2], result_line[1]};

    // WRITE DATA
    assign ry_wdata = {11'd0, y_odd_q ? 5'd0 : y_common, write_word};
    assign rn_wdata = {11'd0, n_odd_q ? 5'd0 : n_common, write_word};

    // COMPLETION
    reg       done_q;
    reg [7:0] done_bin;
    reg       done_frame;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            done_q     <= 1'b0;
            done_bin   <= 8'd0;
            done_frame <= 1'b0;
        end else begin
            done_q <= step[31];
            if (step[31]) begin
                done_bin   <= bin_n;
                done_frame <= frame_n;
            end
        end
    end

    assign upd_done  = done_q;
    assign busy      = (|step) | done_q;
    assign upd_bin   = done_bin;
    assign upd_frame = done_frame;

endmodule
