// Registered wrapper around one 512x32 single-port SRAM macro.
module sram_512x32 (
    input         clk,
    input         en,
    input         we,
    input  [8:0]  addr,
    input  [31:0] wdata,
    output [31:0] rdata,
    input         bist_en,
    input         bist_men,
    input         bist_wen,
    input         bist_ren,
    input  [8:0]  bist_addr,
    input  [31:0] bist_din,
    input  [31:0] bist_bm,
    output [31:0] bist_rdata
);

    // FUNCTIONAL LAUNCH REGISTERS
    reg        men_q;
    reg        wen_q;
    reg        ren_q;
    reg [8:0]  addr_q;
    reg [31:0] din_q;

    always @(posedge clk) begin
        men_q  <= en;
        wen_q  <= en & we;
        ren_q  <= en & ~we;
        addr_q <= addr;
        din_q  <= wdata;
    end

    // BIST LAUNCH REGISTERS
    reg        bist_en_q;
    reg        bist_men_q;
    reg        bist_wen_q;
    reg        bist_ren_q;
    reg [8:0]  bist_addr_q;
    reg [31:0] bist_din_q;
    reg [31:0] bist_bm_q;

    always @(posedge clk) begin
        bist_en_q   <= bist_en;
        bist_men_q  <= bist_men;
        bist_wen_q  <= bist_wen;
        bist_ren_q  <= bist_ren;
        bist_addr_q <= bist_addr;
        bist_din_q  <= bist_din;
        bist_bm_q   <= bist_bm;
    end

    // MACRO
    wire [31:0] macro_dout;

    RM_IHPSG13_1P_512x32_c2_bm_bist macro (
        .A_CLK       (clk),
        .A_MEN       (men_q),
        .A_WEN       (wen_q),
        .A_REN       (ren_q),
        .A_ADDR      (addr_q),
        .A_DIN       (din_q),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_dout),
        .A_BM        ({32{1'b1}}),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_en_q),
        .A_BIST_MEN  (bist_men_q),
        .A_BIST_WEN  (bist_wen_q),
        .A_BIST_REN  (bist_ren_q),
        .A_BIST_ADDR (bist_addr_q),
        .A_BIST_DIN  (bist_din_q),
        .A_BIST_BM   (bist_bm_q)
    );

    // READ CAPTURE
    reg        read_done_q;
    reg [31:0] dout_q;

    always @(posedge clk) begin
        read_done_q <= bist_en_q ? (bist_men_q & bist_ren_q) : (men_q & ren_q);
    end

    always @(posedge clk) begin
        if (read_done_q) begin
            dout_q <= macro_dout;
        end
    end

    assign rdata      = dout_q;
    assign bist_rdata = dout_q;

endmodule
