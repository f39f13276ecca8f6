// Runs March C- on all fourteen SRAM macros through their BIST pins.
module mbist_controller (
    input          clk,
    input          rst_n,
    input          start,
    output         busy,
    output         done,
    output         pass,
    output         fail,
    output [13:0]  fail_map,

    output [3:0]   rn_bist_en,
    output [3:0]   rn_bist_men,
    output [3:0]   rn_bist_wen,
    output [3:0]   rn_bist_ren,
    output [35:0]  rn_bist_addr,
    output [255:0] rn_bist_din,
    output [255:0] rn_bist_bm,
    input  [255:0] rn_bist_rdata,

    output [3:0]   ry_bist_en,
    output [3:0]   ry_bist_men,
    output [3:0]   ry_bist_wen,
    output [3:0]   ry_bist_ren,
    output [35:0]  ry_bist_addr,
    output [255:0] ry_bist_din,
    output [255:0] ry_bist_bm,
    input  [255:0] ry_bist_rdata,

    output [1:0]   weight_bist_en,
    output [1:0]   weight_bist_men,
    output [1:0]   weight_bist_wen,
    output [1:0]   weight_bist_ren,
    output [17:0]  weight_bist_addr,
    output [127:0] weight_bist_din,
    output [127:0] weight_bist_bm,
    input  [127:0] weight_bist_rdata,

    output         gain_bist_en,
    output         gain_bist_men,
    output         gain_bist_wen,
    output         gain_bist_ren,
    output [7:0]   gain_bist_addr,
    output [15:0]  gain_bist_din,
    output [15:0]  gain_bist_bm,
    input  [15:0]  gain_bist_rdata,

    output [2:0]   steer_bist_en,
    output [2:0]   steer_bist_men,
    output [2:0]   steer_bist_wen,
    output [2:0]   steer_bist_ren,
    output [26:0]  steer_bist_addr,
    output [95:0]  steer_bist_din,
    output [95:0]  steer_bist_bm,
    input  [95:0]  steer_bist_rdata
);

    localparam [2:0] IDLE       = 3'd0;
    localparam [2:0] SETTLE_IN  = 3'd1;
    localparam [2:0] RUN        = 3'd2;
    localparam [2:0] SETTLE_OUT = 3'd3;
    localparam [2:0] DRAIN      = 3'd4;

    localparam [2:0] LAST_GROUP = 3'd4;
    localparam       GAIN_MACRO = 10;

    // SEQUENCE STATE
    reg [2:0] phase;
    reg [2:0] group;
    reg [2:0] element;  // March C- element 0 to 5
    reg       step;     // second operation of a two-operation element
    reg [8:0] address;

    // OPERATION DECODE
    wire single_op  = (element == 3'd0) | (element == 3'd5);
    wire step_last  = single_op | step;
    wire descending = (element == 3'd3) | (element == 3'd4);
    wire address_last = descending ? (address == 9'd0) : (address == 9'd511);
    wire next_descending = (element == 3'd2) | (element == 3'd3);

    wire op_read  = (element != 3'd0) & ~step;
    wire op_write = ~op_read;
    wire op_data  = op_read ? ((element == 3'd2) | (element == 3'd4)) : ((element == 3'd1) | (element == 3'd3));

    wire running = (phase == RUN);
    wire restart = start & (phase == IDLE);

    // READ PIPELINE
    reg  [13:0] read_q;
    reg  [13:0] read_d1;
    reg  [13:0] read_d2;
    reg  [13:0] read_d3;
    reg         expect_d1;
    reg         expect_d2;
    reg         expect_d3;
    wire        reads_in_flight = |{read_q, read_d1, read_d2, read_d3};

    // PHASE AND COUNTERS
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase   <= IDLE;
            group   <= 3'd0;
            element <= 3'd0;
            step    <= 1'b0;
            address <= 9'd0;
        end else begin
            case (phase)
                // Element, step and address are already zero after a reset
                // and at the end of a run.
                IDLE: begin
                    if (start) begin
                        phase <= SETTLE_IN;
                        group <= 3'd0;
                    end
                end

                SETTLE_IN: begin
                    phase <= RUN;
                end

                RUN: begin
                    if (!step_last) begin
                        step <= 1'b1;
                    end else begin
                        step <= 1'b0;
                        if (!address_last) begin
                            address <= descending ? address - 9'd1 : address + 9'd1;
                        end else if (element != 3'd5) begin
                            element <= element + 3'd1;
                            address <= next_descending ? 9'd511 : 9'd0;
                        end else begin
                            element <= 3'd0;
                            address <= 9'd0;
                            if (group == LAST_GROUP) begin
                                phase <= SETTLE_OUT;
                            end else begin
                                group <= group + 3'd1;
                            end
                        end
                    end
                end

                SETTLE_OUT: begin
                    phase <= DRAIN;
                end

                default: begin
                    if (!reads_in_flight) begin
                        phase <= IDLE;
                    end
                end
            endcase
        end
    end

    // GROUP SELECT
    // Group g marches macros 3g to 3g+2 in fail_map order. The gain macro has
    // 256 words, so it sits out the upper half of every address sweep.
    wire [13:0] group_mask;

    genvar m;
    generate
        for (m = 0; m < 14; m = m + 1) begin : select
            localparam integer MACRO_GROUP = m / 3;

            if (m == GAIN_MACRO) begin : half
                assign group_mask[m] = (group == MACRO_GROUP[2:0]) & ~address[8];
            end else begin : full
                assign group_mask[m] = (group == MACRO_GROUP[2:0]);
            end
        end
    endgenerate

    // OUTPUT REGISTERS
    reg        bist_en_q;
    reg [13:0] men_q;
    reg [13:0] wen_q;
    reg [8:0]  addr_q;
    reg        data_q;

    // bist_en_q has no reset. A reset during a run clears the enables at once
    // and lets A_BIST_EN fall one clock later, which keeps the quiet cycle.
    always @(posedge clk) begin
        bist_en_q <= (phase == SETTLE_IN) | running | (phase == SETTLE_OUT);
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            men_q     <= 14'd0;
            wen_q     <= 14'd0;
            read_q    <= 14'd0;
            addr_q    <= 9'd0;
            data_q    <= 1'b0;
        end else begin
            men_q     <= {14{running}} & group_mask;
            wen_q     <= {14{running & op_write}} & group_mask;
            read_q    <= {14{running & op_read}} & group_mask;
            addr_q    <= address;
            data_q    <= op_data;
        end
    end

    // COMPARE
    // Every pattern is solid, so a macro's read is checked as all zeros or
    // all ones over its own width.
    wire [13:0] mismatch;

    generate
        for (m = 0; m < 4; m = m + 1) begin : compare_rn
            wire [63:0] word = rn_bist_rdata[64*m+63:64*m];
            assign mismatch[m] = read_d3[m] & (expect_d3 ? ~&word : |word);
        end

        for (m = 0; m < 4; m = m + 1) begin : compare_ry
            wire [63:0] word = ry_bist_rdata[64*m+63:64*m];
            assign mismatch[4+m] = read_d3[4+m] & (expect_d3 ? ~&word : |word);
        end

        for (m = 0; m < 2; m = m + 1) begin : compare_weight
            wire [63:0] word = weight_bist_rdata[64*m+63:64*m];
            assign mismatch[8+m] = read_d3[8+m] & (expect_d3 ? ~&word : |word);
        end

        for (m = 0; m < 3; m = m + 1) begin : compare_steer
            wire [31:0] word = steer_bist_rdata[32*m+31:32*m];
            assign mismatch[11+m] = read_d3[11+m] & (expect_d3 ? ~&word : |word);
        end
    endgenerate

    assign mismatch[10] = read_d3[10] & (expect_d3 ? ~&gain_bist_rdata : |gain_bist_rdata);

    // RESULT
    reg [13:0] fail_q;
    reg        done_q;
    reg        pass_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_d1   <= 14'd0;
            read_d2   <= 14'd0;
            read_d3   <= 14'd0;
            expect_d1 <= 1'b0;
            expect_d2 <= 1'b0;
            expect_d3 <= 1'b0;
        end else begin
            read_d1   <= read_q;
            read_d2   <= read_d1;
            read_d3   <= read_d2;
            expect_d1 <= data_q;
            expect_d2 <= expect_d1;
            expect_d3 <= expect_d2;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fail_q <= 14'd0;
            done_q <= 1'b0;
            pass_q <= 1'b0;
        end else if (restart) begin
            fail_q <= 14'd0;
            done_q <= 1'b0;
            pass_q <= 1'b0;
        end else begin
            fail_q <= fail_q | mismatch;
            if ((phase == DRAIN) & ~reads_in_flight) begin
                done_q <= 1'b1;
                pass_q <= ~|fail_q;
            end
        end
    end

    assign busy     = (phase != IDLE);
    assign done     = done_q;
    assign pass     = pass_q;
    assign fail     = done_q & ~pass_q;
    assign fail_map = fail_q;

    // BIST BUNDLES
    assign rn_bist_en   = {4{bist_en_q}};
    assign rn_bist_men  = men_q[3:0];
    assign rn_bist_wen  = wen_q[3:0];
    assign rn_bist_ren  = read_q[3:0];
    assign rn_bist_addr = {4{addr_q}};
    assign rn_bist_din  = {256{data_q}};
    assign rn_bist_bm   = {256{1'b1}};

    assign ry_bist_en   = {4{bist_en_q}};
    assign ry_bist_men  = men_q[7:4];
    assign ry_bist_wen  = wen_q[7:4];
    assign ry_bist_ren  = read_q[7:4];
    assign ry_bist_addr = {4{addr_q}};
    assign ry_bist_din  = {256{data_q}};
    assign ry_bist_bm   = {256{1'b1}};

    assign weight_bist_en   = {2{bist_en_q}};
    assign weight_bist_men  = men_q[9:8];
    assign weight_bist_wen  = wen_q[9:8];
    assign weight_bist_ren  = read_q[9:8];
    assign weight_bist_addr = {2{addr_q}};
    assign weight_bist_din  = {128{data_q}};
    assign weight_bist_bm   = {128{1'b1}};

    assign gain_bist_en   = bist_en_q;
    assign gain_bist_men  = men_q[10];
    assign gain_bist_wen  = wen_q[10];
    assign gain_bist_ren  = read_q[10];
    assign gain_bist_addr = addr_q[7:0];
    assign gain_bist_din  = {16{data_q}};
    assign gain_bist_bm   = {16{1'b1}};

    assign steer_bist_en   = {3{bist_en_q}};
    assign steer_bist_men  = men_q[13:11];
    assign steer_bist_wen  = wen_q[13:11];
    assign steer_bist_ren  = read_q[13:11];
    assign steer_bist_addr = {3{addr_q}};
    assign steer_bist_din  = {96{data_q}};
    assign steer_bist_bm   = {96{1'b1}};

endmodule
