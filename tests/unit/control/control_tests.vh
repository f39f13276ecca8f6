    reg [15:0] value;
    reg [31:0] dr_value;
    reg [3:0] ir_value;
    reg [18:0] mbist_value;
    reg tdo_bit;
    integer k;
    integer seed;
    integer mbist_acks = 0;

    always @(mbist_ack) begin
        if (rst_core_por_n === 1'b1) begin
            mbist_acks = mbist_acks + 1;
        end
    end

    task end_mbist_now;
        begin
            @(negedge clk_core_pad);
            force_end = 1'b1;
            @(negedge clk_core_pad);
            force_end = 1'b0;
        end
    endtask

    task wait_mbist_finished;
        begin
            while (control.mbist_active !== 1'b0 || init_busy !== 1'b0 || init_start !== 1'b0) begin
                @(posedge clk_core_pad);
            end
            core_cycles(4);
        end
    endtask

    task expect_reset_configuration;
        begin
            check_value("cfg_enable reset", cfg_enable, 0);
            check_value("cfg_steer_valid reset", cfg_steer_valid, 0);
            check_value("cfg_alpha_y_shift reset", cfg_alpha_y_shift, 4);
            check_value("cfg_alpha_n_shift reset", cfg_alpha_n_shift, 6);
            check_value("cfg_load_rel_shift reset", cfg_load_rel_shift, 6);
            check_value("cfg_load_abs reset", cfg_load_abs, 16'h0100);
            check_value("cfg_dhrd_floor reset", cfg_dhrd_floor, 16'h0010);
            check_value("cfg_gain_min reset", cfg_gain_min, 15'h1000);
            check_value("cfg_gate_threshold reset", cfg_gate_threshold, 16'h8000);
        end
    endtask

    // POWER-UP RESET AND FIRST ACCESS
    task test_power_up;
        begin
            $display("TEST power_up");
            rst_n_pad = 1'b0;
            #(1.0);
            watch_unknown = 1'b1;
            chip_reset(RESET_MIN_NS);
            wait_ring_released;
            ring_read_register(ADDR_ID, value);
            check_value("ID in first access after rst_n", value, 16'hBF01);
            ring_read_register(ADDR_CONTROL, value);
            check_value("CONTROL after rst_n", value, 0);
            ring_read_register(ADDR_RING_STATUS, value);
            check_value("RING_STATUS after rst_n", value, 0);
            check("outputs known after rst_n", outputs_known);
            ring_read_register(ADDR_STATUS, value);
            check_value("STATUS init_done after rst_n", value, 16'h0004);
            check_value("no init_start after rst_n", init_starts, 0);
            expect_reset_configuration;
        end
    endtask

    // REGISTER ACCESS
    reg [15:0] written [0:6];
    reg [15:0] field_mask [0:6];

    task test_registers;
        integer i;
        begin
            $display("TEST registers");
            field_mask[0] = 16'h000F;
            field_mask[1] = 16'h000F;
            field_mask[2] = 16'h000F;
            field_mask[3] = 16'hFFFF;
            field_mask[4] = 16'hFFFF;
            field_mask[5] = 16'h7FFF;
            field_mask[6] = 16'hFFFF;
            ring_read_register(7'h20, value);
            check_value("ALPHA_Y_SHIFT reset", value, 4);
            ring_read_register(7'h21, value);
            check_value("ALPHA_N_SHIFT reset", value, 6);
            ring_read_register(7'h22, value);
            check_value("LOAD_REL_SHIFT reset", value, 6);
            ring_read_register(7'h23, value);
            check_value("LOAD_ABS reset", value, 16'h0100);
            ring_read_register(7'h24, value);
            check_value("DHRD_FLOOR reset", value, 16'h0010);
            ring_read_register(7'h25, value);
            check_value("GAIN_MIN reset", value, 16'h1000);
            ring_read_register(7'h26, value);
            check_value("GATE_THRESHOLD reset", value, 16'h8000);

            // Odd values differ from every reset value and from 0.
            for (i = 0; i < 7; i = i + 1) begin
                written[i] = ($random(seed) | 1) & field_mask[i];
                ring_write_register(7'h20 + i, written[i] | ~field_mask[i]);
            end
            for (i = 0; i < 7; i = i + 1) begin
                ring_read_register(7'h20 + i, value);
                check_value("configuration read back", value, written[i]);
            end
            expect_reset_configuration;

            core_pulse(0);
            core_cycles(2);
            check_value("cfg_alpha_y_shift at frame start", cfg_alpha_y_shift, written[0]);
            check_value("cfg_alpha_n_shift at frame start", cfg_alpha_n_shift, written[1]);
            check_value("cfg_load_rel_shift at frame start", cfg_load_rel_shift, written[2]);
            check_value("cfg_load_abs at frame start", cfg_load_abs, written[3]);
            check_value("cfg_dhrd_floor at frame start", cfg_dhrd_floor, written[4]);
            check_value("cfg_gain_min at frame start", cfg_gain_min, written[5]);
            check_value("cfg_gate_threshold at frame start", cfg_gate_threshold, written[6]);
            core_pulse(1);

            ring_read_register(7'h17, value);
            check_value("unmapped core address", value, 0);
            ring_read_register(7'h05, value);
            check_value("unmapped ring address", value, 0);

            perf_bin_cycles = 16'd181;
            perf_sweep_cycles = 16'd46336;
            core_pulse(5);
            core_pulse(5);
            core_pulse(5);
            ring_read_register(ADDR_FALLBACK_COUNT, value);
            check_value("FALLBACK_COUNT", value, 3);
            ring_read_register(ADDR_SOLVER_BIN_MAX, value);
            check_value("SOLVER_BIN_MAX", value, 181);
            ring_read_register(ADDR_SOLVER_SWEEP_MAX, value);
            check_value("SOLVER_SWEEP_MAX", value, 46336);
            ring_read_register(ADDR_FRAME_COUNT, value);
            check_value("FRAME_COUNT", value, 1);
        end
    endtask

    // ENABLE, SHADOWS AND READY
    task test_enable;
        begin
            $display("TEST enable");
            ring_write_register(ADDR_CONTROL, 16'h0003);
            core_cycles(3);
            check_value("accept_enable after enable", accept_enable, 1);
            check_value("cfg_enable waits for a frame", cfg_enable, 0);
            locked = 1'b1;
            core_pulse(0);
            core_cycles(3);
            check_value("cfg_enable at frame start", cfg_enable, 1);
            check_value("cfg_steer_valid at frame start", cfg_steer_valid, 1);
            check_value("status ready", status_ready, 1);
            ring_read_register(ADDR_STATUS, value);
            check_value("STATUS ready", value, 16'h007D);

            ring_write_register(ADDR_CONTROL, 16'h0002);
            core_cycles(3);
            check_value("disable waits for the frame end", cfg_enable, 1);
            check_value("accept_enable falls at once", accept_enable, 0);
            core_pulse(1);
            core_cycles(3);
            check_value("disable at frame end", cfg_enable, 0);
            check_value("ready falls", status_ready, 0);
        end
    endtask

    // STICKY ERRORS
    task test_errors;
        begin
            $display("TEST errors");
            ring_read_register(ADDR_ERRORS, value);
            check_value("ERRORS clear", value, 0);
            // One event at a time, in bit order.
            core_pulse(4);
            ring_read_register(ADDR_ERRORS, value);
            check_value("ERRORS rx_overflow", value, 16'h0001);
            core_pulse(3);
            ring_read_register(ADDR_ERRORS, value);
            check_value("ERRORS frame_early", value, 16'h0003);
            core_pulse(2);
            ring_read_register(ADDR_ERRORS, value);
            check_value("ERRORS frame_cut", value, 16'h0007);
            core_pulse(6);
            ring_read_register(ADDR_ERRORS, value);
            check_value("ERRORS frame_long", value, 16'h000F);
            core_pulse(7);
            ring_read_register(ADDR_ERRORS, value);
            check_value("ERRORS frame_late", value, 16'h001F);
            core_pulse(8);
            ring_read_register(ADDR_ERRORS, value);
            check_value("ERRORS frame_lost", value, 16'h003F);
            check_value("status error pin", status_error, 1);
            ring_write_register(ADDR_CONTROL, 16'h0006);
            ring_read_register(ADDR_ERRORS, value);
            check_value("ERRORS after clear", value, 0);
            ring_read_register(ADDR_CONTROL, value);
            check_value("CONTROL after clear", value, 16'h0002);
            check_value("status error pin after clear", status_error, 0);
        end
    endtask

    // SOFT RESETS AND REFUSAL
    task test_soft_resets;
        integer starts_before;
        begin
            $display("TEST soft_resets");
            starts_before = init_passes;
            ring_write_register(ADDR_RESET, 16'h0001);
            core_cycles(4);
            check_value("rx soft reset holds rx", rst_rx_n, 0);
            check_value("rx soft reset holds the FIFO read side", rst_rx_core_n, 0);
            check_value("rx soft reset leaves the core", rst_core_n, 1);
            ring_read_register(7'h20, value);
            check_value("core access during rx soft reset", value, written[0]);
            ring_write_register(ADDR_RESET, 16'h0000);
            core_cycles(8);
            check_value("rx released", rst_rx_n & rst_rx_core_n, 1);
            check_value("rx soft reset starts no init", init_passes, starts_before);

            ring_write_register(ADDR_RESET, 16'h0002);
            core_cycles(4);
            check_value("core soft reset", rst_core_n, 0);
            check_value("core soft reset keeps por", rst_core_por_n, 1);
            check_value("core soft reset leaves rx", rst_rx_n, 1);
            ring_read_register(7'h20, value);
            check_value("read refused in core soft reset", value, 0);
            ring_read_register(ADDR_RING_STATUS, value);
            check_value("RING_STATUS refused, in reset", value, 16'h0003);
            ring_write_register(7'h21, 16'h000F);
            ring_read_register(ADDR_RESET, value);
            check_value("RESET read back", value, 16'h0002);
            ring_write_register(ADDR_RESET, 16'h0000);
            ring_read_register(7'h21, value);
            check_value("first access after core soft reset", value, written[1]);
            ring_read_register(ADDR_RING_STATUS, value);
            check_value("RING_STATUS after reset", value, 16'h0000);
            ring_read_register(ADDR_ERRORS, value);
            check_value("refusal is a sticky error", value, 16'h0080);
            check_value("core soft reset runs init", init_passes, starts_before + 1);
            ring_read_register(ADDR_STATUS, value);
            check_value("STATUS init_done after core soft reset", value[2], 1);
            ring_write_register(ADDR_CONTROL, 16'h0006);
            ring_read_register(ADDR_ERRORS, value);
            check_value("ERRORS after clear", value, 0);
        end
    endtask

    // STEERING WINDOW
    task test_steering;
        integer writes_before;
        begin
            $display("TEST steering");
            writes_before = steer_writes;
            ring_write_register(ADDR_STEER_ADDR, {5'd0, 2'd2, 9'd510});
            ring_write_register(ADDR_STEER_DATA_LO, 16'h1234);
            steer_delay = 5;
            ring_write_register(ADDR_STEER_DATA_HI, 16'hABCD);
            check_value("steering write count", steer_writes, writes_before + 1);
            check_value("steering address", steer_last_addr, 510);
            check_value("steering macro", steer_last_macro, 2);
            check_value("steering data", steer_last_data, 32'hABCD1234);
            ring_write_register(ADDR_STEER_DATA_LO, 16'h5678);
            steer_delay = 0;
            ring_write_register(ADDR_STEER_DATA_HI, 16'h9ABC);
            check_value("steering address increments", steer_last_addr, 511);
            check_value("steering data 2", steer_last_data, 32'h9ABC5678);
            ring_write_register(ADDR_STEER_DATA_HI, 16'h0F0F);
            check_value("steering address wraps", steer_last_addr, 0);
            check_value("steering macro kept", steer_last_macro, 2);
            ring_read_register(ADDR_STEER_ADDR, value);
            check_value("STEER_ADDR after three writes", value, {5'd0, 2'd2, 9'd1});
            ring_read_register(ADDR_STEER_DATA_LO, value);
            check_value("STEER_DATA_LO read back", value, 16'h5678);
            check_value("steering write count 3", steer_writes, writes_before + 3);
        end
    endtask

    // TAP
    task test_tap;
        integer i;
        begin
            $display("TEST tap");
            tap_reset;
            check_value("tdo disabled in idle", tap_tdo_enable, 0);
            tap_shift_dr(32, 32'd0, dr_value);
            check_value("IDCODE after Test-Logic-Reset", dr_value, 32'h1BF010FF);
            tap_shift_ir(4'b1111, ir_value);
            check_value("IR capture", ir_value, 4'b0001);
            tap_shift_dr(9, 32'h1B3, dr_value);
            check_value("BYPASS delay", dr_value[8:0], {8'hB3, 1'b0} & 9'h1FF);
            tap_shift_ir(4'b0101, ir_value);
            tap_shift_dr(5, 32'h16, dr_value);
            check_value("unused code is BYPASS", dr_value[4:0], 5'h0C);
            tap_shift_ir(4'b0001, ir_value);
            tap_shift_dr(32, 32'd0, dr_value);
            check_value("IDCODE selected", dr_value, 32'h1BF010FF);
        end
    endtask

    // MBIST START AND REFUSAL
    task test_mbist;
        integer starts_before;
        integer init_before;
        begin
            $display("TEST mbist");
            starts_before = mbist_starts;
            solver_busy = 1'b1;
            request_mbist;
            core_cycles(40);
            read_mbist_status(mbist_value);
            check_value("MBIST refused while solver busy", mbist_value, 19'h00010);
            check_value("no start while busy", mbist_starts, starts_before);
            solver_busy = 1'b0;

            ring_write_register(ADDR_CONTROL, 16'h0003);
            request_mbist;
            core_cycles(40);
            read_mbist_status(mbist_value);
            check_value("MBIST refused while enabled", mbist_value, 19'h00010);
            check_value("no start while enabled", mbist_starts, starts_before);
            ring_write_register(ADDR_CONTROL, 16'h0002);
            locked = 1'b1;
            core_pulse(0);
            core_pulse(1);
            check_value("steer valid before MBIST", cfg_steer_valid, 1);

            mbist_run_cycles = 4000;
            mbist_result = 14'd0;
            init_before = init_starts;
            request_mbist;
            core_cycles(20);
            check_value("MBIST accepted", mbist_starts, starts_before + 1);
            check_value("MBIST clears cfg_steer_valid", cfg_steer_valid, 0);
            check_value("no frames during MBIST", accept_enable, 0);
            ring_read_register(ADDR_CONTROL, value);
            check_value("MBIST clears CONTROL.steer_valid", value, 0);
            ring_write_register(ADDR_CONTROL, 16'h0002);
            ring_read_register(ADDR_CONTROL, value);
            check_value("steer_valid held off during MBIST", value, 0);
            read_mbist_status(mbist_value);
            check_value("MBIST busy", mbist_value, 19'h00001);
            ring_read_register(ADDR_STATUS, value);
            check_value("STATUS during MBIST", value, 16'h0088);
            ring_write_register(ADDR_STEER_DATA_HI, 16'h1111);
            ring_read_register(ADDR_ERRORS, value);
            check_value("steering write during MBIST refused", value, 16'h0080);
            wait_mbist_finished;
            check_value("init after MBIST", init_starts, init_before + 1);
            read_mbist_status(mbist_value);
            check_value("MBIST pass", mbist_value, 19'h00006);
            check_value("one start only", mbist_starts, starts_before + 1);

            mbist_run_cycles = 60;
            mbist_result = 14'h2041;
            request_mbist;
            wait_mbist_finished;
            core_cycles(100);
            read_mbist_status(mbist_value);
            check_value("MBIST fail map", mbist_value, {14'h2041, 5'b01010});
            ring_read_register(ADDR_ERRORS, value);
            check_value("MBIST fail is a sticky error", value, 16'h00C0);
            mbist_result = 14'd0;
            ring_write_register(ADDR_CONTROL, 16'h0004);
        end
    endtask

    // TEST-LOGIC-RESET AROUND AN MBIST START
    task test_tap_reset_handshake;
        integer starts_before;
        integer acks_before;
        integer gap;
        integer i;
        begin
            $display("TEST tap_reset_handshake");
            mbist_run_cycles = 30;
            starts_before = mbist_starts;
            tap_reset;
            tap_reset;
            core_cycles(100);
            check_value("Test-Logic-Reset after a run starts nothing", mbist_starts, starts_before);

            for (gap = 0; gap < 6; gap = gap + 1) begin
                starts_before = mbist_starts;
                acks_before = mbist_acks;
                tap_shift_ir(4'b1000, ir_value);
                tap_step(1'b1, 1'b0, tdo_bit);
                tap_step(1'b0, 1'b0, tdo_bit);
                tap_step(1'b0, 1'b0, tdo_bit);
                tap_step(1'b1, 1'b1, tdo_bit);
                tap_step(1'b1, 1'b0, tdo_bit);
                for (i = 0; i < gap; i = i + 1) begin
                    tap_step(1'b0, 1'b0, tdo_bit);
                end
                tap_reset;
                wait_mbist_finished;
                core_cycles(50);
                check_value("one start per request under Test-Logic-Reset", mbist_starts, starts_before + 1);
                check_value("one acknowledge per request", mbist_acks, acks_before + 1);
            end
        end
    endtask

    // CORE SOFT RESET AGAINST BOTH HANDSHAKES
    task test_core_reset_handshake;
        integer offset;
        integer acks_before;
        integer starts_before;
        begin
            $display("TEST core_reset_handshake");
            status_sends = 0;
            status_receives = 0;
            mbist_run_cycles = 100000;
            for (offset = 0; offset < 16; offset = offset + 1) begin
                request_mbist;
                core_cycles(30);
                fork
                    ring_write_register(ADDR_RESET, 16'h0002);
                    begin
                        wait (ring.slot == 5'd26);
                        core_cycles(offset);
                        end_mbist_now;
                    end
                join
                core_cycles(20);
                ring_write_register(ADDR_RESET, 16'h0000);
                wait_mbist_finished;
                repeat (10) @(posedge ring_clk_pad);
                check("status transfers match requests", status_sends == status_receives);
                check("status transfers carry the sent value", ~status_mismatch);
                check_value("TAP copy equals the core", tap.status_copy, mbist_status);
            end

            mbist_run_cycles = 30;
            for (offset = 0; offset < 12; offset = offset + 1) begin
                acks_before = mbist_acks;
                starts_before = mbist_starts;
                // The start toggles about 16 TCK edges into request_mbist and
                // the core soft reset rises 27 ring_clk edges into the write,
                // so the offsets put the reset from 6 edges before the start
                // to 5 edges after it.
                fork
                    ring_write_register(ADDR_RESET, 16'h0002);
                    begin
                        repeat (offset + 5) @(posedge ring_clk_pad);
                        request_mbist;
                    end
                join
                ring_write_register(ADDR_RESET, 16'h0000);
                wait_mbist_finished;
                repeat (10) @(posedge ring_clk_pad);
                check_value("one acknowledge per start under core soft reset", mbist_acks, acks_before + 1);
                check("at most one start under core soft reset", mbist_starts <= starts_before + 1);
                check("status transfers match requests", status_sends == status_receives);
            end
            ring_write_register(ADDR_CONTROL, 16'h0004);
        end
    endtask

    // RESETS AT MINIMUM LENGTH FROM A BUSY STATE
    task random_traffic;
        integer n;
        begin
            for (n = 0; n < 100 && !traffic_stop; n = n + 1) begin
                ring_write_register(7'h20 + ($random(seed) & 7), $random(seed));
                ring_read_register(7'h10 + ($random(seed) & 7), value);
            end
        end
    endtask

    task tap_traffic;
        integer n;
        begin
            for (n = 0; n < 100 && !traffic_stop; n = n + 1) begin
                tap_shift_dr(32, $random(seed), dr_value);
                request_mbist;
            end
        end
    endtask

    task test_reset_length;
        integer round;
        integer delay;
        begin
            $display("TEST reset_length");
            mbist_run_cycles = 30;
            for (round = 0; round < 8; round = round + 1) begin
                delay = 1000 + ($random(seed) & 32'h3FFF);
                if (round >= 4) begin
                    ring_write_register(ADDR_RESET, round[1:0]);
                end
                fork
                    random_traffic;
                    tap_traffic;
                    begin
                        #(delay);
                        rst_n_pad = 1'b0;
                        traffic_stop = 1'b1;
                        ring_sel = 1'b0;
                        ring_di = 1'b0;
                        tap_tms = 1'b1;
                        #(RESET_MIN_NS);
                        rst_n_pad = 1'b1;
                    end
                join
                traffic_stop = 1'b0;
                status_sends = 0;
                status_receives = 0;
                mbist_acks = 0;
                wait_ring_released;
                ring_read_register(7'h20, value);
                check_value("first access after rst_n", value, 4);
                ring_read_register(ADDR_RESET, value);
                check_value("soft resets cleared by rst_n", value, 0);
                ring_read_register(ADDR_ERRORS, value);
                check_value("errors cleared by rst_n", value, 0);
                expect_reset_configuration;
                check("outputs known after a short rst_n", outputs_known);
                tap_reset;
                tap_shift_dr(32, 32'd0, dr_value);
                check_value("IDCODE after rst_n", dr_value, 32'h1BF010FF);
                read_mbist_status(mbist_value);
                check_value("MBIST status after rst_n", mbist_value, 0);
                core_cycles(40);
                request_mbist;
                core_cycles(200);
                check_value("MBIST start handshake after rst_n", mbist_acks, 1);
                check("status transfers after rst_n", status_sends == status_receives);
                wait_mbist_finished;
            end
        end
    endtask

    // TEST MODE
    task test_test_mode;
        begin
            $display("TEST test_mode");
            test_mode = 1'b1;
            #(1.0);
            check_value("ring clock from clk_core", clk_ring, clk_core_pad);
            check_value("rx clock from clk_core", clk_rx, clk_core_pad);
            check_value("TAP stays on ring_clk", clk_tck, ring_clk_pad);
            rst_n_pad = 1'b0;
            #(1.0);
            check_value("core reset bypassed", rst_core_n, 0);
            check_value("ring reset bypassed", rst_ring_n, 0);
            rst_n_pad = 1'b1;
            #(1.0);
            check_value("core reset released at once", rst_core_n & rst_core_por_n & rst_rx_n & rst_rx_core_n & rst_ring_n, 1);
            test_mode = 1'b0;
            chip_reset(RESET_MIN_NS);
            repeat (3) @(posedge ring_clk_pad);
        end
    endtask

    initial begin
        $timeformat(-9, 1, " ns", 1);
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        test_power_up;
        test_registers;
        test_enable;
        test_errors;
        test_soft_resets;
        test_steering;
        test_tap;
        test_mbist;
        test_tap_reset_handshake;
        test_core_reset_handshake;
        test_reset_length;
        test_test_mode;
        $display("checks %0d, failures %0d", checks, failures);
        if (failures == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end
