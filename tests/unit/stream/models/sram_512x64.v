// Cycle model of the 512x64 wrapper: request registered, macro one cycle later, data registered.
/* verilator lint_off UNUSEDSIGNAL */
module sram_512x64 (
  input         clk,
  input         en,
  input         we,
  input  [8:0]  addr,
  input  [63:0] wdata,
  output [63:0] rdata,
  input         bist_en,
  input         bist_men,
  input         bist_wen,
  input         bist_ren,
  input  [8:0]  bist_addr,
  input  [63:0] bist_din,
  input  [63:0] bist_bm,
  output [63:0] bist_rdata
);

  reg [63:0] memory [0:511];
  reg        en_q;
  reg        we_q;
  reg [8:0]  addr_q;
  reg [63:0] wdata_q;
  reg        read_q;
  reg [63:0] dout;
  reg [63:0] rdata_q;

  always @(posedge clk) begin
    en_q <= bist_en ? bist_men : en;
    we_q <= bist_en ? bist_wen : we;
    addr_q <= bist_en ? bist_addr : addr;
    wdata_q <= bist_en ? bist_din : wdata;
    read_q <= en_q & ~we_q;
    if (en_q & we_q)
      memory[addr_q] <= wdata_q;
    if (en_q & ~we_q)
      dout <= memory[addr_q];
    if (read_q)
      rdata_q <= dout;
  end

  assign rdata = rdata_q;
  assign bist_rdata = rdata_q;

endmodule
