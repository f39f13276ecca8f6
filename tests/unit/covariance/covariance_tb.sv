`timescale 1ns/1ps

module covariance_tb;

    localparam CASES = "tests/cases/covariance/";

    reg clk = 1'b0;
    reg rst_n = 1'b0;

    always #4.255 clk = ~clk;

    // STIMULUS AND EXPECTED WRITES
    reg [147:0] stimulus  [0:4095];
    reg [267:0] ry_expect [0:8191];
    reg [267:0] rn_expect [0:8191];
    reg [23:0]  gain_expect [0:4095];
    reg [31:0]  counts [0:16];

    // DUT INPUTS
    reg [3:0]   alpha_y = 4'd0;
    reg [3:0]   alpha_n = 4'd0;
    reg         frame_start = 1'b0;
    reg         x_valid = 1'b0;
    reg [7:0]   x_bin = 8'd0;
    reg [127:0] x_vector = 128'd0;
    reg         gate_valid = 1'b0;
    reg [7:0]   gate_bin = 8'd0;
    reg         gate_open = 1'b0;
    reg [14:0]  gain_min = 15'h0800;
    reg [15:0]  gate_threshold = 16'h6000;

    reg         ry_init_req = 1'b0;
    reg         rn_init_req = 1'b0;
    reg [8:0]   init_addr = 9'd0;
    reg         solver_req = 1'b0;
    reg [7:0]   solver_bin = 8'd0;
    reg         gain_grant_enable = 1'b0;

    reg [3:0]   bist_en = 4'd0;
    reg [3:0]   bist_men = 4'd0;
    reg [3:0]   bist_wen = 4'd0;
    reg [3:0]   bist_ren = 4'd0;
    reg [35:0]  bist_addr = 36'd0;
    reg [255:0] bist_din = 256'd0;

    // WIRES
    wire         upd_done;
    wire [7:0]   upd_bin;
    wire         upd_frame;
    wire         update_busy;
    wire         ry_hold, ry_en, ry_we, rn_hold, rn_en, rn_we;
    wire [8:0]   ry_addr, rn_addr;
    wire [255:0] ry_wdata, rn_wdata, ry_rdata, rn_rdata;
    wire         coh_rd_req, coh_rd_pair, coh_rd_gnt, coh_rd_rvalid;
    wire [7:0]   coh_rd_bin;
    wire [255:0] coh_rd_rdata;
    wire         solver_gnt, solver_rvalid;
    wire [255:0] solver_rdata;
    wire         ry_init_gnt, rn_init_gnt;
    wire         coh_req, coh_op, coh_gnt, coh_rvalid;
    wire [31:0]  coh_x;
    wire [23:0]  coh_mant;
    wire [7:0]   coh_exp;
    wire         g_req;
    wire [7:0]   g_bin;
    wire [15:0]  g_wdata;
    wire         coherence_busy;
    wire [255:0] ry_bist_rdata, rn_bist_rdata;
    reg          sweep = 1'b0;
    reg          ry_release = 1'b0;
    reg          ry_armed = 1'b0;
    wire         ry_reader_req = coh_rd_req & (ry_release | ~ry_armed);
    reg  [31:0]  lfsr = 32'h1234_5678;
    wire         g_gnt = g_req & gain_grant_enable & lfsr[5];

    always @(posedge clk) begin
        lfsr <= {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
    end

    covariance_update u_update (
        .clk               (clk),
        .rst_n             (rst_n),
        .test_mode         (1'b0),
        .cfg_alpha_y_shift (alpha_y),
        .cfg_alpha_n_shift (alpha_n),
        .frame_start       (frame_start),
        .x_valid           (x_valid),
        .x_bin             (x_bin),
        .x_vector          (x_vector),
        .gate_valid        (gate_valid),
        .gate_bin          (gate_bin),
        .gate_open         (gate_open),
        .upd_done          (upd_done),
        .upd_bin           (upd_bin),
        .upd_frame         (upd_frame),
        .busy              (update_busy),
        .ry_hold           (ry_hold),
        .ry_en             (ry_en),
        .ry_we             (ry_we),
        .ry_addr           (ry_addr),
        .ry_wdata          (ry_wdata),
        .ry_rdata          (ry_rdata),
        .rn_hold           (rn_hold),
        .rn_en             (rn_en),
        .rn_we             (rn_we),
        .rn_addr           (rn_addr),
        .rn_wdata          (rn_wdata),
        .rn_rdata          (rn_rdata)
    );

    covariance_arbiter u_ry (
        .clk        (clk),
        .rst_n      (rst_n),
        .upd_hold   (ry_hold),
        .upd_en     (ry_en),
        .upd_we     (ry_we),
        .upd_addr   (ry_addr),
        .upd_wdata  (ry_wdata),
        .upd_rdata  (ry_rdata),
        .rd_req     (ry_reader_req),
        .rd_bin     (coh_rd_bin),
        .rd_pair    (coh_rd_pair),
        .rd_gnt     (coh_rd_gnt),
        .rd_rvalid  (coh_rd_rvalid),
        .rd_rdata   (coh_rd_rdata),
        .init_req   (ry_init_req),
        .init_addr  (init_addr),
        .init_wdata (256'd0),
        .init_gnt   (ry_init_gnt),
        .bist_en    (bist_en),
        .bist_men   (bist_men),
        .bist_wen   (bist_wen),
        .bist_ren   (bist_ren),
        .bist_addr  (bist_addr),
        .bist_din   (bist_din),
        .bist_bm    ({256{1'b1}}),
        .bist_rdata (ry_bist_rdata)
    );

    covariance_arbiter u_rn (
        .clk        (clk),
        .rst_n      (rst_n),
        .upd_hold   (rn_hold),
        .upd_en     (rn_en),
        .upd_we     (rn_we),
        .upd_addr   (rn_addr),
        .upd_wdata  (rn_wdata),
        .upd_rdata  (rn_rdata),
        .rd_req     (solver_req),
        .rd_bin     (solver_bin),
        .rd_pair    (1'b1),
        .rd_gnt     (solver_gnt),
        .rd_rvalid  (solver_rvalid),
        .rd_rdata   (solver_rdata),
        .init_req   (rn_init_req),
        .init_addr  (init_addr),
        .init_wdata (256'd0),
        .init_gnt   (rn_init_gnt),
        .bist_en    (bist_en),
        .bist_men   (bist_men),
        .bist_wen   (bist_wen),
        .bist_ren   (bist_ren),
        .bist_addr  (bist_addr),
        .bist_din   (bist_din),
        .bist_bm    ({256{1'b1}}),
        .bist_rdata (rn_bist_rdata)
    );

    coherence_gain u_coherence (
        .clk                (clk),
        .rst_n              (rst_n),
        .cfg_gain_min       (gain_min),
        .cfg_gate_threshold (gate_threshold),
        .frame_start        (frame_start),
        .upd_done           (upd_done),
        .upd_bin            (upd_bin),
        .upd_frame          (upd_frame),
        .rd_req             (coh_rd_req),
        .rd_bin             (coh_rd_bin),
        .rd_pair            (coh_rd_pair),
        .rd_gnt             (coh_rd_gnt),
        .rd_rvalid          (coh_rd_rvalid),
        .rd_rdata           (coh_rd_rdata),
        .coh_req            (coh_req),
        .coh_op             (coh_op),
        .coh_x              (coh_x),
        .coh_gnt            (coh_gnt),
        .coh_rvalid         (coh_rvalid),
        .coh_mant           (coh_mant),
        .coh_exp            (coh_exp),
        .g_req              (g_req),
        .g_bin              (g_bin),
        .g_wdata            (g_wdata),
        .g_gnt              (g_gnt),
        .busy               (coherence_busy)
    );

    // The solver port asks for a reciprocal in about one cycle of eight, or
    // in every other cycle with +recip_busy.
    reg         recip_busy = 1'b0;
    wire        solver_recip_req = rst_n & (recip_busy ? lfsr[24] : (lfsr[26:24] == 3'd0));
    wire        solver_recip_gnt;
    wire        solver_recip_rvalid;
    wire [23:0] solver_recip_mant;
    wire [7:0]  solver_recip_exp;

    recip_unit u_recip (
        .clk        (clk),
        .rst_n      (rst_n),
        .sol_req    (solver_recip_req),
        .sol_op     (lfsr[27]),
        .sol_x      (lfsr | 32'd1),
        .sol_gnt    (solver_recip_gnt),
        .sol_rvalid (solver_recip_rvalid),
        .sol_mant   (solver_recip_mant),
        .sol_exp    (solver_recip_exp),
        .coh_req    (coh_req),
        .coh_op     (coh_op),
        .coh_x      (coh_x),
        .coh_gnt    (coh_gnt),
        .coh_rvalid (coh_rvalid),
        .coh_mant   (coh_mant),
        .coh_exp    (coh_exp)
    );

    // FAILURE
    integer errors = 0;

    task fail(input [8*64-1:0] what);
        begin
            errors = errors + 1;
            $display("BENCH FAIL %0t %0s", $time, what);
            if (errors > 10) begin
                $finish;
            end
        end
    endtask

    // WRITE CHECKS
    integer    ry_index = 0;
    integer    rn_index = 0;
    integer    gain_index = 0;
    reg [15:0] gain_memory [0:255];
    reg [255:0] rn_shadow [0:511];
    integer    cycle = 0;
    integer    done_cycle [0:255];

    // FRAME TAGS
    // The tag flips at every frame start, as in the update. Each frame after the first
    // starts 3 cycles after the previous frame's last x_valid, so that frame's last
    // updates come after the new start and must still carry the old tag.
    reg        frame_tag = 1'b0;
    reg        bin_tag [0:255];
    integer    late_updates = 0;
    integer    lag_max = 0;
    integer    queue_max = 0;

    reg checking = 1'b1;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (rst_n && ry_en && ry_we) begin
            if (checking && {ry_addr, ry_wdata} !== ry_expect[ry_index][264:0]) begin
                $display("R_y write %0d: got %h %h expected %h", ry_index, ry_addr, ry_wdata,
                         ry_expect[ry_index]);
                fail("R_y write differs from the model");
            end
            ry_index <= ry_index + 1;
        end
        if (rst_n && rn_en && rn_we) begin
            if (checking && {rn_addr, rn_wdata} !== rn_expect[rn_index][264:0]) begin
                $display("R_n write %0d: got %h %h expected %h", rn_index, rn_addr, rn_wdata,
                         rn_expect[rn_index]);
                fail("R_n write differs from the model");
            end
            rn_shadow[rn_addr] <= rn_wdata;
            rn_index <= rn_index + 1;
        end
        if (x_valid) begin
            bin_tag[x_bin] <= frame_tag;
        end
        if (upd_done) begin
            done_cycle[upd_bin] <= cycle;
            if (upd_frame !== bin_tag[upd_bin]) begin
                fail("upd_frame is not the tag of the bin's frame");
            end
            if (upd_frame !== frame_tag) begin
                late_updates <= late_updates + 1;
            end
            if (u_coherence.queue_count == 3'd4) begin
                fail("coherence queue overflow");
            end
        end
        if (g_req && g_gnt) begin
            if (checking && {g_bin, g_wdata} !== gain_expect[gain_index]) begin
                $display("gain write %0d: got %h %h expected %h", gain_index, g_bin, g_wdata,
                         gain_expect[gain_index]);
                fail("gain write differs from the model");
            end
            gain_memory[g_bin] <= g_wdata;
            gain_index <= gain_index + 1;
            if (cycle - done_cycle[g_bin] > lag_max) begin
                lag_max <= cycle - done_cycle[g_bin];
            end
        end
        if (u_coherence.queue_count > queue_max) begin
            queue_max <= u_coherence.queue_count;
        end
    end

    // GROUP RULES
    always @(posedge clk) begin
        if (rst_n && ry_en && (u_ry.second_word || coh_rd_gnt || ry_init_gnt || !ry_hold)) begin
            fail("R_y update access outside its hold or on a reader cycle");
        end
        if (rst_n && rn_en && (u_rn.second_word || solver_gnt || rn_init_gnt || !rn_hold)) begin
            fail("R_n update access outside its hold or on a reader cycle");
        end
    end

    // READ REGISTER WINDOWS
    // The lanes take the even word from the read register 3 to 7 cycles
    // after the update's even read and the odd word up to 11 cycles after
    // it. No reader data may land there.
    reg [11:0] ry_even_history = 12'd0;
    reg [11:0] rn_even_history = 12'd0;

    always @(posedge clk) begin
        ry_even_history <= {ry_even_history[10:0], rst_n & ry_en & ~ry_we & ~ry_addr[0]};
        rn_even_history <= {rn_even_history[10:0], rst_n & rn_en & ~rn_we & ~rn_addr[0]};
        if (rst_n && coh_rd_rvalid && (|ry_even_history[10:2])) begin
            fail("R_y reader data landed while the update used the read register");
        end
        if (rst_n && solver_rvalid && (|rn_even_history[10:2])) begin
            fail("R_n reader data landed while the update used the read register");
        end
    end

    // GRANT OFFSETS
    // Cycles from the last x_valid to each reader grant, and to each solver
    // request, counted modulo 16.
    integer    last_x_cycle = 0;
    reg [15:0] ry_grant_offsets = 16'd0;
    reg [15:0] rn_grant_offsets = 16'd0;
    reg [15:0] rn_request_offsets = 16'd0;
    reg        solver_req_q = 1'b0;
    reg        ry_reader_req_q = 1'b0;
    reg [15:0] ry_request_offsets = 16'd0;

    always @(posedge clk) begin
        solver_req_q    <= solver_req;
        ry_reader_req_q <= ry_reader_req;
        if (x_valid) begin
            last_x_cycle <= cycle;
        end
        if (coh_rd_gnt) begin
            ry_grant_offsets[(cycle - last_x_cycle) % 16] <= 1'b1;
        end
        if (solver_gnt) begin
            rn_grant_offsets[(cycle - last_x_cycle) % 16] <= 1'b1;
        end
        if (solver_req && !solver_req_q) begin
            rn_request_offsets[(cycle - last_x_cycle) % 16] <= 1'b1;
        end
        if (ry_reader_req && !ry_reader_req_q) begin
            ry_request_offsets[(cycle - last_x_cycle) % 16] <= 1'b1;
        end
    end

    function integer ones(input [15:0] bits);
        integer i;
        begin
            ones = 0;
            for (i = 0; i < 16; i = i + 1) begin
                ones = ones + bits[i];
            end
        end
    endfunction

    // QUIET IN RESET
    reg reset_seen = 1'b0;

    always @(posedge clk) begin
        if (rst_n) begin
            reset_seen <= 1'b1;
        end
        if (reset_seen && !rst_n) begin
            if (upd_done || ry_en || rn_en || ry_hold || rn_hold || update_busy || coherence_busy
                || g_req || coh_req || coh_rd_req || coh_rd_gnt || solver_gnt || ry_init_gnt
                || rn_init_gnt || coh_rd_rvalid || solver_rvalid) begin
                fail("activity while rst_n is low");
            end
        end
    end

    // SOLVER READS OF R_N
    // Pair reads of bins already updated in this frame, at random moments.
    // With +sweep the request rises k mod 16 cycles after the x_valid of
    // the k-th bin sent, so every offset against the update's accesses
    // is met.
    integer    bins_sent = 0;
    integer    sweep_count = -1;
    integer    last_done = -1;
    integer    solver_wait = 0;
    integer    solver_wait_max = 0;
    integer    solver_reads = 0;
    reg [255:0] solver_even;
    reg [255:0] solver_odd;
    reg        solver_second = 1'b0;
    reg        solver_outstanding = 1'b0;

    always @(posedge clk) begin
        if (!rst_n) begin
            last_done          <= -1;
            solver_req         <= 1'b0;
            solver_outstanding <= 1'b0;
            solver_second      <= 1'b0;
        end else if (solver_req) begin
            solver_wait <= solver_wait + 1;
            if (solver_gnt) begin
                solver_req <= 1'b0;
                solver_outstanding <= 1'b1;
                solver_even <= rn_shadow[{solver_bin, 1'b0}];
                solver_odd  <= rn_shadow[{solver_bin, 1'b1}];
                solver_reads <= solver_reads + 1;
                if (solver_wait > solver_wait_max) begin
                    solver_wait_max <= solver_wait;
                end
            end
        end else if (last_done >= 0 && !solver_outstanding
                     && (sweep ? (sweep_count == 0) : (lfsr[11:6] == 6'd0))) begin
            solver_req  <= 1'b1;
            solver_bin  <= sweep ? last_done : lfsr[19:12] % (last_done + 1);
            solver_wait <= 0;
        end
        if (x_valid && bins_sent % 2 == 0) begin
            sweep_count <= (bins_sent / 2) % 16;
        end else if (sweep_count >= 0) begin
            sweep_count <= sweep_count - 1;
        end
        if (x_valid) begin
            bins_sent <= bins_sent + 1;
        end
    end

    // R_Y READS IN THE SWEEP
    // On every sixteenth bin after frame 0 the coherence request reaches the
    // arbiter only from a release point that moves by 7 cycles each time,
    // until it is granted. At the highest bin rate the unit has no cycles to
    // spare for a lost read slot, so frame 0 is left alone.
    integer ry_count = -1;
    integer frame = 0;

    always @(posedge clk) begin
        if (!rst_n) begin
            ry_armed   <= 1'b0;
            ry_release <= 1'b0;
            ry_count   <= -1;
        end else begin
            if (sweep && frame > 0 && x_valid && bins_sent % 16 == 0) begin
                ry_armed <= 1'b1;
                ry_count <= (bins_sent / 16 * 7) % 16;
            end else if (ry_count >= 0) begin
                ry_count <= ry_count - 1;
            end
            if (coh_rd_gnt) begin
                ry_armed   <= 1'b0;
                ry_release <= 1'b0;
            end else if (ry_armed && ry_count == 0) begin
                ry_release <= 1'b1;
            end
        end
        if (upd_done) begin
            last_done <= upd_bin;
        end
        if (solver_rvalid) begin
            solver_second <= ~solver_second;
            if (!solver_second && solver_rdata !== solver_even) begin
                fail("solver read of the even word differs");
            end
            if (solver_second && solver_rdata !== solver_odd) begin
                fail("solver read of the odd word differs");
            end
            if (solver_second) begin
                solver_outstanding <= 1'b0;
            end
        end
    end

    // DRIVER
    integer k;
    integer gap;
    integer index;
    integer start_cycle;
    integer burst_cycles;
    integer frames_run;
    integer last_frame;
    integer next_stimulus;
    reg     reset_test;

    // Each macro gets its own word and pattern through its BIST bundle, and
    // both memories return them at the macro's slice of bist_rdata.
    integer macro;
    reg [63:0] pattern;

    task bist_check;
        begin
            for (macro = 0; macro < 4; macro = macro + 1) begin
                pattern = {16{macro[3:0] + 4'h5}} ^ {macro, 32'hA5C3_0F96};
                bist_en[macro] <= 1'b1;
                @(posedge clk);
                bist_men[macro] <= 1'b1;
                bist_wen[macro] <= 1'b1;
                bist_addr[9 * macro +: 9] <= 9'd17 + macro;
                bist_din[64 * macro +: 64] <= pattern;
                @(posedge clk);
                bist_men[macro] <= 1'b0;
                bist_wen[macro] <= 1'b0;
                @(posedge clk);
                bist_men[macro] <= 1'b1;
                bist_ren[macro] <= 1'b1;
                @(posedge clk);
                bist_men[macro] <= 1'b0;
                bist_ren[macro] <= 1'b0;
                repeat (3) @(posedge clk);
                if (ry_bist_rdata[64 * macro +: 64] !== pattern || rn_bist_rdata[64 * macro +: 64] !== pattern) begin
                    $display("macro %0d: R_y %h R_n %h expected %h", macro, ry_bist_rdata[64 * macro +: 64],
                             rn_bist_rdata[64 * macro +: 64], pattern);
                    fail("BIST bundle does not reach its macro");
                end
                bist_en[macro] <= 1'b0;
                @(posedge clk);
            end
        end
    endtask

    task clear_memories;
        begin
            for (index = 0; index < 512; index = index + 1) begin
                init_addr   <= index;
                ry_init_req <= 1'b1;
                rn_init_req <= 1'b1;
                @(posedge clk);
                while (!(ry_init_gnt && rn_init_gnt)) @(posedge clk);
            end
            ry_init_req <= 1'b0;
            rn_init_req <= 1'b0;
        end
    endtask

    task start_state;
        begin
            for (k = 0; k < 256; k = k + 1) begin
                gain_memory[k] = 16'hC000;
                rn_shadow[2 * k] = 256'd0;
                rn_shadow[2 * k + 1] = 256'd0;
            end
            frame_tag     = 1'b0;
            ry_index      = 0;
            rn_index      = 0;
            gain_index    = 0;
            next_stimulus = 0;
        end
    endtask

    // A flagged bin gets a gate_valid that names the next bin, so its own
    // gate counts as closed.
    task pulse_frame_start;
        begin
            frame_start <= 1'b1;
            frame_tag = !frame_tag;
            @(posedge clk);
            frame_start <= 1'b0;
        end
    endtask

    task send_bins(input integer frame_number, input integer count);
        begin
            start_cycle = cycle;
            last_done = -1;
            if (frame_number == 0) begin
                pulse_frame_start;
            end
            for (k = 0; k < count; k = k + 1) begin
                index = next_stimulus;
                next_stimulus = next_stimulus + 1;
                // bins of the first frame come at the shortest spacing
                gap = (frame_number == 0) ? 16 : 16 + (lfsr[2:0] % 5);
                repeat (gap - 8) @(posedge clk);
                gate_valid <= 1'b1;
                gate_bin   <= k + stimulus[index][0];
                gate_open  <= gain_memory[k][15];
                @(posedge clk);
                gate_valid <= 1'b0;
                repeat (6) @(posedge clk);
                alpha_y  <= stimulus[index][11:8];
                alpha_n  <= stimulus[index][7:4];
                x_valid  <= 1'b1;
                x_bin    <= stimulus[index][19:12];
                x_vector <= stimulus[index][147:20];
                @(posedge clk);
                x_valid  <= 1'b0;
            end
            repeat (2) @(posedge clk);
            pulse_frame_start;
        end
    endtask

    task run_frame(input integer frame_number);
        begin
            send_bins(frame_number, counts[1 + 4 * frame_number]);
            burst_cycles = cycle - start_cycle;
            while (update_busy || coherence_busy || solver_req || solver_outstanding) @(posedge clk);
            $display("frame %0d: %0d cycles for %0d bins, coherence done %0d cycles after the last bin",
                     frame_number, burst_cycles, counts[1 + 4 * frame_number],
                     cycle - start_cycle - burst_cycles);
            repeat (20) @(posedge clk);
        end
    endtask

    initial begin
        reset_test = $test$plusargs("reset");
        recip_busy = $test$plusargs("recip_busy");
        sweep      = $test$plusargs("sweep");
        $readmemh({CASES, "counts.hex"}, counts);
        if (counts[0] === 32'bx || counts[0] == 0) begin
            $display("BENCH FAIL no cases read from %0s", CASES);
            $finish;
        end
        // one gain write per bin, so the last gain count is the number of bins
        last_frame = counts[0] - 1;
        $readmemh({CASES, "stimulus.hex"}, stimulus, 0, counts[4 * last_frame + 4] - 1);
        $readmemh({CASES, "ry_writes.hex"}, ry_expect, 0, counts[4 * last_frame + 2] - 1);
        $readmemh({CASES, "rn_writes.hex"}, rn_expect, 0, counts[4 * last_frame + 3] - 1);
        $readmemh({CASES, "gains.hex"}, gain_expect, 0, counts[4 * last_frame + 4] - 1);
        start_state;

        repeat (5) @(posedge clk);
        rst_n <= 1'b1;
        @(posedge clk);
        bist_check;
        clear_memories;
        gain_grant_enable <= 1'b1;
        repeat (4) @(posedge clk);

        // Reset in the R_y hold of bin 99, with init requests waiting across
        // it. Neither may be granted in the first cycle after the reset.
        if (reset_test) begin
            checking = 1'b0;
            send_bins(0, 100);
            repeat (9) @(posedge clk);
            ry_init_req <= 1'b1;
            rn_init_req <= 1'b1;
            init_addr   <= 9'd0;
            rst_n       <= 1'b0;
            repeat (4) @(posedge clk);
            rst_n <= 1'b1;
            #1;
            if (ry_init_gnt || rn_init_gnt) begin
                fail("init granted in the first cycle after reset");
            end
            start_state;
            checking = 1'b1;
            clear_memories;
            repeat (4) @(posedge clk);
        end

        frames_run = reset_test ? 2 : counts[0];
        last_frame = frames_run - 1;
        for (frame = 0; frame < frames_run; frame = frame + 1) begin
            run_frame(frame);
        end

        if (ry_index != counts[4 * last_frame + 2] || rn_index != counts[4 * last_frame + 3]
            || gain_index != counts[4 * last_frame + 4]) begin
            $display("writes seen: R_y %0d of %0d, R_n %0d of %0d, gains %0d of %0d",
                     ry_index, counts[4 * last_frame + 2], rn_index, counts[4 * last_frame + 3],
                     gain_index, counts[4 * last_frame + 4]);
            fail("write count differs from the model");
        end
        if (late_updates < frames_run) begin
            fail("too few updates came after the next frame start");
        end
        $display("FIGURE updates_after_next_frame_start %0d", late_updates);
        $display("FIGURE coherence_lag_cycles_max %0d", lag_max);
        $display("FIGURE coherence_queue_max %0d", queue_max);
        $display("FIGURE solver_read_wait_max %0d", solver_wait_max);
        $display("FIGURE solver_reads %0d", solver_reads);
        $display("FIGURE solver_request_offsets %0d %b", ones(rn_request_offsets), rn_request_offsets);
        $display("FIGURE rn_grant_offsets %0d %b", ones(rn_grant_offsets), rn_grant_offsets);
        $display("FIGURE coherence_request_offsets %0d %b", ones(ry_request_offsets), ry_request_offsets);
        $display("FIGURE ry_grant_offsets %0d %b", ones(ry_grant_offsets), ry_grant_offsets);
        if (sweep && ones(rn_request_offsets) != 16) begin
            fail("the sweep did not request at every offset");
        end
        if (errors == 0) begin
            $display("BENCH PASS");
        end
        $finish;
    end

    // WATCHDOG
    initial begin
        #(8.51 * 200000);
        $display("BENCH FAIL watchdog");
        $finish;
    end

endmodule
