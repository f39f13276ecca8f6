// Shares the left and right weight memories between apply reads, solver writes and initialization.
module weight_arbiter (
  input          clk,
  input          rst_n,

  // APPLY READ
  input          ap_req,
  input  [7:0]   ap_bin,
  output         ap_gnt,
  output         ap_rvalid,
  output [63:0]  ap_rdata_left,
  output [63:0]  ap_rdata_right,

  // SOLVER WRITE
  input          w_req,
  input  [7:0]   w_bin,
  input  [127:0] w_left,                 // {w3, w2, w1, w0}
  input  [127:0] w_right,
  output         w_gnt,

  // INIT WRITE
  input          init_req,
  input  [8:0]   init_addr,
  input  [63:0]  init_wdata_left,
  input  [63:0]  init_wdata_right,
  output         init_gnt,

  // BIST
  input          bist_left_en,
  input          bist_left_men,
  input          bist_left_wen,
  input          bist_left_ren,
  input  [8:0]   bist_left_addr,
  input  [63:0]  bist_left_din,
  input  [63:0]  bist_left_bm,
  output [63:0]  bist_left_rdata,
  input          bist_right_en,
  input          bist_right_men,
  input          bist_right_wen,
  input          bist_right_ren,
  input  [8:0]   bist_right_addr,
  input  [63:0]  bist_right_din,
  input  [63:0]  bist_right_bm,
  output [63:0]  bist_right_rdata
);

  reg        ready;                      // no grant in reset or in the cycle after it
  reg        second;                     // word 2k+1 of a granted pair goes out this cycle
  reg        second_write;
  reg [7:0]  second_bin;
  reg [63:0] second_left;
  reg [63:0] second_right;
  reg [2:0]  read_age;

  // GRANTS
  wire slot_free = ready & ~second;

  assign ap_gnt = slot_free & ap_req;
  assign w_gnt = slot_free & ~ap_req & w_req;
  assign init_gnt = slot_free & ~ap_req & ~w_req & init_req;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready <= 1'b0;
      second <= 1'b0;
      read_age <= 3'd0;
    end else begin
      ready <= 1'b1;
      second <= ap_gnt | w_gnt;
      read_age <= {read_age[1:0], ap_gnt | (second & ~second_write)};
    end
  end

  always @(posedge clk) begin
    if (ap_gnt | w_gnt) begin
      second_write <= w_gnt;
      second_bin <= ap_gnt ? ap_bin : w_bin;
    end

    if (w_gnt) begin
      second_left <= w_left[127:64];
      second_right <= w_right[127:64];
    end
  end

  // MEMORY PORT
  wire        mem_en = second | ap_gnt | w_gnt | init_gnt;
  wire        mem_we = (second & second_write) | w_gnt | init_gnt;
  wire [8:0]  mem_addr = second ? {second_bin, 1'b1} : ap_gnt ? {ap_bin, 1'b0} : w_gnt ? {w_bin, 1'b0} : init_addr;
  wire [63:0] mem_left = second ? second_left : w_gnt ? w_left[63:0] : init_wdata_left;
  wire [63:0] mem_right = second ? second_right : w_gnt ? w_right[63:0] : init_wdata_right;

  assign ap_rvalid = read_age[2];

  sram_512x64 weights_left (
    .clk        (clk),
    .en         (mem_en),
    .we         (mem_we),
    .addr       (mem_addr),
    .wdata      (mem_left),
    .rdata      (ap_rdata_left),
    .bist_en    (bist_left_en),
    .bist_men   (bist_left_men),
    .bist_wen   (bist_left_wen),
    .bist_ren   (bist_left_ren),
    .bist_addr  (bist_left_addr),
    .bist_din   (bist_left_din),
    .bist_bm    (bist_left_bm),
    .bist_rdata (bist_left_rdata)
  );

  sram_512x64 weights_right (
    .clk        (clk),
    .en         (mem_en),
    .we         (mem_we),
    .addr       (mem_addr),
    .wdata      (mem_right),
    .rdata      (ap_rdata_right),
    .bist_en    (bist_right_en),
    .bist_men   (bist_right_men),
    .bist_wen   (bist_right_wen),
    .bist_ren   (bist_right_ren),
    .bist_addr  (bist_right_addr),
    .bist_din   (bist_right_din),
    .bist_bm    (bist_right_bm),
    .bist_rdata (bist_right_rdata)
  );

endmodule
