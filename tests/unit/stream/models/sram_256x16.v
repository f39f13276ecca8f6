// Cycle model of the 256x16 wrapper: request registered, macro one cycle later, data registered.
/* verilator lint_off UNUSEDSIGNAL */
module sram_256x16 (
  input         clk,
  input         en,
  input         we,
  input  [7:0]  addr,
  input  [15:0] wdata,
  output [15:0] rdata,
  input         bist_en,
  input         bist_men,
  input         bist_wen,
  input         bist_ren,
  input  [7:0]  bist_addr,
  input  [15:0] bist_din,
  input  [15:0] bist_bm,
  output [15:0] bist_rdata
);

  reg [15:0] memory [0:255];
  reg        en_q;
  reg        we_q;
  reg [7:0]  addr_q;
  reg [15:0] wdata_q;
  reg        read_q;
  reg [15:0] dout;
  reg [15:0] rdata_q;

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
