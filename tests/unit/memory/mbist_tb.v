`timescale 1ns/1ps

module mbist_tb;

    reg clk = 1'b0;
    always #4.255 clk = ~clk;

    reg rst_n;
    reg start;

    wire        busy;
    wire        done;
    wire        pass;
    wire        fail;
    wire [13:0] fail_map;

    wire [3:0]   rn_en, rn_men, rn_wen, rn_ren;
    wire [35:0]  rn_addr;
    wire [255:0] rn_din, rn_bm, rn_rdata;
    wire [3:0]   ry_en, ry_men, ry_wen, ry_ren;
    wire [35:0]  ry_addr;
    wire [255:0] ry_din, ry_bm, ry_rdata;
    wire [1:0]   weight_en, weight_men, weight_wen, weight_ren;
    wire [17:0]  weight_addr;
    wire [127:0] weight_din, weight_bm, weight_rdata;
    wire         gain_en, gain_men, gain_wen, gain_ren;
    wire [7:0]   gain_addr;
    wire [15:0]  gain_din, gain_bm, gain_rdata;
    wire [2:0]   steer_en, steer_men, steer_wen, steer_ren;
    wire [26:0]  steer_addr;
    wire [95:0]  steer_din, steer_bm, steer_rdata;

    mbist_controller dut (
        .clk(clk), .rst_n(rst_n), .start(start), .busy(busy), .done(done), .pass(pass), .fail(fail),
        .fail_map(fail_map),
        .rn_bist_en(rn_en), .rn_bist_men(rn_men), .rn_bist_wen(rn_wen), .rn_bist_ren(rn_ren),
        .rn_bist_addr(rn_addr), .rn_bist_din(rn_din), .rn_bist_bm(rn_bm), .rn_bist_rdata(rn_rdata),
        .ry_bist_en(ry_en), .ry_bist_men(ry_men), .ry_bist_wen(ry_wen), .ry_bist_ren(ry_ren),
        .ry_bist_addr(ry_addr), .ry_bist_din(ry_din), .ry_bist_bm(ry_bm), .ry_bist_rdata(ry_rdata),
        .weight_bist_en(weight_en), .weight_bist_men(weight_men), .weight_bist_wen(weight_wen),
        .weight_bist_ren(weight_ren), .weight_bist_addr(weight_addr), .weight_bist_din(weight_din),
        .weight_bist_bm(weight_bm), .weight_bist_rdata(weight_rdata),
        .gain_bist_en(gain_en), .gain_bist_men(gain_men), .gain_bist_wen(gain_wen), .gain_bist_ren(gain_ren),
        .gain_bist_addr(gain_addr), .gain_bist_din(gain_din), .gain_bist_bm(gain_bm), .gain_bist_rdata(gain_rdata),
        .steer_bist_en(steer_en), .steer_bist_men(steer_men), .steer_bist_wen(steer_wen), .steer_bist_ren(steer_ren),
        .steer_bist_addr(steer_addr), .steer_bist_din(steer_din), .steer_bist_bm(steer_bm),
        .steer_bist_rdata(steer_rdata)
    );

    // MACROS
    // Macros 0 to 9 in fail_map order are the 512x64 ones: R_n, R_y, weights.
    wire [9:0]   big_en = {weight_en, ry_en, rn_en};
    wire [9:0]   big_men = {weight_men, ry_men, rn_men};
    wire [9:0]   big_wen = {weight_wen, ry_wen, rn_wen};
    wire [9:0]   big_ren = {weight_ren, ry_ren, rn_ren};
    wire [89:0]  big_addr = {weight_addr, ry_addr, rn_addr};
    wire [639:0] big_din = {weight_din, ry_din, rn_din};
    wire [639:0] big_bm = {weight_bm, ry_bm, rn_bm};
    wire [639:0] big_rdata;

    assign rn_rdata = big_rdata[255:0];
    assign ry_rdata = big_rdata[511:256];
    assign weight_rdata = big_rdata[639:512];

    genvar m;
    generate
        for (m = 0; m < 10; m = m + 1) begin : big
            sram_512x64 ram (
                .clk(clk), .en(1'b0), .we(1'b0), .addr(9'd0), .wdata(64'd0), .rdata(),
                .bist_en(big_en[m]), .bist_men(big_men[m]), .bist_wen(big_wen[m]), .bist_ren(big_ren[m]),
                .bist_addr(big_addr[9*m+8:9*m]), .bist_din(big_din[64*m+63:64*m]), .bist_bm(big_bm[64*m+63:64*m]),
                .bist_rdata(big_rdata[64*m+63:64*m])
            );
        end
    endgenerate

    sram_256x16 gain_ram (
        .clk(clk), .en(1'b0), .we(1'b0), .addr(8'd0), .wdata(16'd0), .rdata(),
        .bist_en(gain_en), .bist_men(gain_men), .bist_wen(gain_wen), .bist_ren(gain_ren),
        .bist_addr(gain_addr), .bist_din(gain_din), .bist_bm(gain_bm), .bist_rdata(gain_rdata)
    );

    wire st_gnt, st_rvalid, sw_gnt, steer_busy;
    wire [95:0] st_rdata;

    steering_arbiter steer (
        .clk(clk), .rst_n(rst_n),
        .st_req(1'b0), .st_bin(8'd0), .st_gnt(st_gnt), .st_rvalid(st_rvalid), .st_rdata(st_rdata),
        .sw_req(1'b0), .sw_addr(9'd0), .sw_macro(2'd0), .sw_data(32'd0), .sw_gnt(sw_gnt), .busy(steer_busy),
        .bist_en(steer_en), .bist_men(steer_men), .bist_wen(steer_wen), .bist_ren(steer_ren),
        .bist_addr(steer_addr), .bist_din(steer_din), .bist_bm(steer_bm), .bist_rdata(steer_rdata)
    );

    // MACRO PINS
    wire [13:0] pin_men;
    wire [13:0] pin_bist_en;
    wire [13:0] pin_bist_men;
    wire [13:0] pin_bist_wen;

    generate
        for (m = 0; m < 10; m = m + 1) begin : big_pins
            assign pin_men[m] = big[m].ram.macro.A_MEN;
            assign pin_bist_en[m] = big[m].ram.macro.A_BIST_EN;
            assign pin_bist_men[m] = big[m].ram.macro.A_BIST_MEN;
            assign pin_bist_wen[m] = big[m].ram.macro.A_BIST_WEN;
        end
        for (m = 0; m < 3; m = m + 1) begin : steer_pins
            assign pin_men[11+m] = steer.steer[m].ram.macro.A_MEN;
            assign pin_bist_en[11+m] = steer.steer[m].ram.macro.A_BIST_EN;
            assign pin_bist_men[11+m] = steer.steer[m].ram.macro.A_BIST_MEN;
            assign pin_bist_wen[11+m] = steer.steer[m].ram.macro.A_BIST_WEN;
        end
    endgenerate

    assign pin_men[10] = gain_ram.macro.A_MEN;
    assign pin_bist_en[10] = gain_ram.macro.A_BIST_EN;
    assign pin_bist_men[10] = gain_ram.macro.A_BIST_MEN;
    assign pin_bist_wen[10] = gain_ram.macro.A_BIST_WEN;

    wire [31:0] pin_errors [0:13];
    wire [31:0] pin_edges [0:13];

    generate
        for (m = 0; m < 14; m = m + 1) begin : quiet
            macro_pin_checker #(.INDEX(m)) pins (
                .clk(clk), .men(pin_men[m]), .bist_en(pin_bist_en[m]), .bist_men(pin_bist_men[m]),
                .errors(pin_errors[m]), .edges(pin_edges[m])
            );
        end
    endgenerate

    // GROUP LIMIT
    // At most three macros are enabled in any cycle.
    integer errors;
    integer active;
    integer most_active;
    integer k;
    reg [13:0] marched;

    always @(posedge clk) begin
        active = 0;
        for (k = 0; k < 14; k = k + 1) begin
            if (pin_bist_en[k] === 1'b1 && pin_bist_men[k] === 1'b1) begin
                active = active + 1;
                if (pin_bist_wen[k] === 1'b1) begin
                    marched[k] = 1'b1;
                end
            end
        end
        if (active > most_active) begin
            most_active = active;
        end
        assert (active <= 3)
        else begin
            errors = errors + 1;
            $error("%0d macros enabled at %0t", active, $time);
        end
    end

    // FAULT INSERTION
    // The faulty model copy has a stuck bit (address, bit and value from its
    // own plusargs) that is switched on here for one macro. The kit's model
    // has no such field, so this is compiled only for the fault runs.
    integer fault_macro;

`ifdef FAULT_MODEL
    task insert_fault;
        begin
            case (fault_macro)
                0: begin big[0].ram.macro.i_SRAM_1P_behavioral_bm_bist.fault_on = 1'b1; end
                1: begin big[1].ram.macro.i_SRAM_1P_behavioral_bm_bist.fault_on = 1'b1; end
                2: begin big[2].ram.macro.i_SRAM_1P_behavioral_bm_bist.fault_on = 1'b1; end
                3: begin big[3].ram.macro.i_SRAM_1P_behavioral_bm_bist.fault_on = 1'b1; end
                4: begin big[4].ram.macro.i_SRAM_1P_behavioral_bm_bist.fault_on = 1'b1; end
                5: begin big[5].ram.macro.i_SRAM_1P_behavioral_bm_bist.fault_on = 1'b1; end
                6: begin big[6].ram.macro.i_SRAM_1P_behavioral_bm_bist.fault_on = 1'b1; end
                7: begin big[7].ram.macro.i_SRAM_1P_behavioral_bm_bist.fault_on = 1'b1; end
                8: begin big[8].ram.macro.i_SRAM_1P_behavioral_bm_bist.fault_on = 1'b1; end
                9: begin big[9].ram.macro.i_SRAM_1P_behavioral_bm_bist.fault_on = 1'b1; end
                10: begin gain_ram.macro.i_SRAM_1P_behavioral_bm_bist.fault_on = 1'b1; end
                11: begin steer.steer[0].ram.macro.i_SRAM_1P_behavioral_bm_bist.fault_on = 1'b1; end
                12: begin steer.steer[1].ram.macro.i_SRAM_1P_behavioral_bm_bist.fault_on = 1'b1; end
                13: begin steer.steer[2].ram.macro.i_SRAM_1P_behavioral_bm_bist.fault_on = 1'b1; end
                default: begin end
            endcase
        end
    endtask
