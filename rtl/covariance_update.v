// Recursive update of the noisy and noise covariances of one bin in block floating point.
module covariance_update (
    input          clk,
    input          rst_n,
    input          test_mode,

    input  [3:0]   cfg_alpha_y_shift,
    input  [3:0]   cfg_alpha_n_shift,

    input          x_valid,
    input  [7:0]   x_bin,
    input  [127:0] x_vector,

    input          gate_valid,
    input  [7:0]   gate_bin,
    input          gate_open,

    output         upd_done,
    output [7:0]   upd_bin,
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
    // apart, so two bins overlap and every resource below is used by at most
    // one of them in any cycle. noise_step is the same line for a bin whose
    // noise gate is open.
    reg [18:1] step;
    reg [18:1] noise_step;

    reg [7:0] gate_last_bin;
    reg       gate_last_open;

    wire gate_hit = gate_last_open & (gate_last_bin == x_bin);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step       <= 18'd0;
            noise_step <= 18'd0;
        end else begin
            step       <= {step[17:1], x_valid};
            noise_step <= {noise_step[17:1], x_valid & gate_hit};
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

    // BIN CONTEXT
    reg [127:0] x_reg;
    reg [7:0]   bin_y;
    reg [7:0]   bin_n;
    reg [3:0]   shift_y;
    reg [3:0]   shift_n;

    always @(posedge clk) begin
        if (x_valid) begin
            x_reg   <= x_vector;
            bin_y   <= x_bin;
            shift_y <= cfg_alpha_y_shift;
            shift_n <= cfg_alpha_n_shift;
        end
        if (step[6]) begin
            bin_n <= bin_y;
        end
    end

    // PRODUCT OPERANDS
    // Pair p gives elements 2p and 2p+1 of x x^H.
    reg       product_run;
    reg [2:0] product_pair;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_run  <= 1'b0;
            product_pair <= 3'd0;
        end else if (x_valid) begin
            product_run  <= 1'b1;
            product_pair <= 3'd0;
        end else if (product_run) begin
            product_run  <= (product_pair != 3'd7);
            product_pair <= product_pair + 3'd1;
        end
    end

    reg [3:0] pair_mics;  // {i, j}

    always @(*) begin
        case (product_pair)
            3'd0: pair_mics = 4'b00_01;
            3'd1: pair_mics = 4'b10_11;
            3'd2: pair_mics = 4'b00_01;
            3'd3: pair_mics = 4'b00_10;
            3'd4: pair_mics = 4'b00_11;
            3'd5: pair_mics = 4'b01_10;
            3'd6: pair_mics = 4'b01_11;
            default: pair_mics = 4'b10_11;
        endcase
    end

    wire [1:0] mic_i = pair_mics[3:2];
    wire [1:0] mic_j = pair_mics[1:0];

    wire signed [15:0] re_i = x_reg[32 * mic_i +: 16];
    wire signed [15:0] im_i = x_reg[32 * mic_i + 16 +: 16];
    wire signed [15:0] re_j = x_reg[32 * mic_j +: 16];
    wire signed [15:0] im_j = x_reg[32 * mic_j + 16 +: 16];
    wire               diagonal = (product_pair[2:1] == 2'd0);

    reg signed [15:0] operand_a0;
    reg signed [15:0] operand_b0;
    reg signed [15:0] operand_a1;
    reg signed [15:0] operand_b1;
    reg signed [15:0] operand_a2;
    reg signed [15:0] operand_b2;
    reg signed [15:0] operand_a3;
    reg signed [15:0] operand_b3;
    reg               operand_valid;
    reg               operand_diagonal;
    reg [2:0]         operand_pair;

    // Diagonal pairs square two mics. Other pairs form Re and Im of x_i x_j*.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            operand_valid <= 1'b0;
        end else begin
            operand_valid <= product_run;
        end
    end

    always @(posedge clk) begin
        operand_diagonal <= diagonal;
        operand_pair     <= product_pair;
        operand_a0       <= re_i;
        operand_b0       <= diagonal ? re_i : re_j;
        operand_a1       <= im_i;
        operand_b1       <= diagonal ? im_i : im_j;
        operand_a2       <= diagonal ? re_j : im_i;
        operand_b2       <= re_j;
        operand_a3       <= diagonal ? im_j : re_i;
        operand_b3       <= im_j;
    end

    // MULTIPLY
    reg signed [31:0] product0;
    reg signed [31:0] product1;
    reg signed [31:0] product2;
    reg signed [31:0] product3;
    reg               product_valid;
    reg               product_diagonal;
    reg [2:0]         product_index;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_valid <= 1'b0;
        end else begin
            product_valid <= operand_valid;
        end
    end

    always @(posedge clk) begin
        product_diagonal <= operand_diagonal;
        product_index    <= operand_pair;
        product0         <= operand_a0 * operand_b0;
        product1         <= operand_a1 * operand_b1;
        product2         <= operand_a2 * operand_b2;
        product3         <= operand_a3 * operand_b3;
    end

    // PRODUCT BANK
    reg signed [32:0] bank [0:15];

    wire signed [32:0] sum_even = product0 + product1;
    wire signed [32:0] sum_odd  = product_diagonal ? (product2 + product3) : (product2 - product3);

    always @(posedge clk) begin
        if (product_valid) begin
            bank[{product_index, 1'b0}] <= sum_even;
            bank[{product_index, 1'b1}] <= sum_odd;
        end
    end

    // PRODUCT EXPONENT
    // No element of x x^H is larger than its largest diagonal element.
    wire [31:0] diagonal_or = bank[0][31:0] | bank[1][31:0] | bank[2][31:0] | bank[3][31:0];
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
        if (step[5]) begin
            product_exponent <= (diagonal_length == 6'd0) ? 5'd0 : diagonal_top[4:0];
        end
    end

    // MEMORY COMMANDS
    // Each group is held one cycle before its first access, so that a reader
    // pair granted just before the hold can finish its odd word. The odd word
    // is read three cycles after the even one, because the lanes take the
    // even word from the macros' read register for two cycles.
    reg       y_hold_q;
    reg       y_en_q;
    reg       y_we_q;
    reg       y_odd_q;
    reg       n_hold_q;
    reg       n_en_q;
    reg       n_we_q;
    reg       n_odd_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            y_hold_q <= 1'b0;
            y_en_q   <= 1'b0;
            y_we_q   <= 1'b0;
            y_odd_q  <= 1'b0;
            n_hold_q <= 1'b0;
            n_en_q   <= 1'b0;
            n_we_q   <= 1'b0;
            n_odd_q  <= 1'b0;
        end else begin
            y_hold_q <= step[2] | (y_hold_q & ~step[14]);
            y_en_q   <= step[3] | step[6] | step[11] | step[13];
            y_we_q   <= step[11] | step[13];
            y_odd_q  <= step[6] | step[13];
            n_hold_q <= noise_step[6] | (n_hold_q & ~noise_step[18]);
            n_en_q   <= noise_step[7] | noise_step[10] | noise_step[15] | noise_step[17];
            n_we_q   <= noise_step[15] | noise_step[17];
            n_odd_q  <= noise_step[10] | noise_step[17];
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
    // The even word arrives seven cycles after x_valid for R_y and eleven for
    // R_n. Each memory has its own copy of the logic, so that the wide read
    // buses need no select on this path.
    wire [4:0] y_exponent;
    wire       y_old_down;
    wire [4:0] y_old_amount;
    wire       y_new_down;
    wire [4:0] y_new_amount;
    wire [4:0] n_exponent;
    wire       n_old_down;
    wire [4:0] n_old_amount;
    wire       n_new_down;
    wire [4:0] n_new_amount;

    covariance_exponent noisy_exponent (
        .stored_diagonal  (ry_rdata[119:0]),
        .stored_exponent  (ry_rdata[244:240]),
        .product_exponent (product_exponent),
        .shift            (shift_y),
        .common_exponent  (y_exponent),
        .old_down         (y_old_down),
        .old_amount       (y_old_amount),
        .new_down         (y_new_down),
        .new_amount       (y_new_amount)
    );

    covariance_exponent noise_exponent (
        .stored_diagonal  (rn_rdata[119:0]),
        .stored_exponent  (rn_rdata[244:240]),
        .product_exponent (product_exponent),
        .shift            (shift_n),
        .common_exponent  (n_exponent),
        .old_down         (n_old_down),
        .old_amount       (n_old_amount),
        .new_down         (n_new_down),
        .new_amount       (n_new_amount)
    );

    // The lane settings serve R_y in cycles 8 to 11 and R_n in 12 to 15, so
    // one set of registers is loaded for each in turn.
    reg [4:0] y_common;
    reg [4:0] n_common;
    reg       lane_old_down;
    reg [4:0] lane_old_amount;
    reg       lane_new_down;
    reg [4:0] lane_new_amount;
    reg       lane_keep_old;
    reg [3:0] lane_shift;

    always @(posedge clk) begin
        if (step[7]) begin
            y_common        <= y_exponent;
            lane_old_down   <= y_old_down;
            lane_old_amount <= y_old_amount;
            lane_new_down   <= y_new_down;
            lane_new_amount <= y_new_amount;
            lane_keep_old   <= (shift_y != 4'd0);
            lane_shift      <= shift_y;
        end else if (noise_step[11]) begin
            n_common        <= n_exponent;
            lane_old_down   <= n_old_down;
            lane_old_amount <= n_old_amount;
            lane_new_down   <= n_new_down;
            lane_new_amount <= n_new_amount;
            lane_keep_old   <= (shift_n != 4'd0);
            lane_shift      <= shift_n;
        end
    end

    // LANE ISSUE
    // The selects are decoded a cycle early, so that each wide fan-out
    // starts at a flip-flop.
    reg issue_valid;
    reg issue_noise;
    reg issue_half;
    reg issue_upper;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_valid <= 1'b0;
            issue_noise <= 1'b0;
            issue_half  <= 1'b0;
            issue_upper <= 1'b0;
        end else begin
            issue_valid <= (|step[10:7]) | (|noise_step[14:11]);
            issue_noise <= |noise_step[14:11];
            issue_half  <= step[8] | step[10] | noise_step[12] | noise_step[14];
            issue_upper <= step[9] | step[10] | noise_step[13] | noise_step[14];
        end
    end

    wire [1:0] issue_group = {issue_upper, issue_half};

    wire [255:0] issue_word = issue_noise ? rn_rdata : ry_rdata;
    wire [119:0] issue_old  = issue_half ? issue_word[239:120] : issue_word[119:0];

    // LANES
    reg        align_valid;
    reg        align_slot;
    reg [3:0]  align_shift;
    reg        step_valid;
    reg        step_slot;
    reg [119:0] slot0;
    reg [119:0] slot1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            align_valid <= 1'b0;
            step_valid  <= 1'b0;
        end else begin
            align_valid <= issue_valid;
            step_valid  <= align_valid;
        end
    end

    always @(posedge clk) begin
        align_slot  <= issue_half;
        align_shift <= lane_shift;
        step_slot   <= align_slot;
    end

    wire [119:0] lane_result;

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : lanes
            covariance_lane lane_unit (
                .clk        (clk),
                .old_value  (issue_old[30 * lane +: 30]),
                .new_value  (bank[{issue_group, lane[1:0]}]),
                .old_down   (lane_old_down),
                .old_amount (lane_old_amount),
                .new_down   (lane_new_down),
                .new_amount (lane_new_amount),
                .keep_old   (lane_keep_old),
                .align_shift(align_shift),
                .result     (lane_result[30 * lane +: 30])
            );
        end
    endgenerate

    always @(posedge clk) begin
        if (step_valid & ~step_slot) begin
            slot0 <= lane_result;
        end
        if (step_valid & step_slot) begin
            slot1 <= lane_result;
        end
    end

    // WRITE DATA
    assign ry_wdata = {11'd0, y_odd_q ? 5'd0 : y_common, slot1, slot0};
    assign rn_wdata = {11'd0, n_odd_q ? 5'd0 : n_common, slot1, slot0};

    // COMPLETION
    reg       done_q;
    reg [7:0] done_bin;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            done_q   <= 1'b0;
            done_bin <= 8'd0;
        end else begin
            done_q <= step[18];
            if (step[18]) begin
                done_bin <= bin_n;
            end
        end
    end

    assign upd_done = done_q;
    assign busy     = (|step) | done_q;
    assign upd_bin  = done_bin;

endmodule
