`timescale 1ns/1ps

module wrapper_harness #(
    parameter ADDR_WIDTH = 9,
    parameter DATA_WIDTH = 64,
    parameter SEED = 1
) (
    input  clk,
    output reg finished,
    output reg [31:0] errors
);

    localparam DEPTH = 1 << ADDR_WIDTH;

    reg                   en;
    reg                   we;
    reg  [ADDR_WIDTH-1:0] addr;
    reg  [DATA_WIDTH-1:0] wdata;
    wire [DATA_WIDTH-1:0] rdata;
    reg                   bist_en;
    reg                   bist_men;
    reg                   bist_wen;
    reg                   bist_ren;
    reg  [ADDR_WIDTH-1:0] bist_addr;
    reg  [DATA_WIDTH-1:0] bist_din;
    reg  [DATA_WIDTH-1:0] bist_bm;
    wire [DATA_WIDTH-1:0] bist_rdata;

    // DEVICE UNDER TEST
    wire                  pin_clk;
    wire                  pin_men;
    wire                  pin_wen;
    wire                  pin_ren;
    wire [ADDR_WIDTH-1:0] pin_addr;
    wire [DATA_WIDTH-1:0] pin_din;
    wire [DATA_WIDTH-1:0] pin_bm;
    wire                  pin_dly;
    wire                  pin_bist_en;
    wire                  pin_bist_men;
    wire                  pin_bist_wen;
    wire                  pin_bist_ren;
    wire [ADDR_WIDTH-1:0] pin_bist_addr;
    wire [DATA_WIDTH-1:0] pin_bist_din;
    wire [DATA_WIDTH-1:0] pin_bist_bm;

    generate
        if (DATA_WIDTH == 64) begin : x64
            sram_512x64 dut (.clk(clk), .en(en), .we(we), .addr(addr), .wdata(wdata), .rdata(rdata),
                .bist_en(bist_en), .bist_men(bist_men), .bist_wen(bist_wen), .bist_ren(bist_ren),
                .bist_addr(bist_addr), .bist_din(bist_din), .bist_bm(bist_bm), .bist_rdata(bist_rdata));
            assign pin_clk = dut.macro.A_CLK;
            assign pin_men = dut.macro.A_MEN;
            assign pin_wen = dut.macro.A_WEN;
            assign pin_ren = dut.macro.A_REN;
            assign pin_addr = dut.macro.A_ADDR;
            assign pin_din = dut.macro.A_DIN;
            assign pin_bm = dut.macro.A_BM;
            assign pin_dly = dut.macro.A_DLY;
            assign pin_bist_en = dut.macro.A_BIST_EN;
            assign pin_bist_men = dut.macro.A_BIST_MEN;
            assign pin_bist_wen = dut.macro.A_BIST_WEN;
            assign pin_bist_ren = dut.macro.A_BIST_REN;
            assign pin_bist_addr = dut.macro.A_BIST_ADDR;
            assign pin_bist_din = dut.macro.A_BIST_DIN;
            assign pin_bist_bm = dut.macro.A_BIST_BM;
        end else if (DATA_WIDTH == 32) begin : x32
            sram_512x32 dut (.clk(clk), .en(en), .we(we), .addr(addr), .wdata(wdata), .rdata(rdata),
                .bist_en(bist_en), .bist_men(bist_men), .bist_wen(bist_wen), .bist_ren(bist_ren),
                .bist_addr(bist_addr), .bist_din(bist_din), .bist_bm(bist_bm), .bist_rdata(bist_rdata));
            assign pin_clk = dut.macro.A_CLK;
            assign pin_men = dut.macro.A_MEN;
            assign pin_wen = dut.macro.A_WEN;
            assign pin_ren = dut.macro.A_REN;
            assign pin_addr = dut.macro.A_ADDR;
            assign pin_din = dut.macro.A_DIN;
            assign pin_bm = dut.macro.A_BM;
            assign pin_dly = dut.macro.A_DLY;
            assign pin_bist_en = dut.macro.A_BIST_EN;
            assign pin_bist_men = dut.macro.A_BIST_MEN;
            assign pin_bist_wen = dut.macro.A_BIST_WEN;
            assign pin_bist_ren = dut.macro.A_BIST_REN;
            assign pin_bist_addr = dut.macro.A_BIST_ADDR;
            assign pin_bist_din = dut.macro.A_BIST_DIN;
            assign pin_bist_bm = dut.macro.A_BIST_BM;
        end else begin : x16
            sram_256x16 dut (.clk(clk), .en(en), .we(we), .addr(addr), .wdata(wdata), .rdata(rdata),
                .bist_en(bist_en), .bist_men(bist_men), .bist_wen(bist_wen), .bist_ren(bist_ren),
                .bist_addr(bist_addr), .bist_din(bist_din), .bist_bm(bist_bm), .bist_rdata(bist_rdata));
            assign pin_clk = dut.macro.A_CLK;
            assign pin_men = dut.macro.A_MEN;
            assign pin_wen = dut.macro.A_WEN;
            assign pin_ren = dut.macro.A_REN;
            assign pin_addr = dut.macro.A_ADDR;
            assign pin_din = dut.macro.A_DIN;
            assign pin_bm = dut.macro.A_BM;
            assign pin_dly = dut.macro.A_DLY;
            assign pin_bist_en = dut.macro.A_BIST_EN;
            assign pin_bist_men = dut.macro.A_BIST_MEN;
            assign pin_bist_wen = dut.macro.A_BIST_WEN;
            assign pin_bist_ren = dut.macro.A_BIST_REN;
            assign pin_bist_addr = dut.macro.A_BIST_ADDR;
            assign pin_bist_din = dut.macro.A_BIST_DIN;
            assign pin_bist_bm = dut.macro.A_BIST_BM;
        end
    endgenerate

    // REFERENCE
    // A request driven in cycle c updates the reference at once, because the
    // macro applies requests in the order they arrive. Its read data is
    // expected on rdata from cycle c+3 until the next read lands.
    reg [DATA_WIDTH-1:0] image [0:DEPTH-1];
    reg [DATA_WIDTH-1:0] read_value [0:3];
    reg                  read_flag [0:3];
    reg [DATA_WIDTH-1:0] expected;
    reg                  expected_known;

    // pin history for the launch check
    reg                  last_men;
    reg                  last_wen;
    reg                  last_ren;
    reg [ADDR_WIDTH-1:0] last_addr;
    reg [DATA_WIDTH-1:0] last_din;
    reg                  last_bist_en;
    reg                  last_bist_men;
    reg                  last_bist_wen;
    reg                  last_bist_ren;
    reg [ADDR_WIDTH-1:0] last_bist_addr;
    reg [DATA_WIDTH-1:0] last_bist_din;
    reg [DATA_WIDTH-1:0] last_bist_bm;
    reg                  pins_known;

    integer seed;
    integer cycle;
    integer reads_checked;
    integer i;

    function [DATA_WIDTH-1:0] random_word;
        input integer dummy;
        integer k;
        begin
            for (k = 0; k < DATA_WIDTH; k = k + 32) begin
                random_word = {random_word, $random(seed)};
            end
        end
    endfunction

    // LAUNCH CHECK
    // At each edge the macro must see exactly what was requested one cycle
    // earlier, with the fixed ties.
    always @(posedge clk) begin
        if (pins_known) begin
            if (pin_dly !== 1'b1 || pin_bm !== {DATA_WIDTH{1'b1}}) begin
                errors = errors + 1;
                $display("ERROR %0d-bit wrapper: A_DLY or A_BM not tied high in cycle %0d", DATA_WIDTH, cycle);
            end
            if (pin_men !== last_men || pin_wen !== last_wen || pin_ren !== last_ren ||
                (last_men && (pin_addr !== last_addr)) || (last_wen && (pin_din !== last_din))) begin
                errors = errors + 1;
                $display("ERROR %0d-bit wrapper: functional pins in cycle %0d are not the request of cycle %0d",
                         DATA_WIDTH, cycle, cycle - 1);
            end
            if (pin_bist_en !== last_bist_en || pin_bist_men !== last_bist_men ||
                pin_bist_wen !== last_bist_wen || pin_bist_ren !== last_bist_ren ||
                (last_bist_men && (pin_bist_addr !== last_bist_addr || pin_bist_din !== last_bist_din ||
                                   pin_bist_bm !== last_bist_bm))) begin
                errors = errors + 1;
                $display("ERROR %0d-bit wrapper: BIST pins in cycle %0d are not the request of cycle %0d",
                         DATA_WIDTH, cycle, cycle - 1);
            end
        end
    end

    // READ CHECK
    always @(posedge clk) begin
        if (expected_known) begin
            if (rdata !== expected || bist_rdata !== expected) begin
                errors = errors + 1;
                $display("ERROR %0d-bit wrapper: cycle %0d rdata %h bist_rdata %h, expected %h",
                         DATA_WIDTH, cycle, rdata, bist_rdata, expected);
            end
        end
    end

    // STIMULUS
    task drive_idle;
        begin
            en = 1'b0;
            we = 1'b0;
            bist_men = 1'b0;
            bist_wen = 1'b0;
            bist_ren = 1'b0;
        end
    endtask

    task finish_cycle;
        begin
            @(posedge clk);
            #1;
            cycle = cycle + 1;

            // retire the read requested three cycles ago
            if (read_flag[2]) begin
                expected = read_value[2];
                expected_known = 1'b1;
                reads_checked = reads_checked + 1;
            end
            read_flag[2] = read_flag[1];
            read_value[2] = read_value[1];
            read_flag[1] = read_flag[0];
            read_value[1] = read_value[0];
            read_flag[0] = 1'b0;

            last_men = en;
            last_wen = en & we;
            last_ren = en & ~we;
            last_addr = addr;
            last_din = wdata;
            last_bist_en = bist_en;
            last_bist_men = bist_men;
            last_bist_wen = bist_wen;
            last_bist_ren = bist_ren;
            last_bist_addr = bist_addr;
            last_bist_din = bist_din;
            last_bist_bm = bist_bm;
            pins_known = 1'b1;
        end
    endtask

    task functional_cycle;
        input integer kind;
        begin
            drive_idle;
            addr = $random(seed);
            wdata = random_word(0);
            if (kind == 1) begin
                en = 1'b1;
                we = 1'b1;
                image[addr] = wdata;
            end else if (kind == 2) begin
                en = 1'b1;
                read_flag[0] = 1'b1;
                read_value[0] = image[addr];
            end
            finish_cycle;
        end
    endtask

    task bist_cycle;
        input integer kind;
        begin
            drive_idle;
            bist_addr = $random(seed);
            bist_din = random_word(0);
            bist_bm = random_word(0);
            if (kind == 1) begin
                bist_men = 1'b1;
                bist_wen = 1'b1;
                image[bist_addr] = (image[bist_addr] & ~bist_bm) | (bist_din & bist_bm);
            end else if (kind == 2) begin
                bist_men = 1'b1;
                bist_ren = 1'b1;
                read_flag[0] = 1'b1;
                read_value[0] = image[bist_addr];
            end

            // Functional requests during BIST must not reach the array.
            en = $random(seed);
            we = $random(seed);
            addr = $random(seed);
            wdata = random_word(0);
            finish_cycle;
        end
    endtask

    initial begin
        seed = SEED;
        errors = 0;
        finished = 1'b0;
        cycle = 0;
        reads_checked = 0;
        expected_known = 1'b0;
        pins_known = 1'b0;
        for (i = 0; i < 4; i = i + 1) begin
            read_flag[i] = 1'b0;
        end
        bist_en = 1'b0;
        bist_addr = 0;
        bist_din = 0;
        bist_bm = 0;
        addr = 0;
        wdata = 0;
        drive_idle;
        finish_cycle;
        finish_cycle;

        // fill every word
        for (i = 0; i < DEPTH; i = i + 1) begin
            drive_idle;
            en = 1'b1;
            we = 1'b1;
            addr = i;
            wdata = random_word(0);
            image[addr] = wdata;
            finish_cycle;
        end

        // random functional traffic, including back-to-back reads and read after write
        for (i = 0; i < 3000; i = i + 1) begin
            functional_cycle($random(seed) & 3);
        end

        // hold check: after a read, idle cycles keep the data
        functional_cycle(2);
        for (i = 0; i < 6; i = i + 1) begin
            functional_cycle(0);
        end
        functional_cycle(1);
        functional_cycle(1);
        for (i = 0; i < 4; i = i + 1) begin
            functional_cycle(0);
        end

        // enter BIST with quiet cycles
        drive_idle;
        finish_cycle;
        bist_en = 1'b1;
        finish_cycle;
        for (i = 0; i < 2000; i = i + 1) begin
            bist_cycle($random(seed) & 3);
        end
        drive_idle;
        finish_cycle;
        bist_en = 1'b0;
        finish_cycle;

        // functional again after BIST
        for (i = 0; i < 1000; i = i + 1) begin
            functional_cycle($random(seed) & 3);
        end
        for (i = 0; i < 4; i = i + 1) begin
            functional_cycle(0);
        end

        if (reads_checked < 1000) begin
            errors = errors + 1;
            $display("ERROR %0d-bit wrapper: only %0d reads checked", DATA_WIDTH, reads_checked);
        end
        $display("%0d-bit wrapper: %0d reads checked, %0d errors", DATA_WIDTH, reads_checked, errors);
        finished = 1'b1;
    end

endmodule

module sram_wrapper_tb;

    reg clk = 1'b0;
    always #4.255 clk = ~clk;

    wire        finished_wide;
    wire        finished_narrow;
    wire        finished_small;
    wire [31:0] errors_wide;
    wire [31:0] errors_narrow;
    wire [31:0] errors_small;

    wrapper_harness #(.ADDR_WIDTH(9), .DATA_WIDTH(64), .SEED(11)) x64 (.clk(clk), .finished(finished_wide), .errors(errors_wide));
    wrapper_harness #(.ADDR_WIDTH(9), .DATA_WIDTH(32), .SEED(22)) x32 (.clk(clk), .finished(finished_narrow), .errors(errors_narrow));
    wrapper_harness #(.ADDR_WIDTH(8), .DATA_WIDTH(16), .SEED(33)) x16 (.clk(clk), .finished(finished_small), .errors(errors_small));

    initial begin
        #1000000;
        $display("FAIL watchdog");
        $finish;
    end

    always @(posedge clk) begin
        if (finished_wide && finished_narrow && finished_small) begin
            if (errors_wide == 0 && errors_narrow == 0 && errors_small == 0) begin
                $display("PASS");
            end else begin
                $display("FAIL");
            end
            $finish;
        end
    end

endmodule
