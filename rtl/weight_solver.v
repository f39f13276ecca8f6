// MVDR weight solver that factors and solves each bin's noise covariance once per frame.
module weight_solver #(
    parameter SOLVER_LANES = 1
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_mode,

    input  wire         cfg_steer_valid,
    input  wire [3:0]   cfg_load_rel_shift,
    input  wire [15:0]  cfg_load_abs,
    input  wire [15:0]  cfg_dhrd_floor,

    input  wire         frame_start,
    input  wire         frame_end,
    input  wire         frame_cut,
    input  wire         upd_done,
    input  wire [7:0]   upd_bin,
    input  wire         upd_frame,

    output wire         rn_req,
    output wire [7:0]   rn_bin,
    input  wire         rn_gnt,
    input  wire         rn_rvalid,
    input  wire [255:0] rn_rdata,

    output wire         st_req,
    output wire [7:0]   st_bin,
    input  wire         st_gnt,
    input  wire         st_rvalid,
    input  wire [95:0]  st_rdata,

    output wire         w_req,
    output wire [7:0]   w_bin,
    output wire [127:0] w_left,
    output wire [127:0] w_right,
    input  wire         w_gnt,

    output wire         rc_req,
    output wire         rc_op,
    output wire [31:0]  rc_x,
    input  wire         rc_gnt,
    input  wire         rc_rvalid,
    input  wire [23:0]  rc_mant,
    input  wire [7:0]   rc_exp,

    output wire         busy,
    output wire         steering_busy,     // a sweep with steer_valid set is running
    output reg          fallback,
    output reg  [15:0]  perf_bin_cycles,
    output reg  [15:0]  perf_sweep_cycles
);

    localparam [5:0]  INDEX_ONE = 6'd23;
    localparam [45:0] ENTRY_ONE = {18'd65536, 18'd0, 10'd0};
    localparam [17:0] STEER_ONE = 18'd16384;
    localparam [9:0]  STEER_EXP = 10'd2;
    localparam [31:0] WEIGHT_ONE = 32'h0000_2000;
    localparam [3:0]  LOAD_REL_SHIFT_MAX = 4'd12;

    localparam [2:0] IDLE = 3'd0;
    localparam [2:0] START = 3'd1;
    localparam [2:0] READ = 3'd2;
    localparam [2:0] LOAD = 3'd3;
    localparam [2:0] RUN = 3'd4;
    localparam [2:0] WRITE = 3'd5;

    // SWEEP CONTROL
    wire       sweep_start;
    wire       bin_go;
    wire [7:0] bin_number;
    wire       bin_finish;
    wire       sweep_busy;

    solver_sweep sweep (
        .clk         (clk),
        .rst_n       (rst_n),
        .frame_start (frame_start),
        .frame_end   (frame_end),
        .frame_cut   (frame_cut),
        .upd_done    (upd_done),
        .upd_bin     (upd_bin),
        .upd_frame   (upd_frame),
        .bin_finish  (bin_finish),
        .sweep_start (sweep_start),
        .bin_go      (bin_go),
        .bin_number  (bin_number),
        .busy        (sweep_busy)
    );

    // Settings are taken once per sweep, a cycle after the frame start that loaded the shadows.
    // The relative-load shift is limited to 12, the largest for which the formats hold.
    reg        steer_valid;
    reg [3:0]  load_rel_shift;
    reg [15:0] load_abs;
    reg [15:0] dhrd_floor;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            steer_valid <= 1'b0;
            load_rel_shift <= 4'd0;
            load_abs <= 16'd0;
            dhrd_floor <= 16'd0;
        end else if (sweep_start) begin
            steer_valid <= cfg_steer_valid;
            load_rel_shift <= (cfg_load_rel_shift > LOAD_REL_SHIFT_MAX) ? LOAD_REL_SHIFT_MAX : cfg_load_rel_shift;
            load_abs <= cfg_load_abs;
            dhrd_floor <= cfg_dhrd_floor;
        end
    end

    // BIN STATE MACHINE
    reg [2:0]   state;
    reg [7:0]   bin;
    reg         rn_pending;
    reg         st_pending;
    reg [1:0]   rn_words;
    reg [1:0]   st_words;
    reg [244:0] word_even;         // mantissas 0 to 7 and the exponent
    reg [239:0] word_odd;          // mantissas 8 to 15
    reg [3:0]   weight_count;
    reg [3:0]   weight_additions;
    reg         failed;
    wire [31:0] weight [0:7];

    wire scale_start = (state == READ) && (rn_words == 2'd2) && (st_words == 2'd2);
    wire sequence_start;
    wire granted = (state == WRITE) && w_gnt;

    assign bin_finish = granted || ((state == START) && !steer_valid);
    assign busy = sweep_busy || (state != IDLE);
    assign steering_busy = busy && steer_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            bin <= 8'd0;
            rn_pending <= 1'b0;
            st_pending <= 1'b0;
            rn_words <= 2'd0;
            st_words <= 2'd0;
        end else begin
            case (state)
                IDLE: begin
                    if (bin_go) begin
                        state <= START;
                        bin <= bin_number;
                    end
                end
                START: begin
                    if (steer_valid) begin
                        state <= READ;
                        rn_pending <= 1'b1;
                        st_pending <= 1'b1;
                        rn_words <= 2'd0;
                        st_words <= 2'd0;
                    end else begin
                        state <= IDLE;
                    end
                end
                READ: begin
                    if (rn_gnt)
                        rn_pending <= 1'b0;
                    if (st_gnt)
                        st_pending <= 1'b0;
                    if (rn_rvalid)
                        rn_words <= rn_words + 2'd1;
                    if (st_rvalid)
                        st_words <= st_words + 2'd1;
                    if (scale_start)
                        state <= LOAD;
                end
                LOAD: begin
                    if (sequence_start)
                        state <= RUN;
                end
                RUN: begin
                    if (weight_count + weight_additions == 4'd8)
                        state <= WRITE;
                end
                default: begin
                    if (w_gnt)
                        state <= IDLE;
                end
            endcase
        end
    end

    // DATAPATH CLOCK
    // The lanes, the scaling and every data register stop between bins. Control stays on clk.
    wire datapath_clk;

    clock_gate datapath_gate (
        .clk         (clk),
        .enable      (state != IDLE),
        .test_enable (test_mode),
        .gclk        (datapath_clk)
    );

    // COVARIANCE WORDS
    // Each bank of data registers has its own gate, which replaces a hold multiplexer in front of every flop.
    wire word_even_clk;
    wire word_odd_clk;

    clock_gate word_even_gate (
        .clk         (clk),
        .enable      (state == READ && rn_rvalid && rn_words == 2'd0),
        .test_enable (test_mode),
        .gclk        (word_even_clk)
    );

    clock_gate word_odd_gate (
        .clk         (clk),
        .enable      (state == READ && rn_rvalid && rn_words != 2'd0),
        .test_enable (test_mode),
        .gclk        (word_odd_clk)
    );

    always @(posedge word_even_clk)
        word_even <= rn_rdata[244:0];

    always @(posedge word_odd_clk)
        word_odd <= rn_rdata[239:0];

    assign rn_req = rn_pending;
    assign st_req = st_pending;
    assign rn_bin = bin;
    assign st_bin = bin;

    // LOADING AND SCALING
    // The lanes start with the first scaled element, since each term waits for its own operands.
    wire        scale_valid;
    wire [3:0]  scale_index;
    wire [16:0] scale_re;
    wire [16:0] scale_im;

    solver_scale scale (
        .clk            (datapath_clk),
        .rst_n          (rst_n),
        .start          (scale_start),
        .word_even      ({11'd0, word_even}),
        .word_odd       ({16'd0, word_odd}),
        .load_rel_shift (load_rel_shift),
        .load_abs       (load_abs),
        .out_valid      (scale_valid),
        .out_index      (scale_index),
        .out_re         (scale_re),
        .out_im         (scale_im)
    );

    assign sequence_start = (state == LOAD) && scale_valid;

    // REGISTER FILE
    // Entries are numbered as in the job list and kept in banks by their writer:
    // the scaled matrix, the steering vectors, the reciprocals and the lane results.
    wire [16:0] matrix_diagonal [0:3];
    wire [16:0] matrix_re [0:5];
    wire [17:0] matrix_im [0:5];       // conjugated, so -2^16 needs the 18th bit
    wire [15:0] steer_re [0:5];
    wire [15:0] steer_im [0:5];
    wire [16:0] recip_mant [0:5];
    wire [9:0]  recip_exp [0:5];
    wire [17:0] result_re [0:22];
    wire [17:0] result_im [0:22];
    wire [9:0]  result_exp [0:22];
    reg  [55:0] valid;

    // Each ear's u_i is written over its p_i. Every reader of p_i issues before the job that
    // writes u_i, and the valid bits stay per entry, so no reader can take one for the other.
    function [4:0] result_slot;
        input [5:0] index;
        reg   [5:0] slot;
        begin
            if (index < 6'd19)
                slot = index - 6'd10;
            else if (index < 6'd35)
                slot = index - 6'd19;
            else if (index < 6'd40)
                slot = index - 6'd23;
            else if (index < 6'd51)
                slot = index - 6'd28;
            else
                slot = index - 6'd32;
            result_slot = slot[4:0];
        end
    endfunction

    function [2:0] recip_slot;
        input [5:0] index;
        begin
            if (index == 6'd39)
                recip_slot = 3'd4;
            else if (index == 6'd55)
                recip_slot = 3'd5;
            else
                recip_slot = index[2:0] - 3'd3;
        end
    endfunction

    // OPERAND SOURCES
    // First operands come from A, v, d, z, p and u, second operands from 1.0, L, inv, p and r,
    // numbered as the picks of the sequencer.
    wire [45:0] first_source [0:39];
    wire [45:0] second_source [0:29];

    genvar source_index;
    generate
        for (source_index = 0; source_index < 4; source_index = source_index + 1) begin : diagonal_sources
            assign first_source[source_index] = {matrix_diagonal[source_index][16], matrix_diagonal[source_index], 18'd0, 10'd0};
        end
        for (source_index = 0; source_index < 6; source_index = source_index + 1) begin : pair_sources
            assign first_source[4 + source_index] = {matrix_re[source_index][16], matrix_re[source_index], matrix_im[source_index], 10'd0};
        end
        for (source_index = 0; source_index < 6; source_index = source_index + 1) begin : steering_sources
            assign first_source[11 + source_index] = {{2{steer_re[source_index][15]}}, steer_re[source_index],
                                                      {2{steer_im[source_index][15]}}, steer_im[source_index], STEER_EXP};
        end
        for (source_index = 0; source_index < 6; source_index = source_index + 1) begin : reciprocal_sources
            assign second_source[1 + source_index] = {1'b0, recip_mant[source_index], 18'd0, recip_exp[source_index]};
        end
        for (source_index = 0; source_index < 23; source_index = source_index + 1) begin : result_sources
            assign first_source[17 + source_index] = {result_re[source_index], result_im[source_index], result_exp[source_index]};
            assign second_source[7 + source_index] = {result_re[source_index], result_im[source_index], result_exp[source_index]};
        end
    endgenerate

    assign first_source[10] = {STEER_ONE, 18'd0, STEER_EXP};
    assign second_source[0] = ENTRY_ONE;

    // LANES
    wire        lane_write_valid [0:SOLVER_LANES-1];
    wire [5:0]  lane_write_index [0:SOLVER_LANES-1];
    wire [45:0] lane_write_entry [0:SOLVER_LANES-1];
    wire        lane_recip_valid [0:SOLVER_LANES-1];
    wire [47:0] lane_recip_entry [0:SOLVER_LANES-1];
    wire        lane_fail [0:SOLVER_LANES-1];
    wire        lane_weight_valid [0:SOLVER_LANES-1];
    wire [2:0]  lane_weight_slot [0:SOLVER_LANES-1];
    wire [31:0] lane_weight [0:SOLVER_LANES-1];

    genvar lane;
    generate
        for (lane = 0; lane < SOLVER_LANES; lane = lane + 1) begin : lanes
            wire        issue;
            wire [1:0]  mode;
            wire        hold;
            wire        conj;
            wire        negate;
            wire        first;
            wire        last;
            wire [5:0]  sigma;
            wire [1:0]  post;
            wire [5:0]  dest;
            wire [39:0] a_pick;
            wire [29:0] b_pick;
            reg  [45:0] a_entry;
            reg  [45:0] b_entry;
            integer     pick;

            always @* begin
                a_entry = 46'd0;
                for (pick = 0; pick < 40; pick = pick + 1)
                    a_entry = a_entry | ({46{a_pick[pick]}} & first_source[pick]);
            end

            always @* begin
                b_entry = 46'd0;
                for (pick = 0; pick < 30; pick = pick + 1)
                    b_entry = b_entry | ({46{b_pick[pick]}} & second_source[pick]);
            end

            wire [55:0] a_valid_pick;
            wire [55:0] b_valid_pick;
            wire        a_ready = |(a_valid_pick & valid);
            wire        b_ready = b_valid_pick[INDEX_ONE] || |(b_valid_pick & valid);
            wire [17:0] write_re;
            wire [17:0] write_im;
            wire [9:0]  write_exp;
            wire [31:0] recip_x;
            wire [5:0]  recip_index;
            wire [9:0]  recip_offset;
            wire [15:0] weight_re;
            wire [15:0] weight_im;

            solver_sequencer #(
                .LANE_SELECT ((SOLVER_LANES == 1) ? 0 : lane + 1)
            ) sequencer (
                .clk          (clk),
                .rst_n        (rst_n),
                .test_mode    (test_mode),
                .start        (sequence_start),
                .a_ready      (a_ready),
                .b_ready      (b_ready),
                .hold         (hold),
                .a_valid_pick (a_valid_pick),
                .b_valid_pick (b_valid_pick),
                .a_pick       (a_pick),
                .b_pick       (b_pick),
                .issue        (issue),
                .mode         (mode),
                .conj         (conj),
                .negate       (negate),
                .first        (first),
                .last         (last),
                .sigma        (sigma),
                .post         (post),
                .dest         (dest)
            );

            solver_lane datapath (
                .clk          (datapath_clk),
                .rst_n        (rst_n),
                .issue        (issue),
                .a_re         (a_entry[45:28]),
                .a_im         (a_entry[27:10]),
                .a_exp        (a_entry[9:0]),
                .b_re         (b_entry[45:28]),
                .b_im         (b_entry[27:10]),
                .b_exp        (b_entry[9:0]),
                .mode         (mode),
                .conj         (conj),
                .negate       (negate),
                .first        (first),
                .last         (last),
                .sigma        (sigma),
                .post         (post),
                .dest         (dest),
                .dhrd_floor   (dhrd_floor),
                .hold         (hold),
                .write_valid  (lane_write_valid[lane]),
                .write_index  (lane_write_index[lane]),
                .write_re     (write_re),
                .write_im     (write_im),
                .write_exp    (write_exp),
                .recip_valid  (lane_recip_valid[lane]),
                .recip_x      (recip_x),
                .recip_index  (recip_index),
                .recip_offset (recip_offset),
                .fail         (lane_fail[lane]),
                .weight_valid (lane_weight_valid[lane]),
                .weight_slot  (lane_weight_slot[lane]),
                .weight_re    (weight_re),
                .weight_im    (weight_im)
            );

            assign lane_write_entry[lane] = {write_re, write_im, write_exp};
            assign lane_recip_entry[lane] = {recip_x, recip_index, recip_offset};
            assign lane_weight[lane] = {weight_im, weight_re};
        end
    endgenerate

    // RECIPROCAL REQUESTS
    // A request from a lane goes straight to the reciprocal unit when the queue is empty, and
    // waits in the queue otherwise. The destinations wait in the tag queue until rc_rvalid,
    // because results return in order.
    reg [47:0] request_queue [0:3];
    reg [1:0]  request_write;
    reg [1:0]  request_read;
    reg [2:0]  request_count;
    reg [15:0] tag_queue [0:7];
    reg [2:0]  tag_write;
    reg [2:0]  tag_read;

    reg        bypass_valid;
    reg [47:0] bypass_entry;
    integer    source;

    always @* begin
        bypass_valid = 1'b0;
        bypass_entry = lane_recip_entry[0];
        for (source = SOLVER_LANES - 1; source >= 0; source = source - 1) begin
            if (lane_recip_valid[source]) begin
                bypass_valid = 1'b1;
                bypass_entry = lane_recip_entry[source];
            end
        end
    end

    wire        request_empty = (request_count == 3'd0);
    wire        request_grant = rc_req && rc_gnt;
    wire        request_pop = request_grant && !request_empty;
    wire        bypass_taken = request_grant && request_empty;
    wire [47:0] request_head = request_empty ? bypass_entry : request_queue[request_read];
    wire [15:0] tag_head = tag_queue[tag_read];

    assign rc_req = !request_empty || bypass_valid;
    assign rc_op = 1'b0;
    assign rc_x = request_head[47:16];

    reg [2:0] request_pushes;
    reg [1:0] push_slot [0:SOLVER_LANES-1];
    reg       push [0:SOLVER_LANES-1];
    reg       skipped;

    always @* begin
        request_pushes = 3'd0;
        skipped = !bypass_taken;
        for (source = 0; source < SOLVER_LANES; source = source + 1) begin
            push_slot[source] = request_write + request_pushes[1:0];
            push[source] = lane_recip_valid[source] && skipped;
            if (lane_recip_valid[source])
                skipped = 1'b1;
            if (push[source])
                request_pushes = request_pushes + 3'd1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_write <= 2'd0;
            request_read <= 2'd0;
            request_count <= 3'd0;
            tag_write <= 3'd0;
            tag_read <= 3'd0;
        end else begin
            request_write <= request_write + request_pushes[1:0];
            request_count <= request_count + request_pushes - {2'd0, request_pop};
            if (request_pop)
                request_read <= request_read + 2'd1;
            if (request_grant)
                tag_write <= tag_write + 3'd1;
            if (rc_rvalid)
                tag_read <= tag_read + 3'd1;
        end
    end

    always @(posedge datapath_clk) begin
        for (source = 0; source < SOLVER_LANES; source = source + 1)
            if (push[source])
                request_queue[push_slot[source]] <= lane_recip_entry[source];
        if (request_grant)
            tag_queue[tag_write] <= request_head[15:0];
    end

    // REGISTER FILE WRITES
    wire [9:0] returned_exp = {{2{rc_exp[7]}}, rc_exp} + tag_head[9:0];
    wire [5:0] returned_index = tag_head[15:10];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid <= 56'd0;
        end else begin
            if (state == START)
                valid <= 56'd0;
            if (state == READ && st_rvalid)
                valid <= valid | (st_words == 2'd0 ? (56'hF << 24) : (56'hF << 40));
            if (scale_valid)
                valid[{2'b00, scale_index}] <= 1'b1;
            for (source = 0; source < SOLVER_LANES; source = source + 1)
                if (lane_write_valid[source])
                    valid[lane_write_index[source]] <= 1'b1;
            if (rc_rvalid)
                valid[returned_index] <= 1'b1;
        end
    end

    // STEERING BANKS
    wire [95:0] steer_group [0:1];

    genvar group;
    generate
        for (group = 0; group < 2; group = group + 1) begin : steering
            wire        group_clk;
            reg  [95:0] data;

            clock_gate gate (
                .clk         (clk),
                .enable      (state == READ && st_rvalid && st_words == group),
                .test_enable (test_mode),
                .gclk        (group_clk)
            );

            always @(posedge group_clk)
                data <= st_rdata;

            assign steer_group[group] = data;
        end
    endgenerate

    genvar element;
    generate
        for (element = 0; element < 6; element = element + 1) begin : steering_elements
            assign steer_re[element] = steer_group[element / 3][32 * (element % 3) + 15:32 * (element % 3)];
            assign steer_im[element] = steer_group[element / 3][32 * (element % 3) + 31:32 * (element % 3) + 16];
        end
    endgenerate

    // MATRIX BANK
    // The layout holds the upper triangle, so the lower element kept here is its conjugate.
    generate
        for (element = 0; element < 10; element = element + 1) begin : matrix
            wire       element_clk;
            reg [34:0] data;

            clock_gate gate (
                .clk         (clk),
                .enable      (scale_valid && scale_index == element),
                .test_enable (test_mode),
                .gclk        (element_clk)
            );

            always @(posedge element_clk)
                data <= {scale_re, 18'd0 - {scale_im[16], scale_im}};

            if (element < 4) begin : diagonal
                assign matrix_diagonal[element] = data[34:18];
            end else begin : pair
                assign matrix_re[element - 4] = data[34:18];
                assign matrix_im[element - 4] = data[17:0];
            end
        end
    endgenerate

    // RECIPROCAL BANK
    generate
        for (element = 0; element < 6; element = element + 1) begin : reciprocals
            wire       element_clk;
            reg [26:0] data;

            clock_gate gate (
                .clk         (clk),
                .enable      (rc_rvalid && recip_slot(returned_index) == element),
                .test_enable (test_mode),
                .gclk        (element_clk)
            );

            always @(posedge element_clk)
                data <= {rc_mant[23:7], returned_exp};

            assign recip_mant[element] = data[26:10];
            assign recip_exp[element] = data[9:0];
        end
    endgenerate

    // RESULT BANK
    generate
        for (element = 0; element < 23; element = element + 1) begin : results
            wire       element_clk;
            reg        hit;
            reg [45:0] entry;
            reg [45:0] data;
            integer    writer;

            always @* begin
                hit = 1'b0;
                entry = lane_write_entry[0];
                for (writer = 0; writer < SOLVER_LANES; writer = writer + 1) begin
                    if (lane_write_valid[writer] && result_slot(lane_write_index[writer]) == element) begin
                        hit = 1'b1;
                        entry = lane_write_entry[writer];
                    end
                end
            end

            clock_gate gate (
                .clk         (clk),
                .enable      (hit),
                .test_enable (test_mode),
                .gclk        (element_clk)
            );

            always @(posedge element_clk)
                data <= entry;

            assign result_re[element] = data[45:28];
            assign result_im[element] = data[27:10];
            assign result_exp[element] = data[9:0];
        end
    endgenerate

    // WEIGHTS

    always @* begin
        weight_additions = 4'd0;
        for (source = 0; source < SOLVER_LANES; source = source + 1)
            if (lane_weight_valid[source])
                weight_additions = weight_additions + 4'd1;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            weight_count <= 4'd0;
            failed <= 1'b0;
        end else if (state == START) begin
            weight_count <= 4'd0;
            failed <= 1'b0;
        end else begin
            weight_count <= weight_count + weight_additions;
            for (source = 0; source < SOLVER_LANES; source = source + 1)
                if (lane_fail[source])
                    failed <= 1'b1;
        end
    end

    generate
        for (element = 0; element < 8; element = element + 1) begin : weights
            wire       element_clk;
            reg        hit;
            reg [31:0] entry;
            reg [31:0] data;
            integer    writer;

            always @* begin
                hit = 1'b0;
                entry = lane_weight[0];
                for (writer = 0; writer < SOLVER_LANES; writer = writer + 1) begin
                    if (lane_weight_valid[writer] && lane_weight_slot[writer] == element) begin
                        hit = 1'b1;
                        entry = lane_weight[writer];
                    end
                end
            end

            clock_gate gate (
                .clk         (clk),
                .enable      (hit),
                .test_enable (test_mode),
                .gclk        (element_clk)
            );

            always @(posedge element_clk)
                data <= entry;

            assign weight[element] = data;
        end
    endgenerate

    assign w_req = (state == WRITE);
    assign w_bin = bin;
    assign w_left = failed ? {96'd0, WEIGHT_ONE} : {weight[3], weight[2], weight[1], weight[0]};
    assign w_right = failed ? {32'd0, WEIGHT_ONE, 64'd0} : {weight[7], weight[6], weight[5], weight[4]};

    // STATUS AND PERFORMANCE
    reg [15:0] bin_cycles;
    reg [15:0] sweep_cycles;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fallback <= 1'b0;
            bin_cycles <= 16'd0;
            sweep_cycles <= 16'd0;
            perf_bin_cycles <= 16'd0;
            perf_sweep_cycles <= 16'd0;
        end else begin
            fallback <= granted && failed;

            if (state == START)
                bin_cycles <= 16'd0;
            else if (bin_cycles != 16'hFFFF)
                bin_cycles <= bin_cycles + 16'd1;

            if (sweep_start)
                sweep_cycles <= 16'd1;
            else if (sweep_cycles != 16'hFFFF)
                sweep_cycles <= sweep_cycles + 16'd1;

            if (granted && bin_cycles > perf_bin_cycles)
                perf_bin_cycles <= bin_cycles;
            if (granted && sweep_cycles > perf_sweep_cycles)
                perf_sweep_cycles <= sweep_cycles;
        end
    end

endmodule
