// Job list of one solver lane, issued in order one term per cycle.
module solver_sequencer #(
    parameter LANE_SELECT = 0          // 0 every job, 1 factorization and left ear, 2 right ear
) (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       test_mode,
    input  wire       start,
    input  wire       a_ready,
    input  wire       b_ready,
    input  wire       hold,
    output reg  [55:0] a_valid_pick,
    output reg  [55:0] b_valid_pick,
    output reg  [39:0] a_pick,
    output reg  [29:0] b_pick,
    output wire       issue,
    output reg  [1:0] mode,
    output reg        conj,
    output reg        negate,
    output reg        first,
    output reg        last,
    output reg  [5:0] sigma,
    output reg  [1:0] post,
    output reg  [5:0] dest
);

    localparam JOB_COUNT = 45;

    localparam [2:0] PIVOT = 3'd0;
    localparam [2:0] VCOL = 3'd1;
    localparam [2:0] LSCALE = 3'd2;
    localparam [2:0] FORWARD = 3'd3;
    localparam [2:0] PSCALE = 3'd4;
    localparam [2:0] SUM = 3'd5;
    localparam [2:0] BACKWARD = 3'd6;
    localparam [2:0] WEIGHT = 3'd7;

    localparam [1:0] POST_NORMALIZE = 2'd0;
    localparam [1:0] POST_PIVOT = 2'd1;
    localparam [1:0] POST_SUM = 2'd2;
    localparam [1:0] POST_WEIGHT = 2'd3;

    localparam [1:0] MODE_SCALE = 2'd0;
    localparam [1:0] MODE_REAL = 2'd1;
    localparam [1:0] MODE_FULL = 2'd2;

    localparam [5:0] SIGMA_FACTOR = 6'd36;
    localparam [5:0] SIGMA_SOLVE = 6'd25;
    localparam [5:0] SIGMA_BACKWARD = 6'd17;
    localparam [5:0] SIGMA_WEIGHT = 6'd30;

    localparam [5:0] INDEX_ONE = 6'd23;

    // JOB LIST
    // Fields: type, row, column, ear (0 left, 1 right), shared by both ears.
    function [8:0] job_entry;
        input [5:0] position;
        reg   [8:0] job;
        begin
            case (position)
                6'd0:  job = {PIVOT,    2'd0, 2'd0, 1'b0, 1'b1};
                6'd1:  job = {LSCALE,   2'd1, 2'd0, 1'b0, 1'b1};
                6'd2:  job = {LSCALE,   2'd2, 2'd0, 1'b0, 1'b1};
                6'd3:  job = {LSCALE,   2'd3, 2'd0, 1'b0, 1'b1};
                6'd4:  job = {PIVOT,    2'd1, 2'd1, 1'b0, 1'b1};
                6'd5:  job = {VCOL,     2'd2, 2'd1, 1'b0, 1'b1};
                6'd6:  job = {VCOL,     2'd3, 2'd1, 1'b0, 1'b1};
                6'd7:  job = {FORWARD,  2'd1, 2'd0, 1'b0, 1'b0};
                6'd8:  job = {FORWARD,  2'd1, 2'd0, 1'b1, 1'b0};
                6'd9:  job = {LSCALE,   2'd2, 2'd1, 1'b0, 1'b1};
                6'd10: job = {PIVOT,    2'd2, 2'd2, 1'b0, 1'b1};
                6'd11: job = {LSCALE,   2'd3, 2'd1, 1'b0, 1'b1};
                6'd12: job = {VCOL,     2'd3, 2'd2, 1'b0, 1'b1};
                6'd13: job = {FORWARD,  2'd2, 2'd0, 1'b0, 1'b0};
                6'd14: job = {FORWARD,  2'd2, 2'd0, 1'b1, 1'b0};
                6'd15: job = {PSCALE,   2'd0, 2'd0, 1'b0, 1'b0};
                6'd16: job = {PSCALE,   2'd0, 2'd0, 1'b1, 1'b0};
                6'd17: job = {PSCALE,   2'd1, 2'd0, 1'b0, 1'b0};
                6'd18: job = {PSCALE,   2'd1, 2'd0, 1'b1, 1'b0};
                6'd19: job = {LSCALE,   2'd3, 2'd2, 1'b0, 1'b1};
                6'd20: job = {PIVOT,    2'd3, 2'd3, 1'b0, 1'b1};
                6'd21: job = {FORWARD,  2'd3, 2'd0, 1'b0, 1'b0};
                6'd22: job = {FORWARD,  2'd3, 2'd0, 1'b1, 1'b0};
                6'd23: job = {PSCALE,   2'd2, 2'd0, 1'b0, 1'b0};
                6'd24: job = {PSCALE,   2'd2, 2'd0, 1'b1, 1'b0};
                6'd25: job = {PSCALE,   2'd3, 2'd0, 1'b0, 1'b0};
                6'd26: job = {PSCALE,   2'd3, 2'd0, 1'b1, 1'b0};
                6'd27: job = {SUM,      2'd0, 2'd0, 1'b0, 1'b0};
                6'd28: job = {SUM,      2'd0, 2'd0, 1'b1, 1'b0};
                6'd29: job = {BACKWARD, 2'd3, 2'd0, 1'b0, 1'b0};
                6'd30: job = {BACKWARD, 2'd3, 2'd0, 1'b1, 1'b0};
                6'd31: job = {BACKWARD, 2'd2, 2'd0, 1'b0, 1'b0};
                6'd32: job = {BACKWARD, 2'd2, 2'd0, 1'b1, 1'b0};
                6'd33: job = {WEIGHT,   2'd3, 2'd0, 1'b0, 1'b0};
                6'd34: job = {WEIGHT,   2'd3, 2'd0, 1'b1, 1'b0};
                6'd35: job = {BACKWARD, 2'd1, 2'd0, 1'b0, 1'b0};
                6'd36: job = {BACKWARD, 2'd1, 2'd0, 1'b1, 1'b0};
                6'd37: job = {WEIGHT,   2'd2, 2'd0, 1'b0, 1'b0};
                6'd38: job = {WEIGHT,   2'd2, 2'd0, 1'b1, 1'b0};
                6'd39: job = {BACKWARD, 2'd0, 2'd0, 1'b0, 1'b0};
                6'd40: job = {BACKWARD, 2'd0, 2'd0, 1'b1, 1'b0};
                6'd41: job = {WEIGHT,   2'd1, 2'd0, 1'b0, 1'b0};
                6'd42: job = {WEIGHT,   2'd1, 2'd0, 1'b1, 1'b0};
                6'd43: job = {WEIGHT,   2'd0, 2'd0, 1'b0, 1'b0};
                default: job = {WEIGHT, 2'd0, 2'd0, 1'b1, 1'b0};
            endcase
            job_entry = job;
        end
    endfunction

    // REGISTER FILE INDICES
    function [5:0] index_a;
        input [1:0] r;
        input [1:0] c;
        begin
            if (r == c)
                index_a = {4'd0, r};
            else
                case ({r, c})
                    4'b0100: index_a = 6'd4;
                    4'b1000: index_a = 6'd5;
                    4'b1100: index_a = 6'd6;
                    4'b1001: index_a = 6'd7;
                    4'b1101: index_a = 6'd8;
                    default: index_a = 6'd9;
                endcase
        end
    endfunction

    function [5:0] index_v;
        input [1:0] r;
        input [1:0] c;
        begin
            case ({r, c})
                4'b1001: index_v = 6'd10;
                4'b1101: index_v = 6'd11;
                4'b1110: index_v = 6'd12;
                default: index_v = index_a(r, 2'd0);
            endcase
        end
    endfunction

    function [5:0] index_l;
        input [1:0] r;
        input [1:0] c;
        begin
            case ({r, c})
                4'b0100: index_l = 6'd13;
                4'b1000: index_l = 6'd14;
                4'b1100: index_l = 6'd15;
                4'b1001: index_l = 6'd16;
                4'b1101: index_l = 6'd17;
                default: index_l = 6'd18;
            endcase
        end
    endfunction

    function [5:0] index_z;
        input [5:0] base;
        input [1:0] i;
        begin
            index_z = (i == 2'd0) ? base : base + 6'd3 + {4'd0, i};
        end
    endfunction

    // OPERAND PICKS
    // Each operand's source is decoded with the term into a one-hot pick, so the operand
    // multiplexers in front of the lane are an AND-OR of flops. First operands: diagonal of A
    // (bits 3:0), lower elements of A (9:4), the reference 1 of d (10), stored elements of d
    // (16:11) and the lane results (39:17). Second operands: 1.0 (bit 0), reciprocals (6:1)
    // and the lane results (29:7).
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

    function [39:0] pick_a;
        input [5:0] index;
        begin
            pick_a = 40'd0;
            case (index)
                6'd0, 6'd1, 6'd2, 6'd3, 6'd4, 6'd5, 6'd6, 6'd7, 6'd8, 6'd9:
                    pick_a[index] = 1'b1;
                6'd24, 6'd42:
                    pick_a[10] = 1'b1;
                6'd25:
                    pick_a[11] = 1'b1;
                6'd26:
                    pick_a[12] = 1'b1;
                6'd27:
                    pick_a[13] = 1'b1;
                6'd40:
                    pick_a[14] = 1'b1;
                6'd41:
                    pick_a[15] = 1'b1;
                6'd43:
                    pick_a[16] = 1'b1;
                6'd10, 6'd11, 6'd12,
                6'd28, 6'd29, 6'd30, 6'd31, 6'd32, 6'd33, 6'd34, 6'd35, 6'd36, 6'd37, 6'd38,
                6'd44, 6'd45, 6'd46, 6'd47, 6'd48, 6'd49, 6'd50, 6'd51, 6'd52, 6'd53, 6'd54:
                    pick_a[6'd17 + {1'b0, result_slot(index)}] = 1'b1;
                default:
                    pick_a = 40'd0;
            endcase
        end
    endfunction

    function [29:0] pick_b;
        input [5:0] index;
        reg   [5:0] position;
        begin
            pick_b = 30'd0;
            position = index - 6'd18;
            case (index)
                INDEX_ONE:
                    pick_b[0] = 1'b1;
                6'd19, 6'd20, 6'd21, 6'd22:
                    pick_b[position[4:0]] = 1'b1;
                6'd39:
                    pick_b[5] = 1'b1;
                6'd55:
                    pick_b[6] = 1'b1;
                6'd13, 6'd14, 6'd15, 6'd16, 6'd17, 6'd18,
                6'd31, 6'd32, 6'd33, 6'd34, 6'd47, 6'd48, 6'd49, 6'd50:
                    pick_b[5'd7 + result_slot(index)] = 1'b1;
                default:
                    pick_b = 30'd0;
            endcase
        end
    endfunction

    // TERM DECODE
    // Fields, high to low: active, owned, a and b entry (one-hot, for the ready test), a and b
    // source pick, mode, conj, negate, first, last, sigma, post, dest.
    localparam FIELDS = 204;

    function [9:0] job_lookup;
        input [5:0] position;
        begin
            job_lookup = {position < JOB_COUNT, job_entry(position)};
        end
    endfunction

    function [FIELDS - 1:0] decode;
        input [9:0] job_word;          // in the list, then the job entry
        input [2:0] term;
        reg   [8:0] job;
        reg   [2:0] job_type;
        reg   [1:0] row;
        reg   [1:0] column;
        reg         ear;
        reg         shared;
        reg   [5:0] ear_base;
        reg   [2:0] term_minus_one;
        reg   [1:0] k_up;
        reg   [1:0] k_down;
        reg   [1:0] k_sum;
        reg   [2:0] term_count;
        reg   [5:0] index_first;
        reg   [5:0] index_second;
        reg         conj_term;
        reg         negate_term;
        reg   [5:0] job_sigma;
        reg   [1:0] job_post;
        reg   [5:0] job_dest;
        reg         job_owned;
        reg         b_real;
        reg         real_only;
        reg   [1:0] term_mode;
        begin
            job = job_word[8:0];
            job_type = job[8:6];
            row = job[5:4];
            column = job[3:2];
            ear = job[1];
            shared = job[0];
            ear_base = ear ? 6'd40 : 6'd24;
            term_minus_one = term - 3'd1;
            k_up = term_minus_one[1:0];
            k_down = 2'd0 - term[1:0];             // 4 - term, for the backward solve
            k_sum = term[1:0];
            term_count = 3'd1;
            index_first = INDEX_ONE;
            index_second = INDEX_ONE;
            conj_term = 1'b0;
            negate_term = 1'b0;
            job_sigma = SIGMA_FACTOR;
            job_post = POST_NORMALIZE;
            job_dest = 6'd0;
            case (job_type)
                PIVOT: begin
                    term_count = {1'b0, column} + 3'd1;
                    job_post = POST_PIVOT;
                    job_dest = 6'd19 + {4'd0, column};
                    if (term == 3'd0) begin
                        index_first = index_a(column, column);
                    end else begin
                        index_first = index_v(column, k_up);
                        index_second = index_l(column, k_up);
                        conj_term = 1'b1;
                        negate_term = 1'b1;
                    end
                end
                VCOL: begin
                    term_count = {1'b0, column} + 3'd1;
                    job_dest = index_v(row, column);
                    if (term == 3'd0) begin
                        index_first = index_a(row, column);
                    end else begin
                        index_first = index_v(row, k_up);
                        index_second = index_l(column, k_up);
                        conj_term = 1'b1;
                        negate_term = 1'b1;
                    end
                end
                LSCALE: begin
                    job_dest = index_l(row, column);
                    index_first = index_v(row, column);
                    index_second = 6'd19 + {4'd0, column};
                end
                FORWARD: begin
                    term_count = {1'b0, row} + 3'd1;
                    job_sigma = SIGMA_SOLVE;
                    job_dest = index_z(ear_base, row);
                    if (term == 3'd0) begin
                        index_first = ear_base + {4'd0, row};
                    end else begin
                        index_first = index_z(ear_base, k_up);
                        index_second = index_l(row, k_up);
                        negate_term = 1'b1;
                    end
                end
                PSCALE: begin
                    job_sigma = SIGMA_SOLVE;
                    job_dest = ear_base + 6'd7 + {4'd0, row};
                    index_first = index_z(ear_base, row);
                    index_second = 6'd19 + {4'd0, row};
                end
                SUM: begin
                    term_count = 3'd4;
                    job_sigma = SIGMA_SOLVE;
                    job_post = POST_SUM;
                    job_dest = ear_base + 6'd15;
                    index_first = index_z(ear_base, k_sum);
                    index_second = ear_base + 6'd7 + {4'd0, k_sum};
                    conj_term = 1'b1;
                end
                BACKWARD: begin
                    term_count = 3'd4 - {1'b0, row};
                    job_sigma = SIGMA_BACKWARD;
                    job_dest = ear_base + 6'd11 + {4'd0, row};
                    if (term == 3'd0) begin
                        index_first = ear_base + 6'd7 + {4'd0, row};
                    end else begin
                        index_first = ear_base + 6'd11 + {4'd0, k_down};
                        index_second = index_l(k_down, row);
                        conj_term = 1'b1;
                        negate_term = 1'b1;
                    end
                end
                default: begin
                    job_sigma = SIGMA_WEIGHT;
                    job_post = POST_WEIGHT;
                    job_dest = {3'd0, ear, row};
                    index_first = ear_base + 6'd11 + {4'd0, row};
                    index_second = ear_base + 6'd15;
                end
            endcase

            job_owned = (LANE_SELECT == 0) ||
                        (LANE_SELECT == 1 && (shared || !ear)) ||
                        (LANE_SELECT == 2 && !shared && ear);

            // Products with 1.0, a reciprocal or r need one cycle, and so do those of which only the real part is kept.
            b_real = (index_second == INDEX_ONE) || (job_type == LSCALE) || (job_type == PSCALE) || (job_type == WEIGHT);
            real_only = (job_type == PIVOT) || (job_type == SUM);
            term_mode = b_real ? MODE_SCALE : (real_only ? MODE_REAL : MODE_FULL);

            decode = {job_word[9], job_owned, 56'd1 << index_first, 56'd1 << index_second,
                      pick_a(index_first), pick_b(index_second), term_mode, conj_term, negate_term,
                      term == 3'd0, term == term_count - 3'd1, job_sigma, job_post, job_dest};
        end
    endfunction

    // ISSUE
    // The fields of the term at the pointer are held in registers and loaded with those of the
    // following term, which is decoded ahead, so the operand select starts from a flop. The
    // entries of the current and the next job are kept in registers as well, which takes the
    // job list lookup off the decode.
    reg  [5:0] pointer;
    reg  [2:0] term;
    reg  [9:0] job_now;
    reg  [9:0] job_next;
    reg        active;
    reg        owned;

    wire [FIELDS - 1:0] fields_start = decode(job_lookup(6'd0), 3'd0);
    wire [FIELDS - 1:0] fields_next_job = decode(job_next, 3'd0);
    wire [FIELDS - 1:0] fields_next_term = decode(job_now, term + 3'd1);
    wire [FIELDS - 1:0] fields_idle = decode(job_lookup(JOB_COUNT), 3'd0);

    assign issue = active && owned && a_ready && b_ready && !hold;

    // The term registers load through a clock gate, so the issue decision drives one enable
    // instead of a hold multiplexer in front of every field.
    wire fields_clk;

    clock_gate fields_gate (
        .clk         (clk),
        .enable      (start || (active && !owned) || issue),
        .test_enable (test_mode),
        .gclk        (fields_clk)
    );

    always @(posedge fields_clk or negedge rst_n) begin
        if (!rst_n) begin
            pointer <= JOB_COUNT;
            term <= 3'd0;
            job_now <= job_lookup(JOB_COUNT);
            job_next <= job_lookup(JOB_COUNT);
            {active, owned, a_valid_pick, b_valid_pick, a_pick, b_pick, mode, conj, negate, first, last, sigma, post, dest} <= fields_idle;
        end else if (start) begin
            pointer <= 6'd0;
            term <= 3'd0;
            job_now <= job_lookup(6'd0);
            job_next <= job_lookup(6'd1);
            {active, owned, a_valid_pick, b_valid_pick, a_pick, b_pick, mode, conj, negate, first, last, sigma, post, dest} <= fields_start;
        end else if (!owned || last) begin
            pointer <= pointer + 6'd1;
            term <= 3'd0;
            job_now <= job_next;
            job_next <= job_lookup(pointer + 6'd2);
            {active, owned, a_valid_pick, b_valid_pick, a_pick, b_pick, mode, conj, negate, first, last, sigma, post, dest} <= fields_next_job;
        end else begin
            term <= term + 3'd1;
            {active, owned, a_valid_pick, b_valid_pick, a_pick, b_pick, mode, conj, negate, first, last, sigma, post, dest} <= fields_next_term;
        end
    end

endmodule
