`timescale 1ns / 1ps

module solver_tb;

    parameter SOLVER_LANES = 1;
    parameter VECTORS = "build/unit/solver";

    localparam FRAMES = 10;
    localparam RECIP_LATENCY = 8;
    localparam COHERENCE_REQUESTS = 4096;
    localparam BIN_BUDGET = 192;

    // CLOCK AND RESET
    reg clk = 1'b0;
    reg rst_n = 1'b0;
    always #4.255 clk = ~clk;

    // DEVICE UNDER TEST
    reg          cfg_steer_valid = 1'b0;
    reg  [3:0]   cfg_load_rel_shift = 4'd0;
    reg  [15:0]  cfg_load_abs = 16'd0;
    reg  [15:0]  cfg_dhrd_floor = 16'd0;
    reg          frame_start = 1'b0;
    reg          frame_end = 1'b0;
    reg          frame_cut = 1'b0;
    reg          upd_done = 1'b0;
    reg  [7:0]   upd_bin = 8'd0;
    reg          upd_frame = 1'b0;

    wire         rn_req;
    wire [7:0]   rn_bin;
    reg          rn_gnt = 1'b0;
    reg          rn_rvalid = 1'b0;
    reg  [255:0] rn_rdata = 256'd0;
    wire         st_req;
    wire [7:0]   st_bin;
    reg          st_gnt = 1'b0;
    reg          st_rvalid = 1'b0;
    reg  [95:0]  st_rdata = 96'd0;
    wire         w_req;
    wire [7:0]   w_bin;
    wire [127:0] w_left;
    wire [127:0] w_right;
    reg          w_gnt = 1'b0;

    wire         rc_req;
    wire         rc_op;
    wire [31:0]  rc_x;
    wire         rc_gnt;
    wire         rc_rvalid;
    wire [23:0]  rc_mant;
    wire [7:0]   rc_exp;
    wire         busy;
    wire         fallback;
    wire [15:0]  perf_bin_cycles;
    wire [15:0]  perf_sweep_cycles;

    reg          coh_req = 1'b0;
    reg          coh_op = 1'b0;
    reg  [31:0]  coh_x = 32'd0;
    wire         coh_gnt;
    wire         coh_rvalid;
    wire [23:0]  coh_mant;
    wire [7:0]   coh_exp;

    weight_solver #(.SOLVER_LANES(SOLVER_LANES)) solver (
        .clk                (clk),
        .rst_n              (rst_n),
        .test_mode          (1'b0),
        .cfg_steer_valid    (cfg_steer_valid),
        .cfg_load_rel_shift (cfg_load_rel_shift),
        .cfg_load_abs       (cfg_load_abs),
        .cfg_dhrd_floor     (cfg_dhrd_floor),
        .frame_start        (frame_start),
        .frame_end          (frame_end),
        .frame_cut          (frame_cut),
        .upd_done           (upd_done),
        .upd_bin            (upd_bin),
        .upd_frame          (upd_frame),
        .rn_req             (rn_req),
        .rn_bin             (rn_bin),
        .rn_gnt             (rn_gnt),
        .rn_rvalid          (rn_rvalid),
        .rn_rdata           (rn_rdata),
        .st_req             (st_req),
        .st_bin             (st_bin),
        .st_gnt             (st_gnt),
        .st_rvalid          (st_rvalid),
        .st_rdata           (st_rdata),
        .w_req              (w_req),
        .w_bin              (w_bin),
        .w_left             (w_left),
        .w_right            (w_right),
        .w_gnt              (w_gnt),
        .rc_req             (rc_req),
        .rc_op              (rc_op),
        .rc_x               (rc_x),
        .rc_gnt             (rc_gnt),
        .rc_rvalid          (rc_rvalid),
        .rc_mant            (rc_mant),
        .rc_exp             (rc_exp),
        .busy               (busy),
        .fallback           (fallback),
        .perf_bin_cycles    (perf_bin_cycles),
        .perf_sweep_cycles  (perf_sweep_cycles)
    );

    recip_unit reciprocal (
        .clk        (clk),
        .rst_n      (rst_n),
        .sol_req    (rc_req),
        .sol_op     (rc_op),
        .sol_x      (rc_x),
        .sol_gnt    (rc_gnt),
        .sol_rvalid (rc_rvalid),
        .sol_mant   (rc_mant),
        .sol_exp    (rc_exp),
        .coh_req    (coh_req),
        .coh_op     (coh_op),
        .coh_x      (coh_x),
        .coh_gnt    (coh_gnt),
        .coh_rvalid (coh_rvalid),
        .coh_mant   (coh_mant),
        .coh_exp    (coh_exp)
    );

    // VECTORS
    reg [255:0] covariance_words [0:FRAMES * 512 - 1];
    reg [95:0]  steering_words [0:511];
    reg         schedule_steer [0:FRAMES - 1];
    reg [11:0]  schedule_bins [0:FRAMES - 1];
    reg [15:0]  schedule_spacing [0:FRAMES - 1];
    reg [3:0]   schedule_shift [0:FRAMES - 1];
    reg [15:0]  schedule_abs [0:FRAMES - 1];
    reg [15:0]  schedule_floor [0:FRAMES - 1];
    reg [15:0]  schedule_late [0:FRAMES - 1];
    reg [255:0] expected [0:FRAMES * 256 - 1];
    reg         expected_fallback [0:FRAMES * 256 - 1];
    reg [64:0]  coherence_vectors [0:COHERENCE_REQUESTS - 1];
    reg [255:0] noise_memory [0:511];

    integer errors = 0;
    integer file;
    integer status;
    integer line;
    reg [127:0] left_word;
    reg [127:0] right_word;
    reg         flag;
    reg [3:0]   op_field;
    reg [31:0]  x_field;
    reg [23:0]  mant_field;
    reg [7:0]   exp_field;
    reg [3:0]   steer_field;
    reg [11:0]  bins_field;
    reg [15:0]  spacing_field;
    reg [3:0]   shift_field;
    reg [15:0]  abs_field;
    reg [15:0]  floor_field;
    reg [15:0]  late_field;

    task fail(input [8*64-1:0] text);
        begin
            errors = errors + 1;
            if (errors < 20)
                $display("ERROR %0t: %0s", $time, text);
        end
    endtask

    initial begin
        $readmemh({VECTORS, "/covariance.hex"}, covariance_words);
        $readmemh({VECTORS, "/steering.hex"}, steering_words);

        file = $fopen({VECTORS, "/weights.hex"}, "r");
        if (file == 0) begin
            $display("BENCH FAIL: no weight vectors in %0s", VECTORS);
            $finish;
        end
        for (line = 0; line < FRAMES * 256; line = line + 1) begin
            status = $fscanf(file, "%h %h %h\n", left_word, right_word, flag);
            expected[line] = {right_word, left_word};
            expected_fallback[line] = flag;
        end
        $fclose(file);

        file = $fopen({VECTORS, "/schedule.hex"}, "r");
        for (line = 0; line < FRAMES; line = line + 1) begin
            status = $fscanf(file, "%h %h %h %h %h %h %h\n", steer_field, bins_field, spacing_field,
                             shift_field, abs_field, floor_field, late_field);
            schedule_steer[line] = steer_field[0];
            schedule_bins[line] = bins_field;
            schedule_spacing[line] = spacing_field;
            schedule_shift[line] = shift_field;
            schedule_abs[line] = abs_field;
            schedule_floor[line] = floor_field;
            schedule_late[line] = late_field;
        end
        $fclose(file);

        file = $fopen({VECTORS, "/reciprocal.hex"}, "r");
        for (line = 0; line < COHERENCE_REQUESTS; line = line + 1) begin
            status = $fscanf(file, "%h %h %h %h\n", op_field, x_field, mant_field, exp_field);
            coherence_vectors[line] = {op_field[0], x_field, mant_field, exp_field};
        end
        $fclose(file);

        for (line = 0; line < 512; line = line + 1)
            noise_memory[line] = 256'd0;
    end

    // NOISE COVARIANCE RESPONDER
    // Grants come after a random wait, as when the update holds the macros.
    integer rn_wait = 0;
    always @(posedge clk) begin
        rn_gnt <= 1'b0;
        if (rn_req && !rn_gnt) begin
            if (rn_wait == 0) begin
                rn_gnt <= 1'b1;
                rn_wait <= $urandom % 4;
                fork
                    respond_noise(rn_bin);
                join_none
            end else begin
                rn_wait <= rn_wait - 1;
            end
        end
    end

    task respond_noise(input [7:0] bin);
        begin
            repeat (3) @(posedge clk);
            rn_rvalid <= 1'b1;
            rn_rdata <= noise_memory[2 * bin];
            @(posedge clk);
            rn_rdata <= noise_memory[2 * bin + 1];
            @(posedge clk);
            rn_rvalid <= 1'b0;
            rn_rdata <= {8{32'hDEAD_BEEF}};
        end
    endtask

    // STEERING RESPONDER
    integer st_wait = 0;
    always @(posedge clk) begin
        st_gnt <= 1'b0;
        if (st_req && !st_gnt) begin
            if (st_wait == 0) begin
                st_gnt <= 1'b1;
                st_wait <= $urandom % 3;
                fork
                    respond_steering(st_bin);
                join_none
            end else begin
                st_wait <= st_wait - 1;
            end
        end
    end

    task respond_steering(input [7:0] bin);
        begin
            repeat (3) @(posedge clk);
            st_rvalid <= 1'b1;
            st_rdata <= steering_words[2 * bin];
            @(posedge clk);
            st_rdata <= steering_words[2 * bin + 1];
            @(posedge clk);
            st_rvalid <= 1'b0;
            st_rdata <= {3{32'hDEAD_BEEF}};
        end
    endtask

    // WEIGHT WRITES
    // The apply path wins half of the slots, so a write waits zero or one cycle.
    integer write_frame = 0;
    integer write_bin = 0;
    integer writes = 0;
    integer fallbacks_expected = 0;
    integer fallbacks_seen = 0;
    integer frame_writes [0:FRAMES - 1];
    integer frame_started [0:FRAMES - 1];
    integer frame_last_grant [0:FRAMES - 1];
    integer cycle = 0;
    reg     fallback_due = 1'b0;
    reg     w_delay = 1'b0;

    task next_expected;
        begin
            write_bin = write_bin + 1;
            while (write_frame < FRAMES &&
                   (write_bin >= schedule_bins[write_frame] || !schedule_steer[write_frame])) begin
                write_frame = write_frame + 1;
                write_bin = 0;
            end
        end
    endtask

    initial begin
        for (line = 0; line < FRAMES; line = line + 1)
            frame_writes[line] = 0;
    end

    always @(posedge clk)
        cycle <= cycle + 1;

    always @(posedge clk) begin
        w_gnt <= 1'b0;
        fallback_due <= 1'b0;
        if (w_req && !w_gnt) begin
            if (w_delay) begin
                w_delay <= 1'b0;
            end else begin
                w_gnt <= 1'b1;
                w_delay <= $urandom % 2;
            end
        end
        if (w_gnt) begin
            writes = writes + 1;
            if (write_frame >= FRAMES) begin
                fail("weight write beyond the expected ones");
            end else begin
                frame_writes[write_frame] = frame_writes[write_frame] + 1;
                frame_last_grant[write_frame] = cycle;
                if (w_bin != write_bin[7:0])
                    fail("weight write for the wrong bin");
                if ({w_right, w_left} !== expected[write_frame * 256 + write_bin]) begin
                    fail("weight mismatch");
                    if (errors < 20)
                        $display("  frame %0d bin %0d got %h %h expected %h", write_frame, write_bin,
                                 w_left, w_right, expected[write_frame * 256 + write_bin]);
                end
                if (expected_fallback[write_frame * 256 + write_bin]) begin
                    fallbacks_expected = fallbacks_expected + 1;
                    fallback_due <= 1'b1;
                end
                next_expected;
            end
        end
        if (fallback)
            fallbacks_seen = fallbacks_seen + 1;
        if (fallback !== fallback_due && rst_n)
            fail("fallback pulse out of place");
    end

    // RECIPROCAL SHARING
    // The coherence port asks in random cycles and must get every result right, never delaying the solver.
    integer coh_sent = 0;
    integer coh_checked = 0;
    integer sol_grants = 0;
    reg [RECIP_LATENCY:0] sol_pipe = 0;
    reg [RECIP_LATENCY:0] coh_pipe = 0;

    always @(posedge clk) begin
        if (rst_n) begin
            sol_pipe <= {sol_pipe[RECIP_LATENCY - 1:0], rc_req && rc_gnt};
            coh_pipe <= {coh_pipe[RECIP_LATENCY - 1:0], coh_req && coh_gnt};
            if (rc_req && !rc_gnt)
                fail("solver waited for the reciprocal unit");
            if (rc_req && rc_gnt)
                sol_grants = sol_grants + 1;
            if (rc_rvalid !== sol_pipe[RECIP_LATENCY - 1])
                fail("solver result not RECIP_LATENCY after its grant");
            if (coh_rvalid !== coh_pipe[RECIP_LATENCY - 1])
                fail("coherence result not RECIP_LATENCY after its grant");
            if (coh_rvalid) begin
                if (coh_mant !== coherence_vectors[coh_checked][31:8] || coh_exp !== coherence_vectors[coh_checked][7:0])
                begin
                    fail("coherence reciprocal mismatch");
                    if (errors < 5)
                        $display("  request %0d got %h %h expected %h", coh_checked, coh_mant, coh_exp, coherence_vectors[coh_checked]);
                end
                coh_checked = coh_checked + 1;
            end
            if (coh_req && coh_gnt) begin
                coh_sent = coh_sent + 1;
                coh_req <= 1'b0;
            end
            if ((!coh_req || coh_gnt) && coh_sent < COHERENCE_REQUESTS && ($urandom % 8) == 0) begin
                coh_req <= 1'b1;
                coh_op <= coherence_vectors[coh_sent][64];
                coh_x <= coherence_vectors[coh_sent][63:32];
            end
        end
    end

    // CLOCK GATING
    // The datapath clock must not tick at the end of a cycle in which no bin was in progress.
    integer datapath_edges = 0;

    always @(posedge solver.datapath_clk) begin
        datapath_edges = datapath_edges + 1;
        if (solver.state == 3'd0 && rst_n)
            fail("datapath clock ran while the solver was idle");
    end

    // FRAME DRIVER
    // The update tags each bin with a toggle that flips at every frame start.
    integer frame;
    integer bin;
    integer bin_total;
    integer spacing;
    integer gap;
    reg     frame_tag = 1'b0;
    reg     late_due = 1'b0;
    integer late_frame;
    integer late_bin;
    reg     late_tag;

    task pulse_frame_start;
        begin
            cfg_steer_valid <= schedule_steer[frame];
            cfg_load_rel_shift <= schedule_shift[frame];
            cfg_load_abs <= schedule_abs[frame];
            cfg_dhrd_floor <= schedule_floor[frame];
            frame_start <= 1'b1;
            frame_started[frame] = cycle;
            frame_tag = !frame_tag;
            @(posedge clk);
            frame_start <= 1'b0;
        end
    endtask

    task update_bin(input integer source, input integer number, input tag);
        begin
            noise_memory[2 * number] = covariance_words[source * 512 + 2 * number];
            noise_memory[2 * number + 1] = covariance_words[source * 512 + 2 * number + 1];
            upd_done <= 1'b1;
            upd_bin <= number[7:0];
            upd_frame <= tag;
            @(posedge clk);
            upd_done <= 1'b0;
        end
    endtask

    task end_frame(input cut);
        begin
            frame_end <= 1'b1;
            frame_cut <= cut;
            @(posedge clk);
            frame_end <= 1'b0;
            frame_cut <= 1'b0;
        end
    endtask

    task wait_idle;
        begin
            gap = 0;
            while (busy && gap < 200000) begin
                @(posedge clk);
                gap = gap + 1;
            end
            if (busy)
                fail("solver stayed busy");
        end
    endtask

    initial begin
        repeat (5) @(posedge clk);
        rst_n <= 1'b1;
        repeat (5) @(posedge clk);
        if (busy)
            fail("busy after reset");

        for (frame = 0; frame < FRAMES; frame = frame + 1) begin
            bin_total = schedule_bins[frame];
            spacing = schedule_spacing[frame];
            pulse_frame_start;

            // The last update of the previous frame, after this frame's start.
            if (late_due) begin
                repeat (schedule_late[late_frame] - 1) @(posedge clk);
                update_bin(late_frame, late_bin, late_tag);
                late_due = 1'b0;
            end

            for (bin = 0; bin < bin_total; bin = bin + 1) begin
                repeat (spacing - 1) @(posedge clk);
                if (bin == bin_total - 1 && bin_total == 256)
                    end_frame(1'b0);
                if (bin == bin_total - 1 && bin_total < 256)
                    end_frame(1'b1);
                if (bin == bin_total - 1 && schedule_late[frame] != 0) begin
                    late_due = 1'b1;
                    late_frame = frame;
                    late_bin = bin;
                    late_tag = frame_tag;
                end else begin
                    update_bin(frame, bin, frame_tag);
                end
            end

            // A cut frame ends its sweep by itself once no more updates can come (frames 2 and 5).
            // A frame with a late update is followed at once by the next frame start (frames 7 and 8).
            if (late_due) begin
                @(posedge clk);
            end else if (frame == 2) begin
                repeat (20000) @(posedge clk);
                if (busy)
                    fail("cut sweep did not end");
            end else if (frame == 3 || frame == 5) begin
                repeat (50) @(posedge clk);
                if (!busy)
                    fail("no sweep running when the next frame starts");
            end else begin
                wait_idle;
                repeat (100) @(posedge clk);
            end
        end
        wait_idle;
        repeat (50) @(posedge clk);

        if (write_frame != FRAMES)
            fail("fewer weight writes than expected");
        for (line = 0; line < FRAMES; line = line + 1)
            if (frame_writes[line] > 0)
                $display("frame %0d: %0d weight writes, last %0d cycles after its start", line, frame_writes[line],
                         frame_last_grant[line] - frame_started[line]);
            else
                $display("frame %0d: no weight writes", line);
        if (fallbacks_seen != fallbacks_expected)
            fail("fallback count differs");
        if (coh_checked < 100)
            fail("too few coherence requests");
        if (perf_bin_cycles > BIN_BUDGET)
            fail("a bin took longer than its budget");

        $display("solver lanes %0d", SOLVER_LANES);
        $display("weight writes %0d, fallbacks %0d, reciprocal grants %0d, coherence results %0d",
                 writes, fallbacks_seen, sol_grants, coh_checked);
        $display("datapath clock ran in %0d of %0d cycles", datapath_edges, cycle);
        $display("FIGURE solver_bin_cycles %0d", perf_bin_cycles);
        $display("FIGURE solver_frame_cycles %0d", perf_sweep_cycles);
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL (%0d errors)", errors);
        $finish;
    end

    // WATCHDOG
    initial begin
        #8_000_000;
        $display("BENCH FAIL: watchdog");
        $finish;
    end

endmodule