`endif

    // CONTENTS AFTER A PASSING RUN
    // March C- ends with every cell read as zero, so every word must be zero.
    task check_cleared;
        integer word;
        begin
            for (word = 0; word < 512; word = word + 1) begin
                if (big[0].ram.macro.i_SRAM_1P_behavioral_bm_bist.memory[word] !== 64'd0 ||
                    big[3].ram.macro.i_SRAM_1P_behavioral_bm_bist.memory[word] !== 64'd0 ||
                    big[5].ram.macro.i_SRAM_1P_behavioral_bm_bist.memory[word] !== 64'd0 ||
                    big[9].ram.macro.i_SRAM_1P_behavioral_bm_bist.memory[word] !== 64'd0 ||
                    steer.steer[0].ram.macro.i_SRAM_1P_behavioral_bm_bist.memory[word] !== 32'd0 ||
                    steer.steer[2].ram.macro.i_SRAM_1P_behavioral_bm_bist.memory[word] !== 32'd0) begin
                    errors = errors + 1;
                    $display("ERROR word %0d not zero after MBIST", word);
                end
            end
            for (word = 0; word < 256; word = word + 1) begin
                if (gain_ram.macro.i_SRAM_1P_behavioral_bm_bist.memory[word] !== 16'd0) begin
                    errors = errors + 1;
                    $display("ERROR gain word %0d not zero after MBIST", word);
                end
            end
        end
    endtask

    integer cycles;

    task run_mbist;
        input [13:0] expected_map;
        begin
            marched = 14'd0;
            start = 1'b1;
            @(posedge clk);
            #2;
            start = 1'b0;
            cycles = 1;
            if (!busy || done) begin
                errors = errors + 1;
                $display("ERROR MBIST did not start");
            end
            while (!done && cycles < 40000) begin
                // a second start while busy is ignored
                start = (cycles == 1000);
                @(posedge clk);
                #2;
                cycles = cycles + 1;
                if (done !== 1'b1 && (pass !== 1'b0 || fail !== 1'b0)) begin
                    errors = errors + 1;
                    $display("ERROR pass or fail raised before done");
                end
            end
            start = 1'b0;
            $display("MBIST from start to done: %0d cycles, at most %0d macros at once", cycles, most_active);
            if (!done || busy) begin
                errors = errors + 1;
                $display("ERROR MBIST did not finish");
            end
            if (fail_map !== expected_map || pass !== (expected_map == 14'd0) || fail !== (expected_map != 14'd0)) begin
                errors = errors + 1;
                $display("ERROR pass %b fail %b fail_map %b, expected fail_map %b", pass, fail, fail_map, expected_map);
            end
            if (marched !== 14'h3fff) begin
                errors = errors + 1;
                $display("ERROR macros never written: %b", ~marched);
            end
        end
    endtask

    initial begin
        #2000000000;
        $display("FAIL watchdog");
        $finish;
    end

    initial begin
        errors = 0;
        most_active = 0;
        marched = 14'd0;
        start = 1'b0;
        rst_n = 1'b0;
        if (!$value$plusargs("fault_macro=%d", fault_macro)) begin
            fault_macro = -1;
        end
`ifdef FAULT_MODEL
        insert_fault;
