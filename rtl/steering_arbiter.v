// Arbitrates the steering memories between solver pair reads and ring writes.
module steering_arbiter (
    input         clk,
    input         rst_n,

    input         st_req,
    input  [7:0]  st_bin,
    output        st_gnt,
    output        st_rvalid,
    output [95:0] st_rdata,

    input         sw_req,
    input  [8:0]  sw_addr,
    input  [1:0]  sw_macro,
    input  [31:0] sw_data,
    output        sw_gnt,

    output        busy,

    input  [2:0]  bist_en,
    input  [2:0]  bist_men,
    input  [2:0]  bist_wen,
    input  [2:0]  bist_ren,
    input  [26:0] bist_addr,
    input  [95:0] bist_din,
    input  [95:0] bist_bm,
    output [95:0] bist_rdata
);

    // GRANT
    reg       ready;
    reg       second_word;  // odd word of a granted pair is due
    reg [7:0] pair_bin;

    assign st_gnt = ready & st_req & ~second_word;
    assign sw_gnt = ready & sw_req & ~st_req & ~second_word;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ready       <= 1'b0;
            second_word <= 1'b0;
            pair_bin    <= 8'd0;
        end else begin
            ready       <= 1'b1;
            second_word <= st_gnt;
            if (st_gnt) begin
                pair_bin <= st_bin;
            end
        end
    end

    // MACRO REQUEST
    wire       read_issue = st_gnt | second_word;
    wire [8:0] macro_addr = second_word ? {pair_bin, 1'b1} : (st_req ? {st_bin, 1'b0} : sw_addr);

    wire [2:0] macro_en;

    assign macro_en[0] = read_issue | (sw_gnt & (sw_macro == 2'd0));
    assign macro_en[1] = read_issue | (sw_gnt & (sw_macro == 2'd1));
    assign macro_en[2] = read_issue | (sw_gnt & (sw_macro == 2'd2));

    // READ RETURN
    reg [2:0] read_pipe;
    reg       write_pending;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pipe     <= 3'd0;
            write_pending <= 1'b0;
        end else begin
            read_pipe     <= {read_pipe[1:0], read_issue};
            write_pending <= sw_gnt;
        end
    end

    assign st_rvalid = read_pipe[2];

    // A granted write is still in the launch registers for one cycle.
    assign busy = sw_req | write_pending;

    // MACROS
    wire [95:0] macro_rdata;

    genvar m;
    generate
        for (m = 0; m < 3; m = m + 1) begin : steer
            sram_512x32 ram (
                .clk        (clk),
                .en         (macro_en[m]),
                .we         (sw_gnt),
                .addr       (macro_addr),
                .wdata      (sw_data),
                .rdata      (macro_rdata[32*m+31:32*m]),
                .bist_en    (bist_en[m]),
                .bist_men   (bist_men[m]),
                .bist_wen   (bist_wen[m]),
                .bist_ren   (bist_ren[m]),
                .bist_addr  (bist_addr[9*m+8:9*m]),
                .bist_din   (bist_din[32*m+31:32*m]),
                .bist_bm    (bist_bm[32*m+31:32*m]),
                .bist_rdata (bist_rdata[32*m+31:32*m])
            );
        end
    endgenerate

    assign st_rdata = macro_rdata;

endmodule
