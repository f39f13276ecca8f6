// Random apply reads, solver and coherence writes, init writes and resets on both arbiters, checked against a shadow memory.
`timescale 1ns/1ps
module tb_arbiters;

  reg clk = 1'b0;
  reg rst_n = 1'b0;

  always #4.255 clk = ~clk;

  // WEIGHT ARBITER
  reg          ap_req = 1'b0;
  reg  [7:0]   ap_bin = 8'd0;
  wire         ap_gnt;
  wire         ap_rvalid;
  wire [63:0]  ap_rdata_left;
  wire [63:0]  ap_rdata_right;
  reg          w_req = 1'b0;
  reg  [7:0]   w_bin = 8'd0;
  reg  [127:0] w_left = 128'd0;
  reg  [127:0] w_right = 128'd0;
  wire         w_gnt;
  reg          winit_req = 1'b0;
  reg  [8:0]   winit_addr = 9'd0;
  reg  [63:0]  winit_left = 64'd0;
  reg  [63:0]  winit_right = 64'd0;
  wire         winit_gnt;
  wire [63:0]  bist_left_rdata;
  wire [63:0]  bist_right_rdata;

  weight_arbiter weights (
    .clk (clk), .rst_n (rst_n),
    .ap_req (ap_req), .ap_bin (ap_bin), .ap_gnt (ap_gnt), .ap_rvalid (ap_rvalid),
    .ap_rdata_left (ap_rdata_left), .ap_rdata_right (ap_rdata_right),
    .w_req (w_req), .w_bin (w_bin), .w_left (w_left), .w_right (w_right), .w_gnt (w_gnt),
    .init_req (winit_req), .init_addr (winit_addr), .init_wdata_left (winit_left),
    .init_wdata_right (winit_right), .init_gnt (winit_gnt),
    .bist_left_en (1'b0), .bist_left_men (1'b0), .bist_left_wen (1'b0), .bist_left_ren (1'b0),
    .bist_left_addr (9'd0), .bist_left_din (64'd0), .bist_left_bm (64'd0), .bist_left_rdata (bist_left_rdata),
    .bist_right_en (1'b0), .bist_right_men (1'b0), .bist_right_wen (1'b0), .bist_right_ren (1'b0),
    .bist_right_addr (9'd0), .bist_right_din (64'd0), .bist_right_bm (64'd0), .bist_right_rdata (bist_right_rdata)
  );

  // GAIN ARBITER
  reg          gr_req = 1'b0;
  reg  [7:0]   gr_bin = 8'd0;
  wire         gr_gnt;
  wire         gr_rvalid;
  wire [15:0]  gr_rdata;
  reg          g_req = 1'b0;
  reg  [7:0]   g_bin = 8'd0;
  reg  [15:0]  g_wdata = 16'd0;
  wire         g_gnt;
  reg          ginit_req = 1'b0;
  reg  [7:0]   ginit_addr = 8'd0;
  reg  [15:0]  ginit_wdata = 16'd0;
  wire         ginit_gnt;
  wire [15:0]  bist_gain_rdata;

  gain_arbiter gains (
    .clk (clk), .rst_n (rst_n),
    .gr_req (gr_req), .gr_bin (gr_bin), .gr_gnt (gr_gnt), .gr_rvalid (gr_rvalid), .gr_rdata (gr_rdata),
    .g_req (g_req), .g_bin (g_bin), .g_wdata (g_wdata), .g_gnt (g_gnt),
    .init_req (ginit_req), .init_addr (ginit_addr), .init_wdata (ginit_wdata), .init_gnt (ginit_gnt),
    .bist_en (1'b0), .bist_men (1'b0), .bist_wen (1'b0), .bist_ren (1'b0),
    .bist_addr (8'd0), .bist_din (16'd0), .bist_bm (16'd0), .bist_rdata (bist_gain_rdata)
  );

  integer errors = 0;

  task fail;
    input [8*80-1:0] message;
    begin
      errors = errors + 1;
      if (errors <= 20)
        $display("ERROR at %0t: %0s", $time, message);
    end
  endtask

  // SHADOW MEMORIES
  // Every solver write stamps all eight weights of a bin with one serial
  // number, so a read pair that mixes two writes shows two numbers.
  reg  [63:0] shadow_left [0:511];
  reg  [63:0] shadow_right [0:511];
  reg  [15:0] shadow_gain [0:255];
  reg  [15:0] serial = 16'd1;
  integer     i;

  function [31:0] stamp;
    input [15:0] number;
    input [7:0]  bin;
    input [1:0]  weight;
    input        ear;
    begin
      stamp = {number, bin, 5'd0, ear, weight};
    end
  endfunction

  // REQUESTERS
  // Requests are raised at random at the falling edge and held until granted.
  // Init writes go to bins 8 to 15, which apply never reads, because they
  // write single words and would split a pair by design.
  reg reset_phase = 1'b0;
  reg running = 1'b0;

  always @(negedge clk) begin
    if (running) begin
      if (!ap_req && ($urandom % 6 == 0)) begin
        ap_req = 1'b1;
        ap_bin = $urandom % 8;
      end
      if (!w_req && ($urandom % 3 == 0)) begin
        w_req = 1'b1;
        w_bin = $urandom % 8;
        serial = serial + 16'd1;
        w_left = {stamp(serial, w_bin, 3, 0), stamp(serial, w_bin, 2, 0), stamp(serial, w_bin, 1, 0), stamp(serial, w_bin, 0, 0)};
        w_right = {stamp(serial, w_bin, 3, 1), stamp(serial, w_bin, 2, 1), stamp(serial, w_bin, 1, 1), stamp(serial, w_bin, 0, 1)};
      end
      if (!winit_req && ($urandom % 20 == 0)) begin
        winit_req = 1'b1;
        winit_addr = 16 + $urandom % 16;
        serial = serial + 16'd1;
        winit_left = {stamp(serial, winit_addr[8:1], 1, 0), stamp(serial, winit_addr[8:1], 0, 0)};
        winit_right = {stamp(serial, winit_addr[8:1], 1, 1), stamp(serial, winit_addr[8:1], 0, 1)};
      end
      if (!gr_req && ($urandom % 4 == 0)) begin
        gr_req = 1'b1;
        gr_bin = $urandom % 8;
      end
      if (!g_req && ($urandom % 3 == 0)) begin
        g_req = 1'b1;
        g_bin = $urandom % 8;
        g_wdata = $urandom;
      end
      if (!ginit_req && ($urandom % 10 == 0)) begin
        ginit_req = 1'b1;
        ginit_addr = $urandom % 8;
        ginit_wdata = $urandom;
      end
    end
  end

  // GRANT CHECKS AND SHADOW UPDATE
  integer     cycle = 0;
  integer     ap_waiting = 0;
  integer     ap_grants = 0;
  integer     ap_waits = 0;
  integer     write_grants = 0;
  integer     gain_grants = 0;
  integer     reads_pending = 0;
  reg  [63:0] expect_left [0:63];
  reg  [63:0] expect_right [0:63];
  integer     expect_cycle [0:63];
  integer     expect_head = 0;
  integer     expect_tail = 0;
  reg  [15:0] expect_gain [0:63];
  integer     gain_cycle [0:63];
  integer     gain_head = 0;
  integer     gain_tail = 0;
  reg         second_cycle = 1'b0;
  reg  [7:0]  second_bin;
  reg         second_write = 1'b0;
  reg  [63:0] second_left;
  reg  [63:0] second_right;

  always @(posedge clk) begin
    cycle = cycle + 1;

    if (!rst_n || reset_phase) begin
      if (ap_gnt | w_gnt | winit_gnt | gr_gnt | g_gnt | ginit_gnt)
        fail("grant in reset or in the first cycle after it");
      second_cycle = 1'b0;
      ap_waiting = 0;
      expect_head = expect_tail;
      gain_head = gain_tail;
    end else begin
      if (ap_req && !ap_gnt) begin
        ap_waiting = ap_waiting + 1;
        if (ap_waiting > 1)
          fail("apply read waited more than one cycle");
      end
      if (gr_req && !gr_gnt)
        fail("apply gain read waited");
      if ((ap_gnt + w_gnt + winit_gnt) > 1 || (gr_gnt + g_gnt + ginit_gnt) > 1)
        fail("two grants in one cycle");
      if (second_cycle && (ap_gnt | w_gnt | winit_gnt))
        fail("grant in the second cycle of a pair");

      // the second word of a pair goes to the memory in this cycle
      if (second_cycle && second_write) begin
        shadow_left[{second_bin, 1'b1}] = second_left;
        shadow_right[{second_bin, 1'b1}] = second_right;
      end
      if (second_cycle && !second_write) begin
        expect_left[expect_tail % 64] = shadow_left[{second_bin, 1'b1}];
        expect_right[expect_tail % 64] = shadow_right[{second_bin, 1'b1}];
        expect_cycle[expect_tail % 64] = cycle + 2;
        expect_tail = expect_tail + 1;
      end
      second_cycle = 1'b0;

      if (ap_gnt) begin
        ap_grants = ap_grants + 1;
        if (ap_waiting)
          ap_waits = ap_waits + 1;
        ap_waiting = 0;
        expect_left[expect_tail % 64] = shadow_left[{ap_bin, 1'b0}];
        expect_right[expect_tail % 64] = shadow_right[{ap_bin, 1'b0}];
        expect_cycle[expect_tail % 64] = cycle + 2;
        expect_tail = expect_tail + 1;
        second_cycle = 1'b1;
        second_write = 1'b0;
        second_bin = ap_bin;
      end
      if (w_gnt) begin
        write_grants = write_grants + 1;
        shadow_left[{w_bin, 1'b0}] = w_left[63:0];
        shadow_right[{w_bin, 1'b0}] = w_right[63:0];
        second_cycle = 1'b1;
        second_write = 1'b1;
        second_bin = w_bin;
        second_left = w_left[127:64];
        second_right = w_right[127:64];
      end
      if (winit_gnt) begin
        shadow_left[winit_addr] = winit_left;
        shadow_right[winit_addr] = winit_right;
      end

      if (gr_gnt) begin
        gain_grants = gain_grants + 1;
        expect_gain[gain_tail % 64] = shadow_gain[gr_bin];
        gain_cycle[gain_tail % 64] = cycle + 2;
        gain_tail = gain_tail + 1;
      end
      if (g_gnt)
        shadow_gain[g_bin] = g_wdata;
      if (ginit_gnt)
        shadow_gain[ginit_addr] = ginit_wdata;
    end

    if (ap_gnt)
      ap_req <= 1'b0;
    if (w_gnt)
      w_req <= 1'b0;
    if (winit_gnt)
      winit_req <= 1'b0;
    if (gr_gnt)
      gr_req <= 1'b0;
    if (g_gnt)
      g_req <= 1'b0;
    if (ginit_gnt)
      ginit_req <= 1'b0;
  end

  // READ DATA CHECKS
  // A read pair is compared whole, so a pair that mixes two solver writes fails.
  reg [63:0] first_left;
  reg [63:0] first_right;
  reg        first_seen = 1'b0;

  always @(negedge clk) begin
    if (rst_n && !reset_phase && expect_head != expect_tail && expect_cycle[expect_head % 64] == cycle) begin
      if (!ap_rvalid)
        fail("apply weight data not valid three cycles after the grant");
      else if (ap_rdata_left != expect_left[expect_head % 64] || ap_rdata_right != expect_right[expect_head % 64])
        fail("apply weight data differs from the shadow");
      else if (!first_seen) begin
        first_left = ap_rdata_left;
        first_right = ap_rdata_right;
      end else if (ap_rdata_left[63:48] != first_left[63:48] || ap_rdata_right[63:48] != first_right[63:48])
        fail("weight pair mixes two writes");
      first_seen = !first_seen;
      expect_head = expect_head + 1;
    end else if (rst_n && ap_rvalid && !reset_phase)
      fail("unexpected ap_rvalid");

    if (rst_n && !reset_phase && gain_head != gain_tail && gain_cycle[gain_head % 64] == cycle) begin
      if (!gr_rvalid || gr_rdata != expect_gain[gain_head % 64])
        fail("gain data differs or not valid three cycles after the grant");
      gain_head = gain_head + 1;
    end else if (rst_n && gr_rvalid && !reset_phase)
      fail("unexpected gr_rvalid");
  end

  // FIRST CYCLE AFTER RESET
  reg release_edge = 1'b0;

  always @(posedge clk)
    if (reset_phase && rst_n)
      release_edge <= 1'b1;

  always @(negedge clk)
    if (release_edge) begin
      reset_phase = 1'b0;
      release_edge = 1'b0;
    end

  // REFILL
  // Writes both words of bins 0 to 7 through the init port, as memory_init
  // does after a reset, since a reset can cut a solver pair in half. Its
  // first request, and one request to the gain arbiter, are raised in the
  // first cycle after the reset ends.
  task refill;
    integer word;
    begin
      for (word = 0; word < 16; word = word + 1) begin
        if (word % 2 == 0)
          serial = serial + 16'd1;
        winit_req = 1'b1;
        winit_addr = word;
        winit_left = {stamp(serial, word / 2, 2 * (word % 2) + 1, 0), stamp(serial, word / 2, 2 * (word % 2), 0)};
        winit_right = {stamp(serial, word / 2, 2 * (word % 2) + 1, 1), stamp(serial, word / 2, 2 * (word % 2), 1)};
        @(posedge clk);
        while (!winit_gnt)
          @(posedge clk);
        @(negedge clk);
      end
      winit_req = 1'b0;
      for (word = 0; word < 8; word = word + 1) begin
        ginit_req = 1'b1;
        ginit_addr = word;
        ginit_wdata = $urandom;
        @(posedge clk);
        while (!ginit_gnt)
          @(posedge clk);
        @(negedge clk);
      end
      ginit_req = 1'b0;
      first_seen = 1'b0;
    end
  endtask

  // RUN
  // Bins are confined to 0..7 so that writes and reads meet often. Each
  // reset lands at a random point of a slot, with requests held across it.
  integer episode;

  initial begin
    for (i = 0; i < 512; i = i + 1) begin
      shadow_left[i] = 64'd0;
      shadow_right[i] = 64'd0;
    end
    for (i = 0; i < 256; i = i + 1)
      shadow_gain[i] = 16'd0;
    #30;
    rst_n = 1'b1;
    reset_phase = 1'b1;
    refill;

    running = 1'b1;
    for (episode = 0; episode < 40; episode = episode + 1) begin
      repeat (200 + $urandom % 50) @(negedge clk);
      #($urandom % 8);
      rst_n = 1'b0;
      reset_phase = 1'b1;
      running = 1'b0;
      ap_req = 1'b0;
      w_req = 1'b0;
      winit_req = 1'b0;
      gr_req = 1'b0;
      g_req = 1'b0;
      ginit_req = 1'b0;
      repeat (1 + $urandom % 3) @(negedge clk);
      rst_n = 1'b1;
      case (episode % 3)
        0: gr_req = 1'b1;
        1: g_req = 1'b1;
        default: ginit_req = 1'b1;
      endcase
      refill;
      running = 1'b1;
    end
    running = 1'b0;
    repeat (20) @(negedge clk);

    if (ap_grants < 500 || ap_waits < 100 || write_grants < 500 || gain_grants < 500)
      fail("too little contention");
    $display("apply reads %0d (%0d waited one cycle), solver writes %0d, gain reads %0d",
             ap_grants, ap_waits, write_grants, gain_grants);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #2000000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