`else
        if (fault_macro >= 0) begin
            errors = errors + 1;
            $display("ERROR fault run needs the faulty model");
        end
`endif
        repeat (4) @(posedge clk);
        #2;
        rst_n = 1'b1;
        repeat (3) @(posedge clk);
        #2;
        if (busy || done || pass || fail || fail_map !== 14'd0) begin
            errors = errors + 1;
            $display("ERROR status not clear after reset");
        end

        if (fault_macro >= 0) begin
            run_mbist(14'd1 << fault_macro);
        end else begin
            run_mbist(14'd0);
            check_cleared;

            // reset in mid-run keeps the quiet cycles, and a new run passes
            start = 1'b1;
            @(posedge clk);
            #2;
            start = 1'b0;
            repeat (7000) @(posedge clk);
            #3;
            rst_n = 1'b0;
            repeat (3) @(posedge clk);
            #2;
            rst_n = 1'b1;
            @(posedge clk);
            #2;
            if (busy || done) begin
                errors = errors + 1;
                $display("ERROR reset did not stop MBIST");
            end
            run_mbist(14'd0);
        end

        repeat (5) @(posedge clk);
        errors = errors + quiet[0].pins.errors + quiet[1].pins.errors + quiet[2].pins.errors +
                 quiet[3].pins.errors + quiet[4].pins.errors + quiet[5].pins.errors +
                 quiet[6].pins.errors + quiet[7].pins.errors + quiet[8].pins.errors +
                 quiet[9].pins.errors + quiet[10].pins.errors + quiet[11].pins.errors +
                 quiet[12].pins.errors + quiet[13].pins.errors;
        if (quiet[0].pins.edges < 2 || quiet[10].pins.edges < 2 || quiet[13].pins.edges < 2) begin
            errors = errors + 1;
            $display("ERROR the A_BIST_EN rule was never exercised");
        end
        if (errors == 0) begin
            $display("PASS");
        end else begin
            $display("FAIL %0d errors", errors);
        end
        $finish;
    end

endmodule
