`timescale 1ns/1ps

module netlist_tb;

    // CLOCKS
    localparam real CORE_PERIOD_NS = 8.510;
    localparam real RING_PERIOD_NS = 100.0;

    reg clk_core = 1'b0;
    reg ring_clk = 1'b0;

    initial begin
        #1.37;
        forever #(CORE_PERIOD_NS / 2.0) clk_core = ~clk_core;
    end

    initial begin
        #33.3;
        forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
    end

    // PADS
    // The west port and the ring stay idle. Every MBIST step goes through the TAP.
    reg         rst_n = 1'b0;
    wire        tx_clk;
    wire        tx_frame;
    wire        tx_valid;
    wire [15:0] tx_data;
    wire [1:0]  status;
    wire        ring_do;
    wire        tap_tms;
    wire        tap_tdi;
    wire        tap_tdo;

    palmchat_bf dut (
        .rx_clk(1'b0),
        .rx_frame(1'b0),
        .rx_valid(1'b0),
        .rx_data(16'h0000),
        .tx_clk(tx_clk),
        .tx_frame(tx_frame),
        .tx_valid(tx_valid),
        .tx_data(tx_data),
        .clk_core(clk_core),
        .rst_n(rst_n),
        .scan_en(1'b0),
        .test_mode(1'b0),
        .status(status),
        .ring_clk(ring_clk),
        .ring_sel(1'b0),
        .ring_di(1'b0),
        .ring_do(ring_do),
        .tap_tms(tap_tms),
        .tap_tdi(tap_tdi),
        .tap_tdo(tap_tdo)
    );

    tap_host u_tap (
        .tck(ring_clk),
        .tms(tap_tms),
        .tdi(tap_tdi),
        .tdo(tap_tdo)
    );

    // RESULT
    string test = "tap";
    bit    mbist_test = 1'b0;
    string step = "start";
    int    failures = 0;

    task automatic fail(input string reason);
        failures++;
        $display("FAIL [%s] %s at %0.1f ns", step, reason, $realtime);
    endtask

    // TIMING CHECKS
    // The checker instances in the prepared netlist count their violations here, from the middle of rst_n on.
    bit timing_checks = 1'b0;
    int timing_violations = 0;

    // TDO PAD DELAY
    // Zero-delay simulation gives TDO on the falling TCK edge itself, so this shows that the SDF was applied.
    real tck_fall_ns = 0.0;
    real tdo_delay_min_ns = 1.0e9;
    real tdo_delay_max_ns = 0.0;
    int  tdo_changes = 0;

    always @(negedge ring_clk)
        tck_fall_ns = $realtime;

    always @(tap_tdo) begin
        if ((tap_tdo === 1'b0 || tap_tdo === 1'b1) && $realtime > tck_fall_ns && tck_fall_ns > 0.0) begin
            tdo_changes++;
            if ($realtime - tck_fall_ns < tdo_delay_min_ns)
                tdo_delay_min_ns = $realtime - tck_fall_ns;
            if ($realtime - tck_fall_ns > tdo_delay_max_ns)
                tdo_delay_max_ns = $realtime - tck_fall_ns;
        end
    end

    // MACRO READ DELAYS
    // One probe per macro, generated from the netlist.
    `include "macro_probes.svh"

    task automatic finish();
        step = "end";
        $display("FIGURE tdo_delay_ns min %0.3f max %0.3f over %0d changes", tdo_delay_min_ns, tdo_delay_max_ns,
                 tdo_changes);
        if (tdo_changes == 0)
            fail("TDO never changed");
        else if (tdo_delay_min_ns < 1.0)
            fail($sformatf("TDO follows TCK by %0.3f ns, so the pad delay was not annotated", tdo_delay_min_ns));
        if (mbist_test)
            check_macro_delays();
        $display("FIGURE timing_violations %0d", timing_violations);
        if (!timing_checks)
            fail("the timing checks were never switched on");
        else if (timing_violations > 0)
            fail($sformatf("%0d timing check violations", timing_violations));
        if (failures == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL %0d failures in %s", failures, test);
        $finish;
    endtask

    // PROGRESS
    initial begin
        forever begin
            #(5000.0);
            $display("at %0.0f us, step %s, %0d timing violations", $realtime / 1000.0, step, timing_violations);
            $fflush;
        end
    end

    // WATCHDOG
    initial begin
        real limit_us;
        mbist_test = $test$plusargs("test=mbist");
        limit_us = mbist_test ? 400.0 : 60.0;
        #(limit_us * 1000.0);
        $display("BENCH FAIL watchdog after %0.0f us in %s, step %s", limit_us, test, step);
        $finish;
    end

`ifdef GAIN_FAULT_MODEL
    import palmchat_tb_pkg::gain_macro_fault;
`endif

    // TAP ACCESS
    localparam logic [3:0] IR_IDCODE = 4'b0001;
    localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
    localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
    localparam logic [3:0] IR_BYPASS = 4'b1111;
    localparam logic [31:0] IDCODE_VALUE = 32'h1BF010FF;
    localparam logic [3:0] IR_CAPTURE = 4'b0001;
    localparam int GAIN_MACRO = 10;

    logic [63:0] captured;

    task automatic select_instruction(input logic [3:0] code);
        u_tap.shift_ir({60'd0, code}, 4, captured);
        if (captured[3:0] !== IR_CAPTURE)
            fail($sformatf("IR capture %b, expected %b", captured[3:0], IR_CAPTURE));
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

    task automatic power_on();
        step = "rst_n";
        #(100.0);
        rst_n = 1'b0;
        #(100.0);
        timing_checks = 1'b1;
        #(100.0);
        rst_n = 1'b1;
        @(posedge ring_clk);
        @(posedge ring_clk);
    endtask

    // TAP RUN
    task automatic run_tap();
        logic [18:0] value;
        power_on();

        // memory_init runs for about 9 us after rst_n, so this request must be refused
        step = "MBIST request during memory_init";
        mbist_request();

        step = "Test-Logic-Reset by TMS";
        select_instruction(IR_BYPASS);
        u_tap.reset(5);
        u_tap.shift_dr(64'd0, 32, captured);
        if (captured[31:0] !== IDCODE_VALUE)
            fail($sformatf("after five TMS ones the data register gave 0x%08h, expected IDCODE 0x%08h",
                           captured[31:0], IDCODE_VALUE));

        step = "IDCODE";
        select_instruction(IR_IDCODE);
        u_tap.shift_dr(64'd0, 32, captured);
        if (captured[31:0] !== IDCODE_VALUE)
            fail($sformatf("IDCODE 0x%08h, expected 0x%08h", captured[31:0], IDCODE_VALUE));

        step = "BYPASS";
        select_instruction(IR_BYPASS);
        u_tap.shift_dr(64'h0000_0000_0000_00B5, 9, captured);
        if (captured[8:0] !== {8'hB5, 1'b0})
            fail($sformatf("BYPASS returned %b, expected %b", captured[8:0], {8'hB5, 1'b0}));

        step = "MBIST status";
        mbist_status(value);
        if (value !== 19'h00010)
            fail($sformatf("MBIST status 0x%05h, expected 0x00010 (refused only)", value));

        step = "TDO idle";
        u_tap.idle(2);
        if (tap_tdo !== 1'bz)
            fail($sformatf("TDO is %b in Run-Test/Idle, expected high impedance", tap_tdo));
    endtask

    // MBIST RUNS
    // A run takes 25,607 clk_core cycles (217.9 us). The status is polled every 20 us.
    task automatic mbist_run(output logic [18:0] value, output real run_ns);
        real started_ns;
        int polls;
        mbist_request();
        started_ns = $realtime;
        mbist_status(value);
        if (value[4:0] !== 5'b00001)
            fail($sformatf("MBIST status 0x%05h after the request, expected busy", value));
        polls = 0;
        do begin
            #(20000.0);
            mbist_status(value);
            polls++;
        end while (value[0] && polls < 16);
        run_ns = $realtime - started_ns;
        if (value[0])
            fail($sformatf("MBIST still busy after %0.1f us, status 0x%05h", run_ns / 1000.0, value));
    endtask

    task automatic run_mbist(input bit inject);
        logic [18:0] value;
        logic [18:0] expected;
        real run_ns;
        power_on();

        // memory_init after rst_n must have ended before a request is accepted
        step = "wait for memory_init";
        #(20000.0);

`ifdef GAIN_FAULT_MODEL
        gain_macro_fault = inject;
`else
        if (inject)
            fail("this build has the kit's gain macro model, which cannot inject a fault");
`endif
        if (inject)
            step = "MBIST with a stuck bit in the gain macro";
        else
            step = "MBIST pass";
        mbist_run(value, run_ns);
        expected = inject ? {14'(1 << GAIN_MACRO), 5'b01010} : 19'h00006;
        $display("FIGURE mbist_status 0x%05h after %0.1f us", value, run_ns / 1000.0);
        if (value !== expected)
            fail($sformatf("MBIST status 0x%05h, expected 0x%05h", value, expected));
    endtask

    // RUN SELECTION
    initial begin
        string sdf;
        void'($value$plusargs("test=%s", test));
        if (!$value$plusargs("sdf=%s", sdf)) begin
            fail("no SDF given (+sdf=FILE)");
            finish();
        end
        $sdf_annotate(sdf, dut);
        $display("test %s, SDF %s", test, sdf);

        // Icarus compares no string variables, so the run is chosen by its plusarg.
        if ($test$plusargs("test=tap"))
            run_tap();
        else if ($test$plusargs("test=mbist_fault"))
            run_mbist(1'b1);
        else if ($test$plusargs("test=mbist"))
            run_mbist(1'b0);
        else
            fail({"no run named ", test});
        finish();
    end

endmodule
