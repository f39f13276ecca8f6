// Coherence of mics 0 and 2 from R_y, mapped to the postfilter gain and the noise gate.
module coherence_gain (
    input          clk,
    input          rst_n,

    input  [14:0]  cfg_gain_min,
    input  [15:0]  cfg_gate_threshold,

    input          upd_done,
    input  [7:0]   upd_bin,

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

    // BIN QUEUE
    reg [7:0] queue [0:3];
    reg [1:0] queue_head;
    reg [1:0] queue_tail;
    reg [2:0] queue_count;

    wire queue_pop = rd_gnt;

    always @(posedge clk) begin
        if (upd_done) begin
            queue[queue_tail] <= upd_bin;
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
    // Word 2k holds R00, R22 and R02. The read of the next bin goes out while
    // the current one is computed.
    reg        read_wait;
    reg        buffer_full;
    reg [7:0]  buffer_bin;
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
            read_wait   <= 1'b0;
            buffer_full <= 1'b0;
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
        end
    end

    always @(posedge clk) begin
        if (rd_gnt) begin
            buffer_bin <= rd_bin;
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
    wire [29:0] cross_or = buffer_re | buffer_im;

    wire [4:0] left_shift;
    wire [4:0] right_shift;
    wire [4:0] cross_shift;

    coherence_reduce #(.WIDTH(30), .KEEP(16)) reduce_left (
        .value  (buffer_r00),
        .amount (left_shift)
    );

    coherence_reduce #(.WIDTH(30), .KEEP(16)) reduce_right (
        .value  (buffer_r22),
        .amount (right_shift)
    );

    coherence_reduce #(.WIDTH(30), .KEEP(16)) reduce_cross (
        .value  (cross_or),
        .amount (cross_shift)
    );

    wire [29:0] left_reduced  = buffer_r00 >> left_shift;
    wire [29:0] right_reduced = buffer_r22 >> right_shift;
    wire [29:0] re_reduced    = buffer_re >> cross_shift;
    wire [29:0] im_reduced    = buffer_im >> cross_shift;

    // MULTIPLIER
    reg  [15:0] operand_x;
    reg  [15:0] operand_y;
    reg  [31:0] product;

    always @(posedge clk) begin
        product <= operand_x * operand_y;
    end

    // WORKING REGISTERS
    reg               valid;
    reg [7:0]         bin;
    reg [15:0]        re_part;
    reg [15:0]        im_part;
    reg signed [6:0]  amount;        // power of two of the ratio, before the numerator is cut
    reg [32:0]        numerator;
    reg signed [6:0]  scale_amount;  // power of two of the ratio in Q1.15
    reg [15:0]        gamma;         // Q1.15, 0x8000 is one
    reg [15:0]        scaled;

    wire [4:0] numerator_shift;

    coherence_reduce #(.WIDTH(33), .KEEP(16)) reduce_numerator (
        .value  (numerator),
        .amount (numerator_shift)
    );

    wire [32:0]       numerator_reduced = numerator >> numerator_shift;
    wire signed [6:0] ratio_amount      = amount + $signed({2'd0, numerator_shift})
                                        + $signed({coh_exp[7], coh_exp[5:0]});

    // SEQUENCE
    // The denominator goes to the reciprocal unit first, and the numerator
    // is formed while the reciprocal is computed. The result must come back
    // at least four cycles after the grant.
    localparam [3:0] IDLE       = 4'd0;
    localparam [3:0] DENOMINATE = 4'd1;
    localparam [3:0] REQUEST    = 4'd2;
    localparam [3:0] SQUARE_RE  = 4'd3;
    localparam [3:0] SQUARE_IM  = 4'd4;
    localparam [3:0] SUM        = 4'd5;
    localparam [3:0] WAIT       = 4'd6;
    localparam [3:0] RATIO      = 4'd7;
    localparam [3:0] SCALE      = 4'd8;
    localparam [3:0] WRITE      = 4'd9;

    reg [3:0] state;

    assign take = buffer_full & ((state == IDLE) | ((state == WRITE) & g_gnt));

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
        end else begin
            case (state)
                IDLE: begin
                    if (buffer_full) begin
                        state <= DENOMINATE;
                    end
                end
                DENOMINATE: begin
                    state <= valid ? REQUEST : SCALE;
                end
                REQUEST: begin
                    if (coh_gnt) begin
                        state <= SQUARE_RE;
                    end
                end
                SQUARE_RE: begin
                    state <= SQUARE_IM;
                end
                SQUARE_IM: begin
                    state <= SUM;
                end
                SUM: begin
                    state <= WAIT;
                end
                WAIT: begin
                    if (coh_rvalid) begin
                        state <= RATIO;
                    end
                end
                RATIO: begin
                    state <= SCALE;
                end
                SCALE: begin
                    state <= WRITE;
                end
                default: begin
                    if (g_gnt) begin
                        state <= buffer_full ? DENOMINATE : IDLE;
                    end
                end
            endcase
        end
    end

    always @(posedge clk) begin
        if (take) begin
            valid     <= buffer_positive;
            bin       <= buffer_bin;
            re_part   <= re_reduced[15:0];
            im_part   <= im_reduced[15:0];
            amount    <= $signed({1'b0, cross_shift, 1'b0})
                         - $signed({2'd0, left_shift}) - $signed({2'd0, right_shift});
            operand_x <= left_reduced[15:0];
            operand_y <= right_reduced[15:0];
        end else begin
            case (state)
                REQUEST: begin
                    if (coh_gnt) begin
                        operand_x <= re_part;
                        operand_y <= re_part;
                    end
                end
                SQUARE_RE: begin
                    operand_x <= im_part;
                    operand_y <= im_part;
                end
                SQUARE_IM: begin
                    numerator <= {1'b0, product};
                end
                SUM: begin
                    numerator <= numerator + {1'b0, product};
                end
                // The last assignment here is made in the cycle of coh_rvalid.
                WAIT: begin
                    operand_x    <= numerator_reduced[15:0];
                    operand_y    <= coh_mant[23:8];
                    scale_amount <= ratio_amount;
                end
                SCALE: begin
                    gamma <= valid ? scaled : 16'd0;
                end
                default: begin
                end
            endcase
        end
    end

    // Q1.15 AND CLAMP
    wire [47:0] shifted_left  = {16'd0, product} << scale_amount[4:0];
    wire [31:0] shifted_right = product >> (-scale_amount);

    always @(*) begin
        if (!scale_amount[6]) begin
            if ((product != 32'd0) & (scale_amount > 7'sd16)) begin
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

    // RECIPROCAL REQUEST
    // a b stays in the product register until the grant, because the
    // operands are held.
    assign coh_req = (state == REQUEST);
    assign coh_op  = 1'b0;
    assign coh_x   = product;

    // GAIN WRITE
    wire [14:0] gamma_gain = gamma[15:1];
    wire [14:0] gain       = (gamma_gain > cfg_gain_min) ? gamma_gain : cfg_gain_min;
    wire        gate       = (gamma < cfg_gate_threshold);

    assign g_req   = (state == WRITE);
    assign g_bin   = bin;
    assign g_wdata = {gate, gain};

    assign busy = (queue_count != 3'd0) | read_wait | buffer_full | (state != IDLE);

endmodule
