// Coherence of mics 0 and 2 from R_y, mapped to the postfilter gain and the noise gate.
module coherence_gain (
    input          clk,
    input          rst_n,

    input  [14:0]  cfg_gain_min,
    input  [15:0]  cfg_gate_threshold,

    input          frame_start,
    input          upd_done,
    input  [7:0]   upd_bin,
    input          upd_frame,

    output         rd_req,
    output [7:0]   rd_bin,
    output         rd_pair,
    input          rd_gnt,
    input          rd_rvalid,
    input  [255:0] rd_rdata,

    output         coh_req,
    output         coh_op,
    output [31:0]  coh_x,
    input          coh_gnt,
    input          coh_rvalid,
    input  [23:0]  coh_mant,
    input  [7:0]   coh_exp,

    output         g_req,
    output [7:0]   g_bin,
    output [15:0]  g_wdata,
    input          g_gnt,

    output         busy
);

    // SETTINGS OF EACH FRAME
    // The frame tag toggles at every frame start, as in covariance_update, and
    // each bin carries the tag of its frame. The shadows loaded at a frame start
    // are kept under that frame's tag, so the last bins of a spread frame keep
    // their settings after the next frame start.
    reg        frame_tag;
    reg        setting_load;
    reg [14:0] gain_min_kept [0:1];
    reg [15:0] gate_threshold_kept [0:1];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_tag <= 1'b0;
            setting_load <= 1'b0;
        end else begin
            setting_load <= frame_start;
            if (frame_start) begin
                frame_tag <= ~frame_tag;
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            gain_min_kept[0] <= 15'd0;
            gain_min_kept[1] <= 15'd0;
            gate_threshold_kept[0] <= 16'd0;
            gate_threshold_kept[1] <= 16'd0;
        end else if (setting_load) begin
            gain_min_kept[frame_tag] <= cfg_gain_min;
            gate_threshold_kept[frame_tag] <= cfg_gate_threshold;
        end
    end

    // BIN QUEUE
    reg [7:0] queue [0:3];
    reg       queue_frame [0:3];
    reg [1:0] queue_head;
    reg [1:0] queue_tail;
    reg [2:0] queue_count;

    wire queue_pop = rd_gnt;

    always @(posedge clk) begin
        if (upd_done) begin
            queue[queue_tail] <= upd_bin;
            queue_frame[queue_tail] <= upd_frame;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_head  <= 2'd0;
            queue_tail  <= 2'd0;
            queue_count <= 3'd0;
        end else begin
            if (upd_done) begin
                queue_tail <= queue_tail + 2'd1;
            end
            if (queue_pop) begin
                queue_head <= queue_head + 2'd1;
            end
            queue_count <= queue_count + {2'd0, upd_done} - {2'd0, queue_pop};
        end
    end

    // R_Y READ
    // Word 2k holds R00, R22 and R02. The read of the next bin goes out as
    // soon as the current one has left the buffer.
    reg        read_wait;
    reg        buffer_full;
    reg        buffer_ready;
    reg [7:0]  buffer_bin;
    reg        buffer_frame;
    reg [29:0] buffer_r00;
    reg [29:0] buffer_r22;
    reg [29:0] buffer_re;        // magnitude of Re R02
    reg [29:0] buffer_im;        // magnitude of Im R02
    reg        buffer_positive;  // R00 and R22 both positive
    wire       take;

    wire [29:0] read_re = rd_rdata[209:180];
    wire [29:0] read_im = rd_rdata[239:210];

    assign rd_req  = (queue_count != 3'd0) & ~read_wait & ~buffer_full;
    assign rd_bin  = queue[queue_head];
    assign rd_pair = 1'b0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_wait    <= 1'b0;
            buffer_full  <= 1'b0;
            buffer_ready <= 1'b0;
        end else begin
            if (rd_gnt) begin
                read_wait <= 1'b1;
            end else if (rd_rvalid) begin
                read_wait <= 1'b0;
            end
            if (rd_rvalid) begin
                buffer_full <= 1'b1;
            end else if (take) begin
                buffer_full <= 1'b0;
            end
            buffer_ready <= buffer_full & ~take;
        end
    end

    always @(posedge clk) begin
        if (rd_gnt) begin
            buffer_bin <= rd_bin;
            buffer_frame <= queue_frame[queue_head];
        end
        if (rd_rvalid) begin
            buffer_r00      <= rd_rdata[29:0];
            buffer_r22      <= rd_rdata[89:60];
            buffer_re       <= read_re[29] ? -read_re : read_re;
            buffer_im       <= read_im[29] ? -read_im : read_im;
            buffer_positive <= ~rd_rdata[29] & (|rd_rdata[29:0]) & ~rd_rdata[89] & (|rd_rdata[89:60]);
        end
    end

    // REDUCTION TO 16 BITS
    // The shift amounts are registered one cycle after the buffer is
    // loaded, and buffer_ready follows them.
    wire [29:0] cross_or = buffer_re | buffer_im;

    wire [4:0] left_amount;
    wire [4:0] right_amount;
    wire [4:0] cross_amount;

    coherence_reduce #(.WIDTH(30), .KEEP(16)) reduce_left (
        .value  (buffer_r00),
        .amount (left_amount)
    );

    coherence_reduce #(.WIDTH(30), .KEEP(16)) reduce_right (
        .value  (buffer_r22),
        .amount (right_amount)
    );

    coherence_reduce #(.WIDTH(30), .KEEP(16)) reduce_cross (
        .value  (cross_or),
        .amount (cross_amount)
    );

    reg [4:0] left_shift;
    reg [4:0] right_shift;
    reg [4:0] cross_shift;

    always @(posedge clk) begin
        left_shift  <= left_amount;
        right_shift <= right_amount;
        cross_shift <= cross_amount;
    end

    wire [29:0] left_reduced  = buffer_r00 >> left_shift;
    wire [29:0] right_reduced = buffer_r22 >> right_shift;
    wire [29:0] re_reduced    = buffer_re >> cross_shift;
    wire [29:0] im_reduced    = buffer_im >> cross_shift;

    // SEQUENCE
    // A bin is taken with a b on the multiplier, then c^2 and d^2 follow in
    // the next two cycles. a b goes to the reciprocal unit, and the ratio
    // takes the multiplier once the result is back and the last gain word
    // has been written. The next bin is taken in the cycle after that.
    localparam [2:0] IDLE    = 3'd0;
    localparam [2:0] FRONT   = 3'd1;
    localparam [2:0] REQUEST = 3'd2;
    localparam [2:0] WAIT    = 3'd3;
    localparam [2:0] RATIO   = 3'd4;

    reg [2:0] state;
    reg [4:1] front_step;            // front_step[i] is high i cycles after take
    reg [3:1] back_step;             // back_step[i] is high i cycles after the ratio load
    reg       write_pending;

    wire ratio_load = (state == RATIO) & ~write_pending;

    assign take = buffer_ready & (state == IDLE);

    // WORKING REGISTERS
    reg               valid;
    reg [7:0]         bin;
    reg               bin_frame;
    reg [15:0]        re_part;
    reg [15:0]        im_part;
    reg signed [6:0]  amount;        // power of two of the ratio, before the numerator is cut
    reg [15:0]        mant_held;     // top 16 bits of the reciprocal
    reg signed [6:0]  exp_held;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state      <= IDLE;
            front_step <= 4'd0;
            back_step  <= 3'd0;
        end else begin
            front_step <= {front_step[3:1], take};
            back_step  <= {back_step[2:1], ratio_load};
            case (state)
                IDLE: begin
                    if (take) begin
                        state <= FRONT;
                    end
                end
                FRONT: begin
                    if (front_step[2]) begin
                        state <= valid ? REQUEST : RATIO;
                    end
                end
                REQUEST: begin
                    if (coh_gnt) begin
                        state <= WAIT;
                    end
                end
                WAIT: begin
                    if (coh_rvalid) begin
                        state <= RATIO;
                    end
                end
                default: begin
                    if (ratio_load) begin
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

    always @(posedge clk) begin
        if (take) begin
            valid   <= buffer_positive;
            bin     <= buffer_bin;
            bin_frame <= buffer_frame;
            re_part <= re_reduced[15:0];
            im_part <= im_reduced[15:0];
            amount  <= $signed({1'b0, cross_shift, 1'b0})
                       - $signed({2'd0, left_shift}) - $signed({2'd0, right_shift});
        end
        if (coh_rvalid) begin
            mant_held <= coh_mant[23:8];
            exp_held  <= {coh_exp[7], coh_exp[5:0]};
        end
    end

    // MULTIPLIER OPERANDS
    reg [15:0] operand_x;
    reg [15:0] operand_y;

    reg  [32:0]       numerator;     // c^2 + d^2
    reg  [4:0]        numerator_shift;
    reg  [15:0]       numerator_reduced;
    reg signed [6:0]  scale_amount;  // power of two of the ratio in Q1.15
    reg               back_valid;
    reg [7:0]         back_bin;
    reg               back_frame;

    always @(posedge clk) begin
        if (take) begin
            operand_x <= left_reduced[15:0];
            operand_y <= right_reduced[15:0];
        end else if (front_step[1]) begin
            operand_x <= re_part;
            operand_y <= re_part;
        end else if (front_step[2]) begin
            operand_x <= im_part;
            operand_y <= im_part;
        end else if (ratio_load) begin
            operand_x <= numerator_reduced;
            operand_y <= mant_held;
        end
        if (ratio_load) begin
            scale_amount <= amount + $signed({2'd0, numerator_shift}) + exp_held;
            back_valid   <= valid;
            back_bin     <= bin;
            back_frame   <= bin_frame;
        end
    end

    // MULTIPLIER TREE
    // Sixteen rows of x y in carry-save form. Each carry-save adder takes the
    // three oldest rows and appends two, which gives six levels, and the
    // carry-propagating add waits for the next stage.
    reg [31:0] row [0:43];
    integer    term;
    integer    adder;

    always @(*) begin
        for (term = 0; term < 16; term = term + 1) begin
            row[term] = operand_y[term] ? ({16'd0, operand_x} << term) : 32'd0;
        end
        for (adder = 0; adder < 14; adder = adder + 1) begin
            row[16 + 2 * adder] = row[3 * adder] ^ row[3 * adder + 1] ^ row[3 * adder + 2];
            row[17 + 2 * adder] = ((row[3 * adder] & row[3 * adder + 1])
                                 | (row[3 * adder] & row[3 * adder + 2])
                                 | (row[3 * adder + 1] & row[3 * adder + 2])) << 1;
        end
    end

    reg [31:0] tree_sum;
    reg [31:0] tree_carry;

    always @(posedge clk) begin
        tree_sum   <= row[42];
        tree_carry <= row[43];
    end

    // PRODUCT
    // The numerator register is added to every product through one more
    // carry-save level. It is cleared at take and after the ratio load, so
    // it only adds d^2 to c^2. The add is split at bit 17 and its upper
    // half formed for both carries, so that no carry chain in the stage is
    // longer than 17 bits.
    reg  [31:0] denominator;
    reg  [31:0] ratio;

    wire [32:0] merged_sum   = {1'b0, tree_sum} ^ {1'b0, tree_carry} ^ numerator;
    wire [32:0] merged_carry = (({1'b0, tree_sum} & {1'b0, tree_carry}) | ({1'b0, tree_sum} & numerator)
                              | ({1'b0, tree_carry} & numerator)) << 1;
    wire [17:0] product_low   = {1'b0, merged_sum[16:0]} + {1'b0, merged_carry[16:0]};
    wire [15:0] product_high0 = merged_sum[32:17] + merged_carry[32:17];
    wire [16:0] product_high1 = {merged_sum[32:17], 1'b1} + {merged_carry[32:17], 1'b1};
    wire [32:0] product       = {product_low[17] ? product_high1[16:1] : product_high0, product_low[16:0]};

    always @(posedge clk) begin
        if (front_step[2]) begin
            denominator <= product[31:0];
        end
        if (take | back_step[1]) begin
            numerator <= 33'd0;
        end else if (front_step[3] | front_step[4]) begin
            numerator <= product;
        end
        if (back_step[2]) begin
            ratio <= product[31:0];
        end
    end

    // The cut of the numerator to 16 bits is registered in every cycle, the
    // shift first and the value next. Both are right two cycles after the
    // sum, well before the reciprocal comes back.
    wire [4:0]  numerator_amount;
    wire [32:0] numerator_cut = numerator >> numerator_shift;

    coherence_reduce #(.WIDTH(33), .KEEP(16)) reduce_numerator (
        .value  (numerator),
        .amount (numerator_amount)
    );

    always @(posedge clk) begin
        numerator_shift   <= numerator_amount;
        numerator_reduced <= numerator_cut[15:0];
    end

    // Q1.15 AND CLAMP
    reg  [15:0] scaled;
    reg  [15:0] gamma;               // Q1.15, 0x8000 is one
    wire [47:0] shifted_left  = {16'd0, ratio} << scale_amount[4:0];
    wire [31:0] shifted_right = ratio >> (-scale_amount);

    always @(*) begin
        if (!scale_amount[6]) begin
            if ((ratio != 32'd0) & (scale_amount > 7'sd16)) begin
                scaled = 16'h8000;
            end else if (shifted_left > 48'h8000) begin
                scaled = 16'h8000;
            end else begin
                scaled = shifted_left[15:0];
            end
        end else if (shifted_right > 32'h8000) begin
            scaled = 16'h8000;
        end else begin
            scaled = shifted_right[15:0];
        end
    end

    // GAIN WRITE
    // The word waits in its own register, so the grant only clears the
    // request and the next bin goes ahead meanwhile.
    reg [7:0]  write_bin;
    reg [14:0] write_gain_min;
    reg [15:0] write_gate_threshold;

    always @(posedge clk) begin
        if (back_step[3]) begin
            gamma     <= back_valid ? scaled : 16'd0;
            write_bin <= back_bin;
            write_gain_min <= gain_min_kept[back_frame];
            write_gate_threshold <= gate_threshold_kept[back_frame];
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pending <= 1'b0;
        end else if (back_step[3]) begin
            write_pending <= 1'b1;
        end else if (g_gnt) begin
            write_pending <= 1'b0;
        end
    end

    wire [14:0] gamma_gain = gamma[15:1];
    wire [14:0] gain       = (gamma_gain > write_gain_min) ? gamma_gain : write_gain_min;
    wire        gate       = (gamma < write_gate_threshold);

    assign g_req   = write_pending;
    assign g_bin   = write_bin;
    assign g_wdata = {gate, gain};

    // RECIPROCAL REQUEST
    assign coh_req = (state == REQUEST);
    assign coh_op  = 1'b0;
    assign coh_x   = denominator;

    assign busy = (queue_count != 3'd0) | read_wait | buffer_full | (state != IDLE)
                | (|front_step) | (|back_step) | write_pending;

endmodule
