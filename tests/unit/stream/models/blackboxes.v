// Port-only wrappers for elaboration and synthesis checks of the stream units.
(* blackbox *)
module sync_cell #(parameter STAGES = 2) (
  input  clk,
  input  rst_n,
  input  d,
  output q
);
endmodule

(* blackbox *)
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
endmodule

(* blackbox *)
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
endmodule
