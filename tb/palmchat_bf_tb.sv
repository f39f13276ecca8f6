`timescale 1ns/1ps

module palmchat_bf_tb;

    import palmchat_tb_pkg::*;

    // CLOCKS
    real period_ns = 8.510;
    real rx_period_ns = 20.0;
    real ring_period_ns = 100.0;
    int  rx_ppm = 0;                    // positive: host clock fast

    reg clk_core = 1'b0;
    reg rx_clk = 1'b0;
    reg ring_clk = 1'b0;

    initial begin
        void'($value$plusargs("period_ns=%f", period_ns));
        void'($value$plusargs("rx_ppm=%d", rx_ppm));
        rx_period_ns = 20.0 / (1.0 + rx_ppm * 1.0e-6);
    end

    // The three clocks start at unrelated phases so that no edges line up.
    initial begin
        #1.37;
        forever #(period_ns / 2.0) clk_core = ~clk_core;
    end

    initial begin
        #7.91;
        forever #(rx_period_ns / 2.0) rx_clk = ~rx_clk;
    end

    initial begin
        #33.3;
        forever #(ring_period_ns / 2.0) ring_clk = ~ring_clk;
    end

    // PADS
    reg         rst_n = 1'b0;
    reg         scan_en = 1'b0;
    reg         test_mode = 1'b0;
    wire        rx_frame;
    wire        rx_valid;
    wire [15:0] rx_data;
    wire        tx_clk;
    wire        tx_frame;
    wire        tx_valid;
    wire [15:0] tx_data;
    wire [1:0]  status;
    wire        ring_sel;
    wire        ring_di;
    wire        ring_do;
    wire        tap_tms;
    wire        tap_tdi;
    wire        tap_tdo;

    palmchat_bf dut (
        .rx_clk(rx_clk),
        .rx_frame(rx_frame),
        .rx_valid(rx_valid),
        .rx_data(rx_data),
        .tx_clk(tx_clk),
        .tx_frame(tx_frame),
        .tx_valid(tx_valid),
        .tx_data(tx_data),
        .clk_core(clk_core),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .status(status),
        .ring_clk(ring_clk),
        .ring_sel(ring_sel),
        .ring_di(ring_di),
        .ring_do(ring_do),
        .tap_tms(tap_tms),
        .tap_tdi(tap_tdi),
        .tap_tdo(tap_tdo)
    );

    rx_host u_rx (
        .rx_clk(rx_clk),
        .rx_frame(rx_frame),
        .rx_valid(rx_valid),
        .rx_data(rx_data)
    );

    tx_sink u_tx (
        .clk_core(clk_core),
        .rst_n(rst_n),
        .tx_clk(tx_clk),
        .tx_frame(tx_frame),
        .tx_valid(tx_valid),
        .tx_data(tx_data)
    );

    ring_host u_ring (
        .ring_clk(ring_clk),
        .ring_sel(ring_sel),
        .ring_di(ring_di),
        .ring_do(ring_do)
    );

    tap_host u_tap (
        .tck(ring_clk),
        .tms(tap_tms),
        .tdi(tap_tdi),
        .tdo(tap_tdo)
    );

    // RESULT
    string test = "workload";
    string step = "start";
    int    failures = 0;

    task automatic fail(input string reason);
        failures++;
        $display("FAIL [%s] %s at %0.1f ns", step, reason, $realtime);
    endtask

    task automatic finish();
        step = "end";
        $display("tx launch phase: %0d pin changes and %0d tx_clk edges on their clk_core edges, %0d reset clears",
                 u_tx.launches_checked, u_tx.tx_clk_edges_checked, u_tx.reset_clears);
        if (u_tx.phase_violations > 0)
            fail($sformatf("%0d east pin changes off their clk_core edge", u_tx.phase_violations));
        if (u_tx.launches_checked == 0 || u_tx.tx_clk_edges_checked == 0)
            fail("the tx launch phase was never checked");
        if (failures == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL %0d failures in %s", failures, test);
        $finish;
    endtask

    // WATCHDOG
    // Simulated time of each run with some margin. The steering load over
    // the ring alone takes 8.6 ms.
    initial begin
        real limit_us;
        void'($value$plusargs("test=%s", test));
        case (test)
            "workload":   limit_us = 13000.0;
            "control":    limit_us = 5000.0;
            "errors":     limit_us = 7000.0;
            "resets":     limit_us = 9000.0;
            "levels":     limit_us = 6000.0;
            "pacing":     limit_us = 6000.0;
            "truncation": limit_us = 9000.0;
            "settings":   limit_us = 6000.0;
            "steering":   limit_us = 6000.0;
            default:      limit_us = 4000.0;
        endcase
        void'($value$plusargs("watchdog_us=%f", limit_us));
        #(limit_us * 1000.0);
        $display("BENCH FAIL watchdog after %0.0f us in %s, step %s", limit_us, test, step);
        $finish;
    end

    // CASE FILES
    reg [63:0] segments [0:63];
    reg [15:0] configs [0:575];
    reg [95:0] steering [0:511];
    reg [15:0] fallbacks [0:63];
    int        segment_count;

    // A missing file is only a warning to $readmemh, so each is opened first.
    task automatic require_file(input string path);
        int handle;
        handle = $fopen(path, "r");
        if (handle == 0) begin
            fail({"cannot read ", path});
            finish();
        end
        $fclose(handle);
    endtask

    // The segment list ends with an entry of all ones.
    task automatic open_case(input string name, input string alternative);
        string folder;
        folder = {"tests/cases/bench/", name, "/"};
        require_file({folder, "segments.hex"});
        require_file({folder, "config.hex"});
        require_file({folder, "fallbacks.hex"});
        require_file({folder, "stimulus.hex"});
        require_file({folder, "expected.hex"});
        for (int i = 0; i < 64; i++)
            segments[i] = '1;
        $readmemh({folder, "segments.hex"}, segments);
        $readmemh({folder, "config.hex"}, configs);
        $readmemh({folder, "fallbacks.hex"}, fallbacks);
        u_rx.load({folder, "stimulus.hex"});
        if (alternative != "")
            require_file({folder, "expected_", alternative, ".hex"});
        u_tx.load({folder, "expected.hex"},
                  alternative == "" ? "" : {folder, "expected_", alternative, ".hex"});
        segment_count = 0;
        while (segment_count < 64 && segments[segment_count] != '1)
            segment_count++;
        if (segment_count == 0 || segment_count == 64)
            fail({"no segment list in ", folder});
    endtask

    task automatic open_steering(input string name);
        string path;
        path = {"tests/cases/bench/", name, "/steering.hex"};
        require_file(path);
        $readmemh(path, steering);
    endtask

    function automatic int stimulus_first(input int index);
        return int'(segments[index][63:48]);
    endfunction

    function automatic int stimulus_count(input int index);
        return int'(segments[index][47:32]);
    endfunction

    function automatic int expected_first(input int index);
        return int'(segments[index][31:16]);
    endfunction

    function automatic int expected_count(input int index);
        return int'(segments[index][15:0]);
    endfunction

    function automatic logic [15:0] config_value(input int index, input int field);
        return configs[index * CONFIG_FIELDS + field];
    endfunction

    // COMMON STEPS
    task automatic wait_core_cycles(input int cycles);
        repeat (cycles) @(posedge clk_core);
    endtask

    task automatic wait_output(input real limit_us);
        real deadline;
        deadline = $realtime + limit_us * 1000.0;
        while (u_tx.remaining() > 0 && $realtime < deadline)
            wait_core_cycles(64);
        if (u_tx.remaining() > 0)
            fail($sformatf("%0d expected tx words never came", u_tx.remaining()));
        wait_core_cycles(256);
    endtask

    task automatic judge_output(input string what);
        u_tx.stop_checking();
        if (!u_tx.passed() || u_tx.unexpected > 0)
            fail($sformatf("%s: %0d of %0d tx words differ from the model, %0d unexpected",
                           what, u_tx.mismatches, u_tx.last_index - u_tx.expected_first_index, u_tx.unexpected));
        else if (u_tx.use_alternative && u_tx.mismatches > 0)
            $display("%s: %0d tx words match the model's other outcome", what,
                     u_tx.last_index - u_tx.expected_first_index);
        else
            $display("%s: %0d tx words match the model", what, u_tx.last_index - u_tx.expected_first_index);
    endtask

    task automatic expect_segments(input int first, input int count);
        int words;
        words = 0;
        for (int s = first; s < first + count; s++)
            words += expected_count(s);
        u_tx.expect_words(expected_first(first), words);
    endtask

    // REGISTER ACCESS
    logic [15:0] written [0:127];       // last value written to each register
    bit          known [0:127];         // written since the last rst_n

    task automatic write_register(input logic [6:0] address, input logic [15:0] value);
        u_tx.core_reset_write = address == RESET && value[CORE_SOFT_RESET];
        u_ring.write(address, value);
        u_tx.core_reset_write = 1'b0;
        written[address] = value;
        known[address] = 1'b1;
    endtask

    task automatic read_register(input logic [6:0] address, output logic [15:0] value);
        u_ring.read(address, value);
    endtask

    task automatic expect_register(input logic [6:0] address, input logic [15:0] mask,
                                   input logic [15:0] value, input string what);
        logic [15:0] data;
        u_ring.read(address, data);
        if ((data & mask) !== (value & mask))
            fail($sformatf("%s: register 0x%02h reads 0x%04h, expected 0x%04h under mask 0x%04h",
                           what, address, data, value, mask));
    endtask

    task automatic expect_not_refused(input string what);
        expect_register(RING_STATUS, 16'h0002, 16'h0000, {what, ", access refused"});
    endtask

    task automatic forget_writes();
        for (int i = 0; i < 128; i++)
            known[i] = 1'b0;
    endtask

    // Registers whose value already stands are not written again.
    task automatic configure(input int segment);
        logic [15:0] control;
        for (int field = 2; field < CONFIG_FIELDS; field++)
            if (!known[CONFIG_REGISTERS[field]] || written[CONFIG_REGISTERS[field]] != config_value(segment, field))
                write_register(CONFIG_REGISTERS[field], config_value(segment, field));
        control = {14'd0, config_value(segment, 1)[0], config_value(segment, 0)[0]};
        if (!known[CONTROL] || written[CONTROL] != control)
            write_register(CONTROL, control);
    endtask

    task automatic clear_errors();
        logic [15:0] control;
        control = known[CONTROL] ? written[CONTROL] : 16'h0000;
        write_register(CONTROL, control | (16'd1 << ERROR_CLEAR));
        written[CONTROL] = control;
    endtask

    task automatic expect_errors(input logic [15:0] value, input string what);
        expect_register(ERRORS, 16'h00FF, value, what);
    endtask

    // RESET AND INITIALIZATION
    task automatic assert_rst_n(input real length_ns);
        rst_n = 1'b0;
        #(length_ns);
        rst_n = 1'b1;
        forget_writes();
    endtask

    // Poll until the core has left reset and memory_init has finished.
    task automatic wait_init(input string what);
        logic [15:0] data;
        int polls;
        polls = 0;
        do begin
            u_ring.read(RING_STATUS, data);
            polls++;
        end while (data[CORE_IN_RESET] && polls < 20);
        do begin
            u_ring.read(STATUS, data);
            polls++;
        end while (!data[INIT_DONE] && polls < 40);
        if (!data[INIT_DONE])
            fail({what, ": memory initialization never finished"});
    endtask

    // rst_n at its minimum length, then the two ring_clk edges of the
    // ring's own release synchronizer.
    task automatic power_on();
        step = "rst_n";
        #(100.0);
        assert_rst_n(200.0);
        @(posedge ring_clk);
        @(posedge ring_clk);
        wait_init("power-on");
    endtask

    // STEERING
    task automatic load_steering();
        logic [31:0] word;
        for (int macro = 0; macro < 3; macro++) begin
            write_register(STEER_ADDR, 16'(macro << 9));
            for (int row = 0; row < 512; row++) begin
                word = steering[row][32 * macro +: 32];
                write_register(STEER_DATA_LO, word[15:0]);
                write_register(STEER_DATA_HI, word[31:16]);
            end
        end
    endtask

    // Only the words that differ from the zeros that MBIST leaves are written.
    task automatic load_steering_rows();
        logic [31:0] word;
        int next_row;
        for (int macro = 0; macro < 3; macro++) begin
            next_row = -1;
            for (int row = 0; row < 512; row++) begin
                word = steering[row][32 * macro +: 32];
                if (word != 32'd0) begin
                    if (row != next_row)
                        write_register(STEER_ADDR, 16'((macro << 9) | row));
                    write_register(STEER_DATA_LO, word[15:0]);
                    write_register(STEER_DATA_HI, word[31:16]);
                    next_row = row + 1;
                end
            end
        end
    endtask

    // TAP AND MBIST
    logic [63:0] captured;

    task automatic select_instruction(input logic [3:0] code);
        u_tap.shift_ir({60'd0, code}, 4, captured);
        if (captured[1:0] !== 2'b01)
            fail($sformatf("IR capture %b, expected ..01", captured[3:0]));
    endtask

    task automatic mbist_status(output logic [18:0] value);
        select_instruction(IR_MBIST_STATUS);
        u_tap.shift_dr(64'd0, 19, captured);
        value = captured[18:0];
    endtask

    task automatic mbist_request();
        select_instruction(IR_MBIST_CTRL);
        u_tap.shift_dr(64'd1, 1, captured);
    endtask

    // Request a run and wait for its end. A run takes 25,607 clk_core cycles.
    task automatic mbist_run(output logic [18:0] value);
        int polls;
        mbist_request();
        polls = 0;
        do begin
            #(20000.0);
            mbist_status(value);
            polls++;
        end while (!value[1] && polls < 40);
        if (!value[1])
            fail($sformatf("MBIST never ended, status 0x%05h", value));
    endtask

    task automatic mbist_expect_pass(input string what);
        logic [18:0] value;
        mbist_run(value);
        if (value[4:0] !== 5'b00110 || value[18:5] !== 14'd0)
            fail($sformatf("%s: MBIST status 0x%05h, expected done and pass", what, value));
        wait_init({what, ", after MBIST"});
    endtask

    // A passing run leaves every steering word at zero, so d_L = e0 and
    // d_R = e2 without a load over the ring.
    task automatic clear_steering();
        step = "steering cleared by MBIST";
        mbist_expect_pass("steering clear");
    endtask

    // FRAMES
    task automatic play_checked(input int first, input int count, input string what);
        expect_segments(first, count);
        for (int s = first; s < first + count; s++) begin
            configure(s);
            u_rx.play(stimulus_first(s), stimulus_count(s));
        end
        wait_output(50.0);
        judge_output(what);
    endtask

    // A frame that stops early is cut when its next bin misses the limit of
    // 230 (k + 1) + 2,000 cycles after the start.
    task automatic wait_deadline(input int completed);
        real deadline_ns;
        deadline_ns = rx_frame_first_ns + (2230.0 + 230.0 * completed + 64.0) * period_ns;
        if (deadline_ns > $realtime)
            #(deadline_ns - $realtime);
    endtask

    task automatic expect_status_pin(input bit ready, input bit error, input string what);
        if (status !== {error, ready})
            fail($sformatf("%s: status pins %b, expected %b", what, status, {error, ready}));
    endtask

    task automatic wait_sweep_end();
        logic [15:0] data;
        int polls;
        polls = 0;
        do begin
            #(20000.0);
            u_ring.read(STATUS, data);
            polls++;
        end while (data[SOLVER_BUSY] && polls < 40);
        if (data[SOLVER_BUSY])
            fail("the solver sweep never ended");
    endtask

    task automatic expect_fallbacks(input int segment);
        wait_sweep_end();
        expect_register(FALLBACK_COUNT, 16'hFFFF, fallbacks[segment], "fallback count against the model");
    endtask

    // WORKLOAD AND PACING
    // Four frames, one per hop, and the figures of the burst run. The
    // pacing run sends the same kind of traffic spread over the hop.
    task automatic run_workload(input bit burst);
        logic [15:0] bin_cycles;
        logic [15:0] sweep_cycles;
        real peak_start_ns;
        real peak_end_ns;

        open_case(burst ? "workload" : "pacing", "");
        power_on();
        if (burst) begin
            step = "steering load";
            open_steering("workload");
            load_steering();
        end else begin
            clear_steering();
        end

        step = "frames";
        u_tx.measure_latency = burst;
        expect_segments(0, segment_count);
        for (int s = 0; s < segment_count; s++) begin
            configure(s);
            u_rx.play(stimulus_first(s), stimulus_count(s));
            if (s == 1) begin
                #(1000.0);
                expect_status_pin(1'b1, 1'b0, "after the first frame");
            end
        end
        peak_start_ns = rx_frame_first_ns;
        peak_end_ns = rx_frame_last_ns;
        wait_output(50.0);
        judge_output(burst ? "workload" : "pacing");

        step = "registers";
        expect_errors(16'h0000, "no errors");
        expect_register(FRAME_COUNT, 16'hFFFF, 16'(segment_count), "frame count");
        read_register(SOLVER_BIN_MAX, bin_cycles);
        read_register(SOLVER_SWEEP_MAX, sweep_cycles);
        if (bin_cycles == 0 || bin_cycles > 192)
            fail($sformatf("solver bin time %0d cycles, budget 192", bin_cycles));
        // A spread frame's sweep follows its updates over the whole hop, so
        // the sweep budget holds for burst frames only.
        if (sweep_cycles == 0 || (burst && sweep_cycles > 49152))
            fail($sformatf("solver sweep %0d cycles, budget 49,152", sweep_cycles));
        if (u_tx.worst_latency_bin < 0 && burst)
            fail("no apply latency measured");
        if (burst) begin
            $display("FIGURE solver_bin_cycles %0d", bin_cycles);
            $display("FIGURE solver_frame_cycles %0d", sweep_cycles);
            $display("FIGURE apply_latency_ns %0.1f", u_tx.worst_latency_ns);
            $display("FIGURE peak_start_ns %0.1f", peak_start_ns);
            $display("FIGURE peak_end_ns %0.1f", peak_end_ns);
            $display("worst apply latency in bin %0d", u_tx.worst_latency_bin);
            if (u_tx.worst_latency_ns > 200.0)
                fail($sformatf("apply latency %0.1f ns, limit 200 ns", u_tx.worst_latency_ns));
        end
    endtask

    // LEVELS
    // Falling level, silence, a dead mic and -70 dBFS, with the solver on,
    // and one bin whose weights leave the Q3.13 range.
    task automatic run_levels();
        open_case("levels", "");
        open_steering("levels");
        power_on();
        clear_steering();
        step = "steering of the saturating bin";
        load_steering_rows();
        step = "frames";
        u_tx.level_check = 1'b1;
        play_checked(0, segment_count, "levels");
        u_tx.finish_level();
        if (u_tx.level_failures > 0)
            fail($sformatf("%0d output frames above the pass-through level", u_tx.level_failures));
        step = "registers";
        expect_fallbacks(segment_count - 1);
        expect_errors(16'h0000, "no errors");
    endtask

    // ERRORS AND LIMITS
    task automatic run_errors();
        logic [15:0] expected_errors;
        open_case("errors", "");
        power_on();

        step = "good frame, then one a burst later";
        play_checked(0, 1, "first frame");
        play_checked(1, 1, "early frame");
        expect_errors(16'h1 << FRAME_EARLY, "early frame");
        clear_errors();
        play_checked(2, 1, "frame a hop after the first");
        expect_errors(16'h0000, "frame a hop after the first");

        step = "short frame";
        play_checked(3, 1, "short frame");
        wait_deadline(100);
        expect_errors(16'h1 << FRAME_LATE, "short frame");
        clear_errors();

        step = "long frame";
        play_checked(4, 1, "long frame");
        expect_errors(16'h1 << FRAME_LONG, "long frame");
        clear_errors();

        step = "rx_frame in bin 50";
        play_checked(5, 1, "frame cut by rx_frame");
        expected_errors = (16'h1 << FRAME_CUT) | (16'h1 << FRAME_EARLY);
        expect_errors(expected_errors, "frame cut by rx_frame");
        expect_status_pin(1'b0, 1'b1, "after a frame error");
        clear_errors();

        step = "late bin, then saturation";
        play_checked(6, 1, "late bin");
        expect_errors(16'h1 << FRAME_LATE, "late bin");
        clear_errors();
        play_checked(7, 1, "saturation");

        step = "host clock 100 ppm fast";
        rx_period_ns = 20.0 / (1.0 + 100.0e-6);
        play_checked(8, 2, "host 100 ppm fast");
        step = "host clock 100 ppm slow";
        rx_period_ns = 20.0 / (1.0 - 100.0e-6);
        play_checked(10, 1, "host 100 ppm slow");
        expect_errors(16'h0000, "frames at 100 ppm");
        rx_period_ns = 20.0;
    endtask

    // TRUNCATION
    // Frames cut by their deadline after 1, 100 and 255 bins, by a frame
    // start at the early limit, and while waiting for the sweep before them.
    task automatic run_truncation();
        open_case("truncation", "");
        power_on();
        clear_steering();
        step = "whole frames";
        play_checked(0, 2, "whole frames");
        for (int s = 2; s < 5; s++) begin
            step = $sformatf("frame cut after %0d bins", expected_count(s) / 4);
            play_checked(s, 1, step);
            wait_deadline(expected_count(s) / 4);
            expect_errors(16'h1 << FRAME_LATE, step);
            clear_errors();
        end
        step = "whole frame after the cuts";
        play_checked(5, 1, step);

        // the update of bin 254 is written after the next frame has started
        step = "frame cut at the early limit";
        play_checked(6, 3, "frame cut at the early limit and two frames after it");
        expect_errors(16'h1 << FRAME_CUT, step);
        clear_errors();

        step = "frame cut while queued";
        play_checked(9, 3, "frame cut while queued behind a sweep, and a frame after it");
        expect_errors((16'h1 << FRAME_CUT) | (16'h1 << FRAME_EARLY), step);
        clear_errors();
        expect_fallbacks(segment_count - 1);
    endtask

    // WEIGHT SLOTS
    // Bins that come faster than the solver's bin time make its weight writes
    // drift across the apply reads, so they meet at every offset of a slot.
    task automatic run_slots();
        open_case("slots", "");
        power_on();
        clear_steering();
        step = "frames";
        play_checked(0, segment_count, "slots");
        expect_errors(16'h0000, "no errors");
    endtask

    // SETTINGS ACROSS PACING
    // GAIN_MIN and GATE_THRESHOLD are written a third of a hop into frame 1,
    // so the shadows take them at the start of frame 2. The gain and gate of
    // each bin must come from its own frame's settings, so the pass with a
    // spread frame 1 must give the same words as the pass with a burst.
    localparam int SETTINGS_FRAMES = 4;
    localparam int SETTINGS_WORDS = 4 * 256 * SETTINGS_FRAMES;

    reg [16:0] settings_words [0:1][0:SETTINGS_WORDS-1];
    int        settings_count [0:1] = '{0, 0};
    int        settings_pass = -1;

    always @(posedge tx_clk)
        if (settings_pass >= 0 && tx_valid === 1'b1 && settings_count[settings_pass] < SETTINGS_WORDS) begin
            settings_words[settings_pass][settings_count[settings_pass]] = {tx_frame, tx_data};
            settings_count[settings_pass]++;
        end

    task automatic write_settings_in_frame(input int segment, input int next);
        int frames_before;
        real delay_ns;
        frames_before = rx_frame_count;
        fork
            u_rx.play(stimulus_first(segment), stimulus_count(segment));
            begin
                while (rx_frame_count == frames_before)
                    @(posedge rx_clk);
                delay_ns = u_rx.hop_cycles * rx_period_ns / 3.0;
                #(rx_frame_first_ns + delay_ns - $realtime);
                configure(next);
            end
        join
    endtask

    task automatic run_settings();
        string pacing;
        int differences;
        open_case("settings", "");
        for (int pass = 0; pass < 2; pass++) begin
            int first;
            first = pass * SETTINGS_FRAMES;
            pacing = pass == 0 ? "burst frame 1" : "spread frame 1";
            power_on();
            clear_steering();

            step = pacing;
            settings_pass = pass;
            expect_segments(first, SETTINGS_FRAMES);
            configure(first);
            u_rx.play(stimulus_first(first), stimulus_count(first));
            configure(first + 1);
            write_settings_in_frame(first + 1, first + 2);
            for (int s = first + 2; s < first + SETTINGS_FRAMES; s++) begin
                configure(s);
                u_rx.play(stimulus_first(s), stimulus_count(s));
            end
            wait_output(50.0);
            judge_output(pacing);
            settings_pass = -1;
            expect_errors(16'h0000, {pacing, ", no errors"});
        end

        // both passes against each other
        step = "burst against spread";
        differences = 0;
        if (settings_count[0] != SETTINGS_WORDS || settings_count[1] != SETTINGS_WORDS)
            fail($sformatf("%0d and %0d tx words recorded, expected %0d",
                           settings_count[0], settings_count[1], SETTINGS_WORDS));
        for (int i = 0; i < SETTINGS_WORDS; i++)
            if (settings_words[0][i] !== settings_words[1][i]) begin
                if (differences < 8)
                    $display("frame %0d bin %0d word %0d: %h after the burst, %h after the spread frame",
                             i / 1024, i % 1024 / 4, i % 4, settings_words[0][i][15:0], settings_words[1][i][15:0]);
                differences++;
            end
        if (differences > 0)
            fail($sformatf("%0d tx words depend on the pacing of frame 1", differences));
        else
            $display("burst against spread: %0d tx words equal", SETTINGS_WORDS);
    endtask

    // RESETS
    // A ring write reaches slot 26 between 2.65 and 2.75 us after the word
    // at which the bench starts it. Starting the write at word 666 lands a
    // core reset or both soft resets inside bin 100.
    localparam int RESET_TRIGGER_WORD = 666;
    localparam int RESET_WORD = 804;
    localparam int RX_RESET_WORD = 806;
    localparam int RX_RESET_PHASES = 5;

    // Wait for word index of the frame that the host starts next.
    task automatic wait_word(input int index);
        int frames_before;
        frames_before = rx_frame_count;
        while (rx_frame_count == frames_before || u_rx.word_in_frame < index)
            @(posedge rx_clk);
    endtask

    // With the core in soft reset a core access is refused. The first core
    // access after the clearing write must go through.
    task automatic soft_reset_in_frame(input int segment, input logic [15:0] bits, input int trigger);
        logic [15:0] data;
        logic [15:0] ring_status;
        expect_segments(segment, 1);
        u_tx.allow_extra = 1'b1;
        configure(segment);
        fork
            u_rx.play(stimulus_first(segment), stimulus_count(segment));
            begin
                wait_word(trigger);
                write_register(RESET, bits);
                if (bits[CORE_SOFT_RESET]) begin
                    read_register(FRAME_COUNT, data);
                    read_register(RING_STATUS, ring_status);
                    if (!ring_status[REFUSED] || data !== 16'h0000)
                        fail($sformatf("core access during the core soft reset not refused (0x%04h, 0x%04h)",
                                       data, ring_status));
                end
                write_register(RESET, 16'h0000);
                read_register(FRAME_COUNT, data);
                expect_not_refused("first core access after the soft reset");
            end
        join
        wait_output(50.0);
        judge_output($sformatf("frame before the soft reset 0x%0h", bits));
    endtask

    task automatic rst_n_in_frame(input int segment);
        expect_segments(segment, 1);
        u_tx.allow_extra = 1'b1;
        configure(segment);
        fork
            u_rx.play(stimulus_first(segment), stimulus_count(segment));
            begin
                wait_word(RESET_WORD);
                assert_rst_n(200.0);
            end
        join
        judge_output("frame before rst_n");
    endtask

    // The rx soft reset is placed against the word clock: slot 26 of the write
    // falls in the 100 ns before word 806 is sampled, and the frame starts
    // phase rx_clk cycles late, so five phases cover one ring_clk period.
    // The frame then ends after 99 or 100 bins, and the clean frame after it
    // must match one of the two outcomes.
    task automatic rx_reset_at_phase(input int segment, input int phase);
        int frames_before;
        real target_ns;
        logic [15:0] data;
        expect_segments(segment, 1);
        u_tx.allow_extra = 1'b1;
        configure(segment);
        u_rx.start_delay = phase;
        frames_before = rx_frame_count;
        fork
            u_rx.play(stimulus_first(segment), stimulus_count(segment));
            begin
                while (rx_frame_count == frames_before)
                    @(posedge rx_clk);
                target_ns = rx_frame_first_ns - u_rx.launch_ns + rx_period_ns * (RX_RESET_WORD + 1);
                #(target_ns - 2750.0 - $realtime);
                write_register(RESET, 16'h1 << RX_SOFT_RESET);
                write_register(RESET, 16'h0000);
                read_register(FRAME_COUNT, data);
                expect_not_refused("first core access after the rx soft reset");
            end
        join
        u_rx.start_delay = 0;
        wait_output(50.0);
        judge_output($sformatf("frame before the rx soft reset, phase %0d", phase));
    endtask

    task automatic quiet_core_reset();
        write_register(RESET, 16'h1 << CORE_SOFT_RESET);
        write_register(RESET, 16'h0000);
        wait_init("core soft reset between frames");
    endtask

    task automatic run_resets();
        int seed;
        logic [15:0] data;
        open_case("resets", "alternative");
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        power_on();

        step = "clean frame";
        play_checked(0, 1, "first frame");

        // rst_n alone, then a ring access and an IDCODE scan at once
        step = "rst_n in bin 100";
        rst_n_in_frame(1);
        @(posedge ring_clk);
        @(posedge ring_clk);
        expect_register(ID, 16'hFFFF, ID_VALUE, "first ring access after rst_n");
        u_tap.shift_dr(64'd0, 32, captured);
        if (captured[31:0] !== IDCODE_VALUE)
            fail($sformatf("IDCODE after rst_n 0x%08h", captured[31:0]));
        wait_init("rst_n");
        play_checked(2, 1, "clean frame after rst_n");

        // core soft reset alone: configuration kept, memories initialized
        step = "core soft reset in bin 100";
        soft_reset_in_frame(3, 16'h1 << CORE_SOFT_RESET, RESET_TRIGGER_WORD);
        wait_init("core soft reset");
        expect_register(CONTROL, 16'h0003, 16'h0001, "configuration kept by the core soft reset");
        expect_register(ERRORS, (16'h1 << RX_OVERFLOW) | (16'h1 << ACCESS_REFUSED),
                        (16'h1 << RX_OVERFLOW) | (16'h1 << ACCESS_REFUSED),
                        "words dropped and the access refused during the core soft reset");
        clear_errors();
        play_checked(4, 1, "clean frame after the core soft reset");

        // rx soft reset alone at five phases, each from the memory_init state
        for (int phase = 0; phase < RX_RESET_PHASES; phase++) begin
            step = $sformatf("rx soft reset, phase %0d", phase);
            quiet_core_reset();
            rx_reset_at_phase(5 + 2 * phase, phase);
            expect_register(ERRORS, 16'h1 << FRAME_LOST, 16'h1 << FRAME_LOST, "frame cut by the rx soft reset");
            clear_errors();
            if (phase < RX_RESET_PHASES - 1) begin
                play_checked(6 + 2 * phase, 1, "clean frame after the rx soft reset");
            end else begin
                // Test-Logic-Reset in mid-traffic leaves the data path alone
                step = "Test-Logic-Reset in a frame";
                expect_segments(14, 1);
                fork
                    u_rx.play(stimulus_first(14), stimulus_count(14));
                    begin
                        wait_word(1000);
                        u_tap.reset(5);
                        u_tap.shift_dr(64'd0, 32, captured);
                    end
                join
                wait_output(50.0);
                judge_output("frame with Test-Logic-Reset");
                if (captured[31:0] !== IDCODE_VALUE)
                    fail($sformatf("IDCODE after Test-Logic-Reset 0x%08h", captured[31:0]));
            end
        end

        // both soft resets together
        step = "both soft resets in bin 100";
        soft_reset_in_frame(15, (16'h1 << CORE_SOFT_RESET) | (16'h1 << RX_SOFT_RESET), RESET_TRIGGER_WORD);
        wait_init("both soft resets");
        clear_errors();
        play_checked(16, 1, "clean frame after both soft resets");

        // rst_n at random points of ring, TAP and rx traffic
        step = "rst_n at random points";
        for (int shot = 0; shot < 4; shot++) begin
            int delay_ns;
            delay_ns = 300 + $urandom(seed + shot) % 2500;
            u_tx.stop_checking();
            configure(2);

            // the first shot meets both soft resets held
            if (shot == 0)
                write_register(RESET, (16'h1 << CORE_SOFT_RESET) | (16'h1 << RX_SOFT_RESET));
            fork
                u_rx.play(stimulus_first(2), 40 + 8 * shot);
                begin
                    read_register(FRAME_COUNT, data);
                    u_tap.shift_dr(64'd0, 32, captured);
                end
                begin
                    #(delay_ns * 1.0);
                    assert_rst_n(200.0);
                end
            join
            @(posedge ring_clk);
            @(posedge ring_clk);
            expect_register(ID, 16'hFFFF, ID_VALUE, "ring after a random rst_n");
            expect_register(CONTROL, 16'hFFFF, 16'h0000, "CONTROL after a random rst_n");
            expect_register(RESET, 16'hFFFF, 16'h0000, "RESET after a random rst_n");
            u_tap.reset(5);
            u_tap.shift_dr(64'd0, 32, captured);
            if (captured[31:0] !== IDCODE_VALUE)
                fail($sformatf("IDCODE after a random rst_n 0x%08h", captured[31:0]));
            wait_init("random rst_n");
        end
        #(2000.0);
        play_checked(17, 1, "clean frame after random rst_n");
    endtask

    // CONTROL AND TEST ACCESS
    task automatic check_reset_values();
        expect_register(ID, 16'hFFFF, ID_VALUE, "ID");
        expect_register(RESET, 16'hFFFF, 16'h0000, "RESET");
        expect_register(RING_STATUS, 16'hFFFF, 16'h0000, "RING_STATUS");
        expect_register(CONTROL, 16'hFFFF, 16'h0000, "CONTROL");
        expect_register(STATUS, 16'hFFFF, 16'h1 << INIT_DONE, "STATUS");
        expect_register(ERRORS, 16'hFFFF, 16'h0000, "ERRORS");
        expect_register(FALLBACK_COUNT, 16'hFFFF, 16'h0000, "FALLBACK_COUNT");
        expect_register(SOLVER_BIN_MAX, 16'hFFFF, 16'h0000, "SOLVER_BIN_MAX");
        expect_register(SOLVER_SWEEP_MAX, 16'hFFFF, 16'h0000, "SOLVER_SWEEP_MAX");
        expect_register(FRAME_COUNT, 16'hFFFF, 16'h0000, "FRAME_COUNT");
        expect_register(ALPHA_Y_SHIFT, 16'hFFFF, 16'h0004, "ALPHA_Y_SHIFT");
        expect_register(ALPHA_N_SHIFT, 16'hFFFF, 16'h0006, "ALPHA_N_SHIFT");
        expect_register(LOAD_REL_SHIFT, 16'hFFFF, 16'h0006, "LOAD_REL_SHIFT");
        expect_register(LOAD_ABS, 16'hFFFF, 16'h0100, "LOAD_ABS");
        expect_register(DHRD_FLOOR, 16'hFFFF, 16'h0010, "DHRD_FLOOR");
        expect_register(GAIN_MIN, 16'hFFFF, 16'h1000, "GAIN_MIN");
        expect_register(GATE_THRESHOLD, 16'hFFFF, 16'h8000, "GATE_THRESHOLD");
        expect_register(STEER_ADDR, 16'hFFFF, 16'h0000, "STEER_ADDR");
        expect_register(7'h03, 16'hFFFF, 16'h0000, "unlisted ring address");
        expect_register(7'h17, 16'hFFFF, 16'h0000, "unlisted core address");
        expect_register(7'h7F, 16'hFFFF, 16'h0000, "last address");
    endtask

    // Each RW register takes all ones and reads back its own width.
    task automatic check_read_back();
        logic [6:0]  addresses [0:6] = '{ALPHA_Y_SHIFT, ALPHA_N_SHIFT, LOAD_REL_SHIFT, LOAD_ABS,
                                         DHRD_FLOOR, GAIN_MIN, GATE_THRESHOLD};
        logic [15:0] widths [0:6] = '{16'h000F, 16'h000F, 16'h000F, 16'hFFFF, 16'hFFFF, 16'h7FFF, 16'hFFFF};
        for (int i = 0; i < 7; i++) begin
            write_register(addresses[i], 16'hFFFF);
            expect_register(addresses[i], 16'hFFFF, widths[i], "read back of all ones");
            write_register(addresses[i], 16'h5A5A);
            expect_register(addresses[i], 16'hFFFF, 16'h5A5A & widths[i], "read back of 0x5A5A");
        end
        write_register(7'h7F, 16'hFFFF);
        expect_register(7'h7F, 16'hFFFF, 16'h0000, "write to an unlisted address");
        write_register(ID, 16'h0000);
        expect_register(ID, 16'hFFFF, ID_VALUE, "write to ID");

        // a transaction cut before slot 26 writes nothing
        write_register(GATE_THRESHOLD, 16'h8000);
        u_ring.cut_write(GATE_THRESHOLD, 16'h1234, 20);
        expect_register(GATE_THRESHOLD, 16'hFFFF, 16'h8000, "transaction cut at slot 20");
        expect_register(STEER_ADDR, 16'hFFFF, 16'h0000, "STEER_ADDR before the load");
        forget_writes();
    endtask

    task automatic check_tap();
        u_tap.reset(5);
        u_tap.shift_dr(64'd0, 32, captured);
        if (captured[31:0] !== IDCODE_VALUE)
            fail($sformatf("IDCODE after Test-Logic-Reset 0x%08h", captured[31:0]));

        // BYPASS: one stage, captured 0, so the pattern returns a bit late
        select_instruction(IR_BYPASS);
        u_tap.shift_dr(64'h0000_0000_0000_00B5, 9, captured);
        if (captured[8:0] !== {8'hB5, 1'b0})
            fail($sformatf("BYPASS returned %b", captured[8:0]));

        // an unused code selects bypass as well
        select_instruction(4'b0110);
        u_tap.shift_dr(64'h0000_0000_0000_0003, 3, captured);
        if (captured[2:0] !== 3'b110)
            fail($sformatf("unused instruction returned %b", captured[2:0]));

        select_instruction(IR_IDCODE);
        u_tap.shift_dr(64'd0, 32, captured);
        if (captured[31:0] !== IDCODE_VALUE)
            fail($sformatf("IDCODE instruction returned 0x%08h", captured[31:0]));
    endtask

    task automatic run_control();
        open_case("control", "");
        open_steering("control");
        power_on();

        step = "register reset values";
        check_reset_values();
        step = "register read back";
        check_read_back();
        step = "TAP";
        check_tap();
        expect_status_pin(1'b0, 1'b0, "before any frame");

        // The load covers the low bins only, so the rest must hold the zeros
        // of a passing MBIST run.
        clear_steering();
        step = "frame before the load";
        play_checked(0, 1, "frame before the steering load");

        // frames keep coming while the steering window is written
        step = "frames during the load";
        expect_segments(1, 2);
        fork
            load_steering_rows();
            begin
                u_rx.play(stimulus_first(1), stimulus_count(1));
                u_rx.play(stimulus_first(2), stimulus_count(2));
            end
        join
        wait_output(50.0);
        judge_output("frames during the steering load");
        expect_register(STATUS, 16'h1 << STEER_VALID_IN_USE, 16'h0000, "mark clear during the load");
        expect_status_pin(1'b0, 1'b0, "mark clear");

        step = "frames with the mark set";
        play_checked(3, 2, "frames with the steering-valid mark");
        expect_register(STATUS, 16'h003F, 16'h003D, "ready, init done, locked, enabled, mark in use");
        expect_status_pin(1'b1, 1'b0, "ready");
        expect_errors(16'h0000, "no errors");
    endtask

    // MBIST
    task automatic expect_mbist(input logic [18:0] mask, input logic [18:0] value, input string what);
        logic [18:0] status_value;
        mbist_status(status_value);
        if ((status_value & mask) !== (value & mask))
            fail($sformatf("%s: MBIST status 0x%05h, expected 0x%05h under mask 0x%05h",
                           what, status_value, value, mask));
    endtask

    task automatic run_mbist();
        logic [18:0] result;
        logic [15:0] data;
        real started_ns;
        open_case("mbist", "");

        // refused during memory_init right after rst_n
        step = "MBIST during memory_init";
        #(100.0);
        assert_rst_n(200.0);
        @(posedge ring_clk);
        @(posedge ring_clk);
        mbist_request();
        expect_mbist(19'h00013, 19'h00010, "request during memory_init");
        wait_init("rst_n");

        // A passing run, with a second request while it runs and a frame
        // started during the memory_init after it. The run takes 25,607
        // clk_core cycles from the request, and memory_init at least 513.
        step = "MBIST pass";
        write_register(CONTROL, 16'h0000);
        mbist_request();
        started_ns = $realtime;

        // The power check of the MBIST run reads its window from these
        // figures: 20 us inside the first group of three 512x64 macros.
        if ($test$plusargs("power_window")) begin
            $display("FIGURE peak_start_ns %0.1f", started_ns + 2000.0);
            $display("FIGURE peak_end_ns %0.1f", started_ns + 22000.0);
        end
        expect_mbist(19'h00013, 19'h00001, "run accepted and busy, not refused");
        mbist_request();
        expect_mbist(19'h00011, 19'h00011, "second request while the run is busy");
        configure(0);
        #(started_ns + 25607.0 * period_ns + 1500.0 - $realtime);
        step = "frame during memory_init";
        play_checked(0, 1, "frame started during memory_init");
        mbist_status(result);
        if (result[4:0] !== 5'b10110 || result[18:5] !== 14'd0)
            fail($sformatf("MBIST status 0x%05h, expected done, pass and the refusal", result));
        expect_register(STATUS, 16'h1 << INIT_DONE, 16'h1 << INIT_DONE, "memory_init done after MBIST");
        expect_register(CONTROL, 16'h1 << STEER_VALID, 16'h0000, "MBIST clears the steering-valid mark");
        step = "frame after MBIST";
        play_checked(1, 1, "first frame after MBIST");

        step = "MBIST while enabled";
        mbist_request();
        expect_mbist(19'h00013, 19'h00012, "request while enabled");

        // refused while the solver sweeps, even with the frame input disabled
        step = "MBIST while the solver sweeps";
        play_checked(2, 1, "frame with the solver on");
        write_register(CONTROL, 16'h0000);
        read_register(STATUS, data);
        if (!data[SOLVER_BUSY])
            fail("the solver is not sweeping after the frame");
        mbist_request();
        expect_mbist(19'h00011, 19'h00010, "request while the solver sweeps");
        wait_sweep_end();

        // an injected stuck bit in the gain macro
        step = "MBIST with a fault";
        gain_macro_fault = 1'b1;
        mbist_run(result);
        gain_macro_fault = 1'b0;
        if (result[4:0] !== 5'b01010 || result[18:5] !== 14'(1 << GAIN_MACRO))
            fail($sformatf("MBIST status 0x%05h, expected fail in macro %0d only", result, GAIN_MACRO));
        wait_init("failed MBIST");
        expect_errors(16'h1 << MBIST_FAIL, "MBIST failure");
        expect_status_pin(1'b0, 1'b1, "MBIST failure");

        // one stuck bit in each of the ten 512x64 macros
        step = "MBIST with a fault in every 512x64 macro";
        fault_512x64 = 1'b1;
        mbist_run(result);
        fault_512x64 = 1'b0;
        if (result[4:0] !== 5'b01010 || result[18:5] !== MACROS_512X64)
            fail($sformatf("MBIST status 0x%05h, expected fail in macros 0 to 9 only", result));
        wait_init("second failed MBIST");

        // Test-Logic-Reset after a run starts nothing
        step = "Test-Logic-Reset after MBIST";
        u_tap.reset(5);
        u_tap.idle(50);
        expect_mbist(19'h7FFFF, {MACROS_512X64, 5'b01010}, "status after Test-Logic-Reset");
        expect_register(STATUS, 16'h1 << MBIST_ACTIVE, 16'h0000, "no run after Test-Logic-Reset");
        clear_errors();
        expect_status_pin(1'b0, 1'b0, "errors cleared");

        step = "frame after the failed run";
        write_register(CONTROL, 16'h1 << ENABLE);
        play_checked(3, 1, "first frame after the failed run");
    endtask

    // RING AROUND RST_N
    // rst_n is held low for 300 ns and released 30 ns after a ring_clk rise
    // (edge 0). The ring's release synchronizer takes edges 1 and 2, so the
    // ring first samples ring_sel at edge 3 and can begin a transaction at
    // edge 4. A transaction whose slot 0 comes at edge 2 must be ignored whole.
    localparam int EARLY_SLOT_EDGE = 2;
    localparam int FIRST_SLOT_EDGE = 4;

    task automatic release_after_ring_edge();
        @(posedge ring_clk);
        #(30.0);
        rst_n = 1'b0;
        repeat (3) @(posedge ring_clk);
        #(30.0);
        rst_n = 1'b1;
        forget_writes();
    endtask

    // Slot 0 comes at the given ring_clk rise after the release.
    task automatic wait_slot_edge(input int edge_number);
        repeat (edge_number - 1) @(posedge ring_clk);
    endtask

    task automatic framed_early(input bit write, input logic [6:0] address, input logic [2:0] spare,
                                input logic [15:0] value, output logic [15:0] data, output logic [63:0] seen);
        string slots;
        release_after_ring_edge();
        wait_slot_edge(EARLY_SLOT_EDGE);
        u_ring.transfer_held(write, address, spare, value, 1, seen);
        for (int i = 0; i < 16; i++)
            data[15 - i] = seen[11 + i];
        slots = "";
        for (int slot = 0; slot < 28; slot++)
            slots = {slots, seen[slot] ? "1" : "0"};
        $display("%s: ring_do in slots 0 to 27 %s", step, slots);
    endtask

    task automatic run_ring_reset();
        logic [15:0] data;
        logic [63:0] seen;
        open_case("ring_reset", "");
        power_on();

        step = "write to 0x50 before the ring leaves reset";
        framed_early(1'b1, 7'h50, 3'b100, 16'h0004, data, seen);
        if (seen != 64'd0)
            fail("ring_do driven during a write");
        wait_init(step);
        expect_register(ALPHA_Y_SHIFT, 16'hFFFF, 16'h0004, "ALPHA_Y_SHIFT after the early write");
        expect_register(ALPHA_N_SHIFT, 16'hFFFF, 16'h0006, "ALPHA_N_SHIFT after the early write");

        // An ignored read leaves ring_do low, and a read that was taken
        // must return the whole value.
        step = "read of ID before the ring leaves reset";
        framed_early(1'b0, ID, 3'b000, 16'h0000, data, seen);
        if (data !== ID_VALUE && seen != 64'd0)
            fail($sformatf("early read of ID returned 0x%04h", data));
        wait_init(step);
        check_reset_values();

        step = "write to ALPHA_N_SHIFT before the ring leaves reset";
        framed_early(1'b1, ALPHA_N_SHIFT, 3'b100, 16'h0009, data, seen);
        if (seen != 64'd0)
            fail("ring_do driven during a write");
        wait_init(step);
        expect_register(ALPHA_N_SHIFT, 16'hFFFF, 16'h0006, "ALPHA_N_SHIFT after the early write");
        write_register(ALPHA_N_SHIFT, 16'h0009);
        expect_register(ALPHA_N_SHIFT, 16'hFFFF, 16'h0009, "ALPHA_N_SHIFT written after the early one");

        step = "read of ID at edge 5";
        release_after_ring_edge();
        wait_slot_edge(5);
        expect_register(ID, 16'hFFFF, ID_VALUE, "ID read from edge 5");

        step = "read of ID at the first edge";
        release_after_ring_edge();
        wait_slot_edge(FIRST_SLOT_EDGE);
        expect_register(ID, 16'hFFFF, ID_VALUE, "ID read from the first edge");

        step = "write to ALPHA_Y_SHIFT at the first edge";
        release_after_ring_edge();
        wait_slot_edge(FIRST_SLOT_EDGE);
        write_register(ALPHA_Y_SHIFT, 16'h0007);
        expect_not_refused(step);
        expect_register(ALPHA_Y_SHIFT, 16'hFFFF, 16'h0007, "ALPHA_Y_SHIFT written from the first edge");

        step = "frame after the ring accesses";
        wait_init(step);
        play_checked(0, 1, "frame after the ring accesses");
    endtask

    // STEERING REPLACEMENT
    // The mark is changed at word 1024 of the frame before the one that the
    // case gives the new value, half a hop clear of either frame start.
    localparam int MARK_WORD = 1024;
    localparam real HOP_NS = 500000.0;
    localparam string REPLACEMENT_FILE = "tests/cases/bench/steering/steering_replacement.hex";

    // Wait for a word of the frame that is counted as frame_number at the pins.
    task automatic wait_frame_word(input int frame_number, input int index);
        while (rx_frame_count < frame_number || (rx_frame_count == frame_number && u_rx.word_in_frame < index))
            @(posedge rx_clk);
    endtask

    // The mark clears at the next frame start, and the last sweep that
    // reads the vectors ends a few cycles after that start, because it
    // follows its own frame's updates. The wait must therefore end within
    // one hop of the clearing write and after that frame start.
    task automatic replace_steering(input int frames_before, input int cleared, input int marked);
        logic [15:0] data;
        real written_ns;
        int polls;
        wait_frame_word(frames_before + cleared, MARK_WORD);
        step = "mark cleared";
        write_register(CONTROL, 16'h1 << ENABLE);
        written_ns = $realtime;
        polls = 0;
        do begin
            read_register(STATUS, data);
            polls++;
        end while ((data[STEER_VALID_IN_USE] || data[SOLVER_BUSY]) && $realtime < written_ns + HOP_NS);
        if (data[STEER_VALID_IN_USE] || data[SOLVER_BUSY])
            fail($sformatf("STATUS 0x%04h after %0d reads in the hop after the mark was cleared", data, polls));
        else if (rx_frame_count <= frames_before + cleared)
            fail("STATUS shows the mark clear before the next frame start");
        else
            $display("mark clear and solver idle after %0d reads, %0.1f us after the write, %0.1f us after the frame start",
                     polls, ($realtime - written_ns) / 1000.0, ($realtime - rx_frame_first_ns) / 1000.0);

        step = "second steering load";
        require_file(REPLACEMENT_FILE);
        $readmemh(REPLACEMENT_FILE, steering);
        load_steering_rows();
        if (rx_frame_count > frames_before + marked
                || (rx_frame_count == frames_before + marked && u_rx.word_in_frame >= MARK_WORD))
            fail("the load ended after the mark had to be set");

        step = "mark set";
        wait_frame_word(frames_before + marked, MARK_WORD);
        write_register(CONTROL, (16'h1 << ENABLE) | (16'h1 << STEER_VALID));
    endtask

    task automatic run_steering();
        int frames_before;
        int cleared;
        int marked;
        open_case("steering", "");
        open_steering("steering");
        power_on();
        clear_steering();
        step = "first steering load";
        load_steering_rows();
        configure(0);

        // segments at which the mark goes to 0 and back to 1
        cleared = 0;
        marked = 0;
        for (int s = 1; s < segment_count; s++)
            if (config_value(s, 1)[0] != config_value(s - 1, 1)[0]) begin
                if (config_value(s, 1)[0])
                    marked = s;
                else
                    cleared = s;
            end
        if (cleared == 0 || marked <= cleared)
            fail("the case does not clear and set the mark");

        step = "frames";
        expect_segments(0, segment_count);
        frames_before = rx_frame_count;
        fork
            for (int s = 0; s < segment_count; s++)
                u_rx.play(stimulus_first(s), stimulus_count(s));
            replace_steering(frames_before, cleared, marked);
        join
        wait_output(50.0);
        judge_output("steering replacement");
        step = "registers";
        expect_register(STATUS, 16'h1 << STEER_VALID_IN_USE, 16'h1 << STEER_VALID_IN_USE, "mark in use");
        expect_errors(16'h0000, "no errors");
    endtask

    // RUN SELECTION
    initial begin
        void'($value$plusargs("test=%s", test));
        forget_writes();
        $display("test %s, clk_core %0.3f ns, rx_clk %0.6f ns", test, period_ns, rx_period_ns);
        case (test)
            "workload":   run_workload(1'b1);
            "pacing":     run_workload(1'b0);
            "levels":     run_levels();
            "errors":     run_errors();
            "truncation": run_truncation();
            "resets":     run_resets();
            "control":    run_control();
            "mbist":      run_mbist();
            "slots":      run_slots();
            "settings":   run_settings();
            "ring_reset": run_ring_reset();
            "steering":   run_steering();
            default:      fail({"no run named ", test});
        endcase
        finish();
    end

endmodule
