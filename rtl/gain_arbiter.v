// Shares the gain memory between apply reads, coherence writes and initialization.
module gain_arbiter (
  input         clk,
  input         rst_n,

  // APPLY READ
  input         gr_req,
  input  [7:0]  gr_bin,
  output        gr_gnt,
  output        gr_rvalid,
  output [15:0] gr_rdata,                // bit 15 gate, bits 14:0 gain

  // COHERENCE WRITE
  input         g_req,
  input  [7:0]  g_bin,
  input  [15:0] g_wdata,
  output        g_gnt,

  // INIT WRITE
  input         init_req,
  input  [7:0]  init_addr,
  input  [15:0] init_wdata,
  output        init_gnt,

  // BIST
  input         bist_en,
  input         bist_men,
  input         bist_wen,
  input         bist_ren,
  input  [7:0]  bist_addr,
  input  [15:0] bist_din,
  input  [15:0] bist_bm,
  output [15:0] bist_rdata
);

  reg       ready;                       // no grant in reset or in the cycle after it
  reg [2:0] read_age;

  // GRANTS
  assign gr_gnt = ready & gr_req;
  assign g_gnt = ready & ~gr_req & g_req;
  assign init_gnt = ready & ~gr_req & ~g_req & init_req;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready <= 1'b0;
      read_age <= 3'd0;
    end else begin
      ready <= 1'b1;
      read_age <= {read_age[1:0], gr_gnt};
    end
  end

  assign gr_rvalid = read_age[2];

  // MEMORY PORT
  wire        mem_en = gr_gnt | g_gnt | init_gnt;
  wire        mem_we = g_gnt | init_gnt;
  wire [7:0]  mem_addr = gr_gnt ? gr_bin : g_gnt ? g_bin : init_addr;
  wire [15:0] mem_wdata = g_gnt ? g_wdata : init_wdata;

  sram_256x16 gains (
    .clk        (clk),
    .en         (mem_en),
    .we         (mem_we),
    .addr       (mem_addr),
    .wdata      (mem_wdata),
    .rdata      (gr_rdata),
    .bist_en    (bist_en),
    .bist_men   (bist_men),
    .bist_wen   (bist_wen),
    .bist_ren   (bist_ren),
    .bist_addr  (bist_addr),
    .bist_din   (bist_din),
    .bist_bm    (bist_bm),
    .bist_rdata (bist_rdata)
  );

endmodule
