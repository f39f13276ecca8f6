`timescale 1ns/1ps

module steering_arbiter_tb;

    reg clk = 1'b0;
    always #4.255 clk = ~clk;

    reg        rst_n;
    reg        st_req;
    reg [7:0]  st_bin;
    reg        sw_req;
    reg [8:0]  sw_addr;
    reg [1:0]  sw_macro;
    reg [31:0] sw_data;

    wire        st_gnt;
    wire        st_rvalid;
    wire [95:0] st_rdata;
    wire        sw_gnt;
    wire        busy;
    wire [95:0] bist_rdata;

    steering_arbiter dut (
        .clk(clk), .rst_n(rst_n),
        .st_req(st_req), .st_bin(st_bin), .st_gnt(st_gnt), .st_rvalid(st_rvalid), .st_rdata(st_rdata),
        .sw_req(sw_req), .sw_addr(sw_addr), .sw_macro(sw_macro), .sw_data(sw_data), .sw_gnt(sw_gnt),
        .busy(busy),
        .bist_en(3'd0), .bist_men(3'd0), .bist_wen(3'd0), .bist_ren(3'd0), .bist_addr(27'd0),
        .bist_din(96'd0), .bist_bm(96'd0), .bist_rdata(bist_rdata)
    );

    // REFERENCE
    // Accesses reach the macros in the order they are issued, so the image is
    // updated at issue and each read takes its word from it at issue.
    reg [31:0] image [0:2][0:511];
    reg [95:0] expected [0:15];
    reg        expected_valid [0:15];
    integer    cycle;
    integer    errors;
    integer    pairs;
    integer    writes;
    integer    seed;
    integer    i;
    integer    j;

    reg        second_due;
    reg [7:0]  second_bin;
    reg        write_last_cycle;
    reg        in_reset_or_first;

    function [95:0] row;
        input [8:0] word;
        begin
            row = {image[2][word], image[1][word], image[0][word]};
        end
    endfunction

    // ISSUE TRACKING AND CHECKS
    // Sampled just before each edge, when every input of the cycle is settled.
    always @(posedge clk) begin
        if (rst_n) begin
            if (st_gnt && second_due) begin
                errors = errors + 1;
                $display("ERROR cycle %0d: solver granted inside a pair", cycle);
            end
            if (sw_gnt && (st_req || second_due)) begin
                errors = errors + 1;
                $display("ERROR cycle %0d: ring write granted over the solver", cycle);
            end
            if (sw_req && !st_req && !second_due && !in_reset_or_first && !sw_gnt) begin
                errors = errors + 1;
                $display("ERROR cycle %0d: ring write kept waiting in a free cycle", cycle);
            end
            if (st_req && !second_due && !in_reset_or_first && !st_gnt) begin
                errors = errors + 1;
                $display("ERROR cycle %0d: solver kept waiting", cycle);
            end
            if (busy !== (sw_req | write_last_cycle)) begin
                errors = errors + 1;
                $display("ERROR cycle %0d: busy %b with a write waiting %b or in flight %b", cycle, busy, sw_req,
                         write_last_cycle);
            end

            if (second_due) begin
                expected[(cycle + 3) % 16] = row({second_bin, 1'b1});
                expected_valid[(cycle + 3) % 16] = 1'b1;
            end
            if (st_gnt) begin
                expected[(cycle + 3) % 16] = row({st_bin, 1'b0});
                expected_valid[(cycle + 3) % 16] = 1'b1;
                pairs = pairs + 1;
            end
            if (sw_gnt) begin
                if (sw_macro != 2'd3) begin
                    image[sw_macro][sw_addr] = sw_data;
                end
                writes = writes + 1;
            end

            if (st_rvalid !== expected_valid[cycle % 16]) begin
                errors = errors + 1;
                $display("ERROR cycle %0d: st_rvalid %b, expected %b", cycle, st_rvalid, expected_valid[cycle % 16]);
            end else if (st_rvalid && st_rdata !== expected[cycle % 16]) begin
                errors = errors + 1;
                $display("ERROR cycle %0d: st_rdata %h, expected %h", cycle, st_rdata, expected[cycle % 16]);
            end
            expected_valid[cycle % 16] = 1'b0;

            second_due = st_gnt;
            second_bin = st_bin;
            write_last_cycle = sw_gnt;
        end else begin
            if (st_gnt || sw_gnt) begin
                errors = errors + 1;
                $display("ERROR cycle %0d: grant in reset", cycle);
            end
            second_due = 1'b0;
            write_last_cycle = 1'b0;
            for (j = 0; j < 16; j = j + 1) begin
                expected_valid[j] = 1'b0;
            end
        end
        in_reset_or_first = ~rst_n;
        cycle = cycle + 1;
    end

    // REQUESTERS
    // Both requesters hold a request until its grant and may drop or renew it
    // in the next cycle.
    reg solver_on;
    reg ring_on;
    integer solver_gap;

    always @(posedge clk) begin
        #1;
        if (solver_on && (st_gnt || !st_req)) begin
            st_req = solver_on && (($random(seed) % 4) != 0);
            st_bin = $random(seed);
        end
        if (ring_on && (sw_gnt || !sw_req)) begin
            sw_req = ring_on && (($random(seed) & 1) == 0);
            sw_addr = $random(seed);
            sw_macro = $random(seed) % 3;
            if (($random(seed) & 63) == 0) begin
                sw_macro = 2'd3;
            end
            sw_data = $random(seed);
        end
    end

    initial begin
        #20000000;
        $display("FAIL watchdog");
        $finish;
    end

    initial begin
        seed = 3;
        errors = 0;
        cycle = 0;
        pairs = 0;
        writes = 0;
        second_due = 1'b0;
        write_last_cycle = 1'b0;
        in_reset_or_first = 1'b1;
        for (j = 0; j < 16; j = j + 1) begin
            expected_valid[j] = 1'b0;
        end
        solver_on = 1'b0;
        ring_on = 1'b0;
        st_req = 1'b0;
        st_bin = 0;
        sw_req = 1'b0;
        sw_addr = 0;
        sw_macro = 0;
        sw_data = 0;

        // requests held through reset are not taken until reset has ended
        rst_n = 1'b0;
        #1;
        st_req = 1'b1;
        sw_req = 1'b1;
        repeat (3) @(posedge clk);
        #2;
        st_req = 1'b0;
        sw_req = 1'b0;

        // load every word through the ring, with an access in the first cycle
        // after reset
        rst_n = 1'b1;
        for (i = 0; i < 3; i = i + 1) begin
            for (j = 0; j < 512; j = j + 1) begin
                sw_req = 1'b1;
                sw_addr = j;
                sw_macro = i;
                sw_data = $random(seed);
                @(negedge clk);
                while (!sw_gnt) begin
                    @(negedge clk);
                end
                @(posedge clk);
                #2;
            end
        end
        sw_req = 1'b0;
        repeat (4) @(posedge clk);

        // random traffic, solver alone, then both
        solver_on = 1'b1;
        repeat (2000) @(posedge clk);
        ring_on = 1'b1;
        repeat (20000) @(posedge clk);

        // reset in mid-traffic, then traffic again from the first cycle
        #3;
        rst_n = 1'b0;
        repeat (2) @(posedge clk);
        #2;
        rst_n = 1'b1;
        repeat (5000) @(posedge clk);
        solver_on = 1'b0;
        ring_on = 1'b0;
        repeat (10) @(posedge clk);

        $display("steering arbiter: %0d pairs read, %0d ring writes", pairs, writes);
        if (pairs < 5000 || writes < 3000) begin
            errors = errors + 1;
            $display("ERROR too little traffic");
        end
        if (errors == 0) begin
            $display("PASS");
        end else begin
            $display("FAIL %0d errors", errors);
        end
        $finish;
    end

endmodule
