    // FAULTS AND RESULTS
    // A stuck-at-1 bit in macro 0 is found early in group 0, and one in macro
    // 13 in the last element of group 4, so an aborted run has a nonzero fail
    // map and every run that ends has a failing result.
    localparam integer EARLY_FAULT_ADDRESS = 10;
    localparam integer LATE_FAULT_ADDRESS = 505;
    localparam [18:0] RESULT_FULL = {14'h2001, 5'b01010};
    localparam [18:0] RESULT_LAST_GROUP = {14'h2000, 5'b01010};
    localparam [18:0] REFUSED = 19'h00010;
    localparam [15:0] ERROR_MBIST_FAIL = 16'h0040;

    localparam [2:0] PHASE_RUN = 3'd2;
    localparam integer PHASES = 171;
    localparam real FIRST_LEAD = 0.005;
    localparam real LEAD_STEP = 0.05;
    localparam integer MID_RUN_EDGES = 600;
    localparam integer LAST_READS_FROM = 500;

    reg [18:0] status_value;
    reg tdo_bit;
    reg [15:0] value;
    real lead;
    real lead_max;
    integer phase_step;
    integer phase_first;
    integer phase_stride;
    integer unused_edges;

    task set_faults;
        begin
            big[0].ram.macro.i_SRAM_1P_behavioral_bm_bist.fault_addr = EARLY_FAULT_ADDRESS;
            big[0].ram.macro.i_SRAM_1P_behavioral_bm_bist.fault_bit = 3;
            big[0].ram.macro.i_SRAM_1P_behavioral_bm_bist.fault_value = 1;
            big[0].ram.macro.i_SRAM_1P_behavioral_bm_bist.fault_on = 1'b1;
            steer[2].ram.macro.i_SRAM_1P_behavioral_bm_bist.fault_addr = LATE_FAULT_ADDRESS;
            steer[2].ram.macro.i_SRAM_1P_behavioral_bm_bist.fault_bit = 17;
            steer[2].ram.macro.i_SRAM_1P_behavioral_bm_bist.fault_value = 1;
            steer[2].ram.macro.i_SRAM_1P_behavioral_bm_bist.fault_on = 1'b1;
        end
    endtask

    // STEPS
    task wait_core_idle;
        integer wait_edges;
        begin
            wait_edges = 0;
            @(posedge clk);
            while ((init_busy !== 1'b0 || control.mbist_active !== 1'b0 || init_start !== 1'b0) && wait_edges < 2000) begin
                @(posedge clk);
                wait_edges = wait_edges + 1;
            end
            check_value("core idle after a case", wait_edges < 2000, 1);
            repeat (4) @(posedge clk);
        end
    endtask

    // Returns just after the edge that puts the controller in RUN.
    task start_run;
        integer wait_edges;
        begin
            request_mbist;
            wait_edges = 0;
            @(posedge clk);
            while (controller.phase !== PHASE_RUN && wait_edges < 200) begin
                @(posedge clk);
                wait_edges = wait_edges + 1;
            end
            check_value("run started", controller.phase, PHASE_RUN);
        end
    endtask

    // The sequence counters are moved on to the last group, from its first
    // element or from its last reads. A march of the group leaves every cell
    // at 0, which the last element reads back.
    task skip_to_last_group;
        begin
            #1;
            controller.group = 3'd4;
            controller.address = 9'd0;
        end
    endtask

    task skip_to_last_reads;
        begin
            #1;
            controller.group = 3'd4;
            controller.element = 3'd5;
            controller.address = LAST_READS_FROM;
        end
    endtask

    // Counts the edges from the one just passed to the one that raises done.
    task wait_done;
        output integer edges;
        begin
            edges = 0;
            while (mbist_done !== 1'b1 && edges < 40000) begin
                @(posedge clk);
                edges = edges + 1;
                #0.05;
            end
        end
    endtask

    // The status is read once its latest value has crossed to the TAP.
    task read_results;
        output [18:0] status;
        output [15:0] errors;
        begin
            wait_core_idle;
            @(posedge tck);
            while (status_req !== status_ack || mbist_status !== control.status_value) begin
                @(posedge tck);
            end
            read_mbist_status(status);
            ring_read_register(ADDR_ERRORS, errors);
        end
    endtask

    task clear_errors;
        begin
            ring_write_register(ADDR_CONTROL, {14'd0, control.steer_valid_staging, 1'b0} | 16'h0004);
        end
    endtask

    task set_lead;
        input integer step;
        begin
            lead = FIRST_LEAD + LEAD_STEP * step;
        end
    endtask

    // COMPLETE RUN
    task test_complete_run;
        integer edges;
        begin
            $display("TEST complete_run");
            start_run;
            repeat (MID_RUN_EDGES) @(posedge clk);
            check_value("fail map at the mid-run abort point", mbist_fail_map, 14'h0001);
            wait_done(edges);
            read_results(status_value, value);
            check_value("MBIST_STATUS after a complete run", status_value, RESULT_FULL);
            check_value("ERRORS after a complete run", value, ERROR_MBIST_FAIL);
            clear_errors;
        end
    endtask

    // ABORT IN MID-RUN
    task test_mid_run;
        integer aborts;
        begin
            $display("TEST mid_run");
            aborts = 0;
            for (phase_step = phase_first; phase_step < PHASES; phase_step = phase_step + phase_stride) begin
                set_lead(phase_step);
                if (lead <= lead_max) begin
                    start_run;
                    core_soft_reset(MID_RUN_EDGES, lead);
                    read_results(status_value, value);
                    check_value("MBIST_STATUS after a mid-run abort", status_value, 19'd0);
                    check_value("ERRORS after a mid-run abort", value, 16'd0);
                    if (status_value === 19'd0 && value === 16'd0) begin
                        aborts = aborts + 1;
                    end else begin
                        $display("  lead %.3f ns: MBIST_STATUS %h, ERRORS %h", lead, status_value, value);
                    end
                    if (value !== 16'd0) begin
                        clear_errors;
                    end
                end
            end
            $display("mid_run: %0d aborts read back as aborts", aborts);
        end
    endtask

    // ABORT AGAINST THE END OF THE RUN
    // The early branch falls lead ns before the edge that raises done (offset
    // 0) or one of the three after it. The sweep goes in order of reset time,
    // so once the run's true result has been seen no abort may follow.
    task test_run_end;
        integer done_edges;
        integer offset;
        integer aborts;
        integer results;
        integer mixtures;
        reg result_seen;
        begin
            $display("TEST run_end");
            start_run;
            skip_to_last_group;
            wait_done(done_edges);
            read_results(status_value, value);
            check_value("MBIST_STATUS after a last-group run", status_value, RESULT_LAST_GROUP);
            clear_errors;

            start_run;
            skip_to_last_reads;
            wait_done(done_edges);
            $display("done rises %0d edges after the last reads begin", done_edges);
            read_results(status_value, value);
            check_value("MBIST_STATUS after the last reads", status_value, RESULT_LAST_GROUP);
            check_value("ERRORS after the last reads", value, ERROR_MBIST_FAIL);
            clear_errors;

            aborts = 0;
            results = 0;
            mixtures = 0;
            result_seen = 1'b0;
            for (offset = 0; offset < 4; offset = offset + 1) begin
                for (phase_step = PHASES - 1 - phase_first; phase_step >= 0; phase_step = phase_step - phase_stride) begin
                    set_lead(phase_step);
                    if (lead <= lead_max) begin
                        start_run;
                        skip_to_last_reads;
                        core_soft_reset(done_edges + offset, lead);
                        read_results(status_value, value);
                        checks = checks + 1;
                        if (status_value === 19'd0 && value === 16'd0) begin
                            aborts = aborts + 1;
                            if (result_seen) begin
                                failures = failures + 1;
                                $display("CHECK FAIL abort after a later reset kept the result: offset %0d, lead %.3f ns",
                                         offset, lead);
                            end
                        end else if (status_value === RESULT_LAST_GROUP && value === ERROR_MBIST_FAIL) begin
                            results = results + 1;
                            result_seen = 1'b1;
                        end else begin
                            mixtures = mixtures + 1;
                            failures = failures + 1;
                            $display("CHECK FAIL run end against reset: offset %0d, lead %.3f ns, MBIST_STATUS %h, ERRORS %h",
                                     offset, lead, status_value, value);
                        end
                        if (value !== 16'd0) begin
                            clear_errors;
                        end
                    end
                end
            end
            $display("run_end: %0d aborts, %0d true results, %0d mixtures", aborts, results, mixtures);
            checks = checks + 1;
            if (aborts == 0 || results == 0) begin
                failures = failures + 1;
                $display("CHECK FAIL run end sweep saw only one outcome");
            end
        end
    endtask

    // ACCEPTANCE GATE
    // A run with the late fault leaves the previous results, then the
    // steering vectors are marked valid in both copies.
    task prepare_gate;
        begin
            start_run;
            skip_to_last_reads;
            wait_done(unused_edges);
            read_results(status_value, value);
            check_value("MBIST_STATUS before a blocked request", status_value, RESULT_LAST_GROUP);
            ring_write_register(ADDR_CONTROL, 16'h0006);
            @(negedge clk);
            frame_start = 1'b1;
            @(negedge clk);
            frame_start = 1'b0;
            @(negedge clk);
            frame_end = 1'b1;
            @(negedge clk);
            frame_end = 1'b0;
            check_value("cfg_steer_valid before a blocked request", cfg_steer_valid, 1);
        end
    endtask

    // The request is seen at the second core edge after the first one that
    // follows its toggle. The busy flag that blocks it is cleared by the early
    // branch lead ns before that edge.
    task test_gate;
        integer starts_before;
        integer runs_before;
        integer acks_before;
        integer flag;
        integer refusals;
        begin
            $display("TEST gate");
            // A march of the last group fills its macros first.
            start_run;
            skip_to_last_group;
            wait_done(unused_edges);
            prepare_gate;

            refusals = 0;
            for (phase_step = phase_first; phase_step < PHASES; phase_step = phase_step + phase_stride) begin
                set_lead(phase_step);
                if (lead <= lead_max) begin
                    // The blocking flag takes each unit in turn.
                    flag = phase_step % 3;
                    starts_before = start_pulses;
                    runs_before = controller_runs;
                    acks_before = mbist_acks;
                    busy_hold[flag] = 1'b1;
                    repeat (2) @(posedge clk);
                    fork
                        request_mbist;
                        begin
                            @(mbist_req);
                            @(posedge clk);
                            core_soft_reset(2, lead);
                        end
                    join
                    read_results(status_value, value);
                    check_value("no mbist_start from a blocked request", start_pulses, starts_before);
                    check_value("controller stays idle", controller_runs, runs_before);
                    check_value("one acknowledge per request", mbist_acks, acks_before + 1);
                    check_value("MBIST_STATUS after a blocked request", status_value, RESULT_LAST_GROUP | REFUSED);
                    check_value("ERRORS after a blocked request", value, 16'd0);
                    check_value("cfg_steer_valid after a blocked request", cfg_steer_valid, 1);
                    ring_read_register(ADDR_CONTROL, value);
                    check_value("CONTROL after a blocked request", value, 16'h0002);
                    if (start_pulses == starts_before && status_value === (RESULT_LAST_GROUP | REFUSED) &&
                        value === 16'h0002 && cfg_steer_valid === 1'b1) begin
                        refusals = refusals + 1;
                    end else begin
                        $display("  lead %.3f ns, busy flag %0d: MBIST_STATUS %h, CONTROL %h", lead, flag, status_value, value);
                        prepare_gate;
                    end
                end
            end
            $display("gate: %0d requests refused with the results kept", refusals);
        end
    endtask

    // SEQUENCE
    // +full, +mid, +end and +gate pick the parts to run, all of them by default.
    reg run_all;

    initial begin
        $timeformat(-9, 3, " ns", 1);
        run_all = !$test$plusargs("full") && !$test$plusargs("mid") && !$test$plusargs("end") && !$test$plusargs("gate");
        if (!$value$plusargs("lead_max=%f", lead_max)) begin
            lead_max = 10.0;
        end
        if (!$value$plusargs("phase_first=%d", phase_first)) begin
            phase_first = 0;
        end
        if (!$value$plusargs("phase_stride=%d", phase_stride)) begin
            phase_stride = 1;
        end
        #1;
        set_faults;
        tap_tms = 1'b1;
        #(250.0);
        por_n = 1'b1;
        @(posedge clk);
        #0.2;
        core_reset_n = 1'b1;
        repeat (6) @(posedge tck);
        tap_step(1'b0, 1'b0, tdo_bit);
        wait_core_idle;

        if (run_all || $test$plusargs("full")) begin
            test_complete_run;
        end
        if (run_all || $test$plusargs("mid")) begin
            test_mid_run;
        end
        if (run_all || $test$plusargs("end")) begin
            test_run_end;
        end
        if (run_all || $test$plusargs("gate")) begin
            test_gate;
        end

        $display("checks %0d, failures %0d", checks, failures);
        if (failures == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end
