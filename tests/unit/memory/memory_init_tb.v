`timescale 1ns/1ps

module init_port_stub #(
    parameter ADDR_WIDTH = 9,
    parameter DATA_WIDTH = 256,
    parameter SEED = 1
) (
    input                       clk,
    input                       rst_n,
    input                       always_grant,
    input                       req,
    input      [ADDR_WIDTH-1:0] addr,
    input      [DATA_WIDTH-1:0] wdata,
    output                      gnt,
    output reg [31:0]           errors
);

    localparam DEPTH = 1 << ADDR_WIDTH;

    reg [DATA_WIDTH-1:0] image [0:DEPTH-1];
    integer              writes [0:DEPTH-1];
    integer              seed;
    integer              i;

    reg                  allow;
    reg                  waiting;
    reg [ADDR_WIDTH-1:0] held_addr;
    reg [DATA_WIDTH-1:0] held_wdata;

    initial begin
        seed = SEED;
        errors = 0;
        waiting = 1'b0;
        allow = 1'b0;
        for (i = 0; i < DEPTH; i = i + 1) begin
            writes[i] = 0;
        end
    end

    task clear;
        begin
            for (i = 0; i < DEPTH; i = i + 1) begin
                writes[i] = 0;
                image[i] = {DATA_WIDTH{1'bx}};
            end
        end
    endtask

    // ARBITER STAND-IN
    // Grants at random or in every cycle, decided just after each edge.
    always @(posedge clk) begin
        #1;
        allow = always_grant | (($random(seed) & 3) == 0);
    end

    assign gnt = rst_n & req & allow;

    always @(posedge clk) begin
        if (rst_n && req) begin
            if (waiting && (addr !== held_addr || wdata !== held_wdata)) begin
                errors = errors + 1;
                $display("ERROR init port: request changed before its grant");
            end
            if (gnt) begin
                image[addr] = wdata;
                writes[addr] = writes[addr] + 1;
            end
            waiting = ~gnt;
            held_addr = addr;
            held_wdata = wdata;
        end else begin
            waiting = 1'b0;
        end
    end

endmodule

module memory_init_tb;

    reg clk = 1'b0;
    always #4.255 clk = ~clk;

    reg rst_n;
    reg start;
    reg always_grant;

    wire         busy;
    wire         done;
    wire         ry_req;
    wire [8:0]   ry_addr;
    wire [255:0] ry_wdata;
    wire         ry_gnt;
    wire         rn_req;
    wire [8:0]   rn_addr;
    wire [255:0] rn_wdata;
    wire         rn_gnt;
    wire         weight_req;
    wire [8:0]   weight_addr;
    wire [63:0]  weight_left;
    wire [63:0]  weight_right;
    wire         weight_gnt;
    wire         gain_req;
    wire [7:0]   gain_addr;
    wire [15:0]  gain_wdata;
    wire         gain_gnt;

    wire [31:0]  ry_errors;
    wire [31:0]  rn_errors;
    wire [31:0]  weight_errors;
    wire [31:0]  gain_errors;

    memory_init dut (
        .clk(clk), .rst_n(rst_n), .start(start), .busy(busy), .done(done),
        .ry_init_req(ry_req), .ry_init_addr(ry_addr), .ry_init_wdata(ry_wdata), .ry_init_gnt(ry_gnt),
        .rn_init_req(rn_req), .rn_init_addr(rn_addr), .rn_init_wdata(rn_wdata), .rn_init_gnt(rn_gnt),
        .weight_init_req(weight_req), .weight_init_addr(weight_addr),
        .weight_init_wdata_left(weight_left), .weight_init_wdata_right(weight_right), .weight_init_gnt(weight_gnt),
        .gain_init_req(gain_req), .gain_init_addr(gain_addr), .gain_init_wdata(gain_wdata), .gain_init_gnt(gain_gnt)
    );

    init_port_stub #(.ADDR_WIDTH(9), .DATA_WIDTH(256), .SEED(5)) ry (.clk(clk), .rst_n(rst_n), .always_grant(always_grant),
        .req(ry_req), .addr(ry_addr), .wdata(ry_wdata), .gnt(ry_gnt), .errors(ry_errors));
    init_port_stub #(.ADDR_WIDTH(9), .DATA_WIDTH(256), .SEED(6)) rn (.clk(clk), .rst_n(rst_n), .always_grant(always_grant),
        .req(rn_req), .addr(rn_addr), .wdata(rn_wdata), .gnt(rn_gnt), .errors(rn_errors));
    init_port_stub #(.ADDR_WIDTH(9), .DATA_WIDTH(128), .SEED(7)) weight (.clk(clk), .rst_n(rst_n), .always_grant(always_grant),
        .req(weight_req), .addr(weight_addr), .wdata({weight_right, weight_left}), .gnt(weight_gnt), .errors(weight_errors));
    init_port_stub #(.ADDR_WIDTH(8), .DATA_WIDTH(16), .SEED(8)) gain (.clk(clk), .rst_n(rst_n), .always_grant(always_grant),
        .req(gain_req), .addr(gain_addr), .wdata(gain_wdata), .gnt(gain_gnt), .errors(gain_errors));

    integer errors;
    integer cycles;
    integer i;

    // EXPECTED CONTENTS
    // Layouts from the unit interface contract: weight word 2k = {w1, w0},
    // 2k+1 = {w3, w2}, each {im, re}. w_L = e0, w_R = e2, 1.0 = 0x2000.
    task check_contents;
        input [255:0] label;
        reg [63:0] want_left;
        reg [63:0] want_right;
        begin
            for (i = 0; i < 512; i = i + 1) begin
                if (ry.writes[i] != 1 || rn.writes[i] != 1 || weight.writes[i] != 1) begin
                    errors = errors + 1;
                    $display("ERROR %0s: word %0d written %0d/%0d/%0d times (R_y/R_n/weights)", label, i,
                             ry.writes[i], rn.writes[i], weight.writes[i]);
                end
                if (ry.image[i] !== 256'd0 || rn.image[i] !== 256'd0) begin
                    errors = errors + 1;
                    $display("ERROR %0s: covariance word %0d not cleared", label, i);
                end
                want_left = (i % 2 == 0) ? 64'h0000_0000_0000_2000 : 64'd0;
                want_right = (i % 2 == 1) ? 64'h0000_0000_0000_2000 : 64'd0;
                if (weight.image[i] !== {want_right, want_left}) begin
                    errors = errors + 1;
                    $display("ERROR %0s: weight word %0d is %h", label, i, weight.image[i]);
                end
            end
            for (i = 0; i < 256; i = i + 1) begin
                if (gain.writes[i] != 1 || gain.image[i] !== 16'hC000) begin
                    errors = errors + 1;
                    $display("ERROR %0s: gain word %0d is %h, written %0d times", label, i, gain.image[i], gain.writes[i]);
                end
            end
        end
    endtask

    task clear_stubs;
        begin
            ry.clear;
            rn.clear;
            weight.clear;
            gain.clear;
        end
    endtask

    task wait_done;
        input integer limit;
        begin
            cycles = 0;
            while (!done && cycles < limit) begin
                @(posedge clk);
                #2;
                cycles = cycles + 1;
                if (!busy && !done) begin
                    errors = errors + 1;
                    $display("ERROR neither busy nor done");
                end
            end
            if (!done) begin
                errors = errors + 1;
                $display("ERROR memory_init did not finish within %0d cycles", limit);
            end
        end
    endtask

    // RESET CHECKS
    // Outputs are judged from the second edge in reset, since a simulator
    // that starts with rst_n at 0 sees no falling edge to act on.
    reg reset_acted;

    initial begin
        reset_acted = 1'b0;
    end

    always @(posedge clk) begin
        if (!rst_n && reset_acted && (ry_req || rn_req || weight_req || gain_req)) begin
            errors = errors + 1;
            $display("ERROR request raised in reset");
        end
        if (!rst_n && reset_acted && done) begin
            errors = errors + 1;
            $display("ERROR done in reset");
        end
        reset_acted = ~rst_n;
    end

    initial begin
        #3000000;
        $display("FAIL watchdog");
        $finish;
    end

    initial begin
        errors = 0;
        start = 1'b0;
        always_grant = 1'b1;
        rst_n = 1'b0;
        clear_stubs;
        repeat (4) @(posedge clk);
        #2;

        // automatic start after reset, every arbiter granting each cycle
        rst_n = 1'b1;
        wait_done(5000);
        $display("memory_init from reset release to done, one grant a cycle: %0d cycles", cycles);
        if (cycles > 514) begin
            errors = errors + 1;
            $display("ERROR memory_init took %0d cycles", cycles);
        end
        check_contents("after reset");

        // done holds, then start runs a second pass with random grants
        repeat (20) @(posedge clk);
        #2;
        if (!done || busy) begin
            errors = errors + 1;
            $display("ERROR done did not hold");
        end
        clear_stubs;
        always_grant = 1'b0;
        start = 1'b1;
        @(posedge clk);
        #2;
        start = 1'b0;
        if (done || !busy) begin
            errors = errors + 1;
            $display("ERROR start did not clear done");
        end

        // a start while busy is ignored
        repeat (300) @(posedge clk);
        #2;
        start = 1'b1;
        @(posedge clk);
        #2;
        start = 1'b0;
        wait_done(20000);
        $display("memory_init with random grants: %0d cycles", cycles);
        check_contents("after start");

        // reset in mid-pass, then a fresh pass from the first cycle after reset
        clear_stubs;
        always_grant = 1'b1;
        start = 1'b1;
        @(posedge clk);
        #2;
        start = 1'b0;
        repeat (100) @(posedge clk);
        #3;
        rst_n = 1'b0;
        #2;
        if (done || ry_req || gain_req) begin
            errors = errors + 1;
            $display("ERROR reset did not clear the requests at once");
        end
        repeat (3) @(posedge clk);
        #2;
        clear_stubs;
        rst_n = 1'b1;
        wait_done(5000);
        check_contents("after mid-pass reset");

        errors = errors + ry_errors + rn_errors + weight_errors + gain_errors;
        if (errors == 0) begin
            $display("PASS");
        end else begin
            $display("FAIL %0d errors", errors);
        end
        $finish;
    end

endmodule
