// One covariance memory (R_y or R_n) of four 512x64 macros and its access arbiter.
module covariance_arbiter (
    input          clk,
    input          rst_n,

    input          upd_hold,
    input          upd_en,
    input          upd_we,
    input  [8:0]   upd_addr,
    input  [255:0] upd_wdata,
    output [255:0] upd_rdata,

    input          rd_req,
    input  [7:0]   rd_bin,
    input          rd_pair,
    output         rd_gnt,
    output         rd_rvalid,
    output [255:0] rd_rdata,

    input          init_req,
    input  [8:0]   init_addr,
    input  [255:0] init_wdata,
    output         init_gnt,

    input  [3:0]   bist_en,
    input  [3:0]   bist_men,
    input  [3:0]   bist_wen,
    input  [3:0]   bist_ren,
    input  [35:0]  bist_addr,
    input  [255:0] bist_din,
    input  [255:0] bist_bm,
    output [255:0] bist_rdata
);

    // GRANT
    // The update owns the group while upd_hold is high and needs no grant.
    // A reader pair, once granted, sends its odd word in the next cycle.
    reg       ready;
    reg       second_word;
    reg [7:0] pair_bin;

    wire free = ready & ~upd_hold & ~second_word;

    assign rd_gnt   = free & rd_req;
    assign init_gnt = free & init_req & ~rd_req;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ready       <= 1'b0;
            second_word <= 1'b0;
            pair_bin    <= 8'd0;
        end else begin
            ready       <= 1'b1;
            second_word <= rd_gnt & rd_pair;
            if (rd_gnt) begin
                pair_bin <= rd_bin;
            end
        end
    end

    // READ RETURN
    wire      reader_issue = rd_gnt | second_word;
    reg [2:0] reader_flight;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reader_flight <= 3'd0;
        end else begin
            reader_flight <= {reader_flight[1:0], reader_issue};
        end
    end

    assign rd_rvalid = reader_flight[2];

    // MACRO REQUEST
    wire         macro_en    = upd_en | reader_issue | init_gnt;
    wire         macro_we    = upd_en ? upd_we : init_gnt;
    wire [8:0]   macro_addr  = upd_en ? upd_addr
                             : second_word ? {pair_bin, 1'b1}
                             : rd_gnt ? {rd_bin, 1'b0}
                             : init_addr;
    wire [255:0] macro_wdata = upd_en ? upd_wdata : init_wdata;
    wire [255:0] macro_rdata;

    genvar macro;
    generate
        for (macro = 0; macro < 4; macro = macro + 1) begin : macros
            sram_512x64 memory (
                .clk        (clk),
                .en         (macro_en),
                .we         (macro_we),
                .addr       (macro_addr),
                .wdata      (macro_wdata[64 * macro +: 64]),
                .rdata      (macro_rdata[64 * macro +: 64]),
                .bist_en    (bist_en[macro]),
                .bist_men   (bist_men[macro]),
                .bist_wen   (bist_wen[macro]),
                .bist_ren   (bist_ren[macro]),
                .bist_addr  (bist_addr[9 * macro +: 9]),
                .bist_din   (bist_din[64 * macro +: 64]),
                .bist_bm    (bist_bm[64 * macro +: 64]),
                .bist_rdata (bist_rdata[64 * macro +: 64])
            );
        end
    endgenerate

    assign upd_rdata = macro_rdata;
    assign rd_rdata  = macro_rdata;

endmodule
