// Sends frames on the rx pins through the stream units and checks the tx pins against the model's words.
`timescale 1ns/1ps
module tb_stream;

  localparam real CORE_NS = 8.510;
  localparam integer APPLY_CYCLES = 12;          // last word out of frame_input to out_valid
  localparam real LATENCY_BOUND_NS = 19 * 8.510; // rx sampling edge to tx launch, without pads or tree

  reg clk = 1'b0;
  reg clk_rx = 1'b0;
  reg rst_n = 1'b0;
  reg rst_rx_n = 1'b0;
  real rx_half_ns;

  always #(CORE_NS / 2) clk = ~clk;

  initial begin
    rx_half_ns = 10.0;
    if ($test$plusargs("slow_rx"))
      rx_half_ns = 10.02;
    forever #(rx_half_ns) clk_rx = ~clk_rx;
  end

  // DESIGN
  reg         rx_frame = 1'b0;
  reg         rx_valid = 1'b0;
  reg  [15:0] rx_data = 16'd0;
  wire        fifo_valid;
  wire [17:0] fifo_word;
  wire        fifo_read;
  wire        overflow;

  wire         word_valid;
  wire [15:0]  word_data;
  wire [2:0]   word_index;
  wire [7:0]   word_bin;
  wire         x_valid;
  wire [7:0]   x_bin;
  wire [127:0] x_vector;
  wire         frame_start;
  wire         frame_end;
  wire         frame_cut;
  wire         err_early;
  wire         err_cut;
  wire         err_long;
  wire         err_late;
  wire         err_lost;
  wire         locked;

  wire         ap_req;
  wire [7:0]   ap_bin;
  wire         ap_gnt;
  wire         ap_rvalid;
  wire [63:0]  ap_rdata_left;
  wire [63:0]  ap_rdata_right;
  wire         gr_req;
  wire [7:0]   gr_bin;
  wire         gr_gnt;
  wire         gr_rvalid;
  wire [15:0]  gr_rdata;
  wire         gate_valid;
  wire [7:0]   gate_bin;
  wire         gate_open;
  wire         out_valid;
  wire [7:0]   out_bin;
  wire [31:0]  out_left;
  wire [31:0]  out_right;
  wire         tx_clk;
  wire         tx_frame;
  wire         tx_valid;
  wire [15:0]  tx_data;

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
  reg          g_req = 1'b0;
  reg  [7:0]   g_bin = 8'd0;
  reg  [15:0]  g_wdata = 16'd0;
  wire         g_gnt;
  reg          ginit_req = 1'b0;
  reg  [7:0]   ginit_addr = 8'd0;
  reg  [15:0]  ginit_wdata = 16'd0;
  wire         ginit_gnt;
  wire [63:0]  bist_left_rdata;
  wire [63:0]  bist_right_rdata;
  wire [15:0]  bist_gain_rdata;

  rx_port rx (
    .clk_rx (clk_rx), .rst_rx_n (rst_rx_n), .rx_frame (rx_frame), .rx_valid (rx_valid), .rx_data (rx_data),
    .clk (clk), .rst_n (rst_n), .rx_soft_reset_core (1'b0),
    .fifo_valid (fifo_valid), .fifo_word (fifo_word), .fifo_read (fifo_read), .overflow (overflow)
  );

  frame_input framer (
    .clk (clk), .rst_n (rst_n), .accept_enable (1'b1),
    .fifo_valid (fifo_valid), .fifo_word (fifo_word), .fifo_read (fifo_read),
    .word_valid (word_valid), .word_data (word_data), .word_index (word_index), .word_bin (word_bin),
    .x_valid (x_valid), .x_bin (x_bin), .x_vector (x_vector),
    .frame_start (frame_start), .frame_end (frame_end), .frame_cut (frame_cut),
    .err_early (err_early), .err_cut (err_cut), .err_long (err_long), .err_late (err_late),
    .err_lost (err_lost), .locked (locked)
  );

  apply_path applier (
    .clk (clk), .rst_n (rst_n),
    .word_valid (word_valid), .word_data (word_data), .word_index (word_index), .word_bin (word_bin),
    .ap_req (ap_req), .ap_bin (ap_bin), .ap_gnt (ap_gnt), .ap_rvalid (ap_rvalid),
    .ap_rdata_left (ap_rdata_left), .ap_rdata_right (ap_rdata_right),
    .gr_req (gr_req), .gr_bin (gr_bin), .gr_gnt (gr_gnt), .gr_rvalid (gr_rvalid), .gr_rdata (gr_rdata),
    .gate_valid (gate_valid), .gate_bin (gate_bin), .gate_open (gate_open),
    .out_valid (out_valid), .out_bin (out_bin), .out_left (out_left), .out_right (out_right)
  );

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

  gain_arbiter gains (
    .clk (clk), .rst_n (rst_n),
    .gr_req (gr_req), .gr_bin (gr_bin), .gr_gnt (gr_gnt), .gr_rvalid (gr_rvalid), .gr_rdata (gr_rdata),
    .g_req (g_req), .g_bin (g_bin), .g_wdata (g_wdata), .g_gnt (g_gnt),
    .init_req (ginit_req), .init_addr (ginit_addr), .init_wdata (ginit_wdata), .init_gnt (ginit_gnt),
    .bist_en (1'b0), .bist_men (1'b0), .bist_wen (1'b0), .bist_ren (1'b0),
    .bist_addr (8'd0), .bist_din (16'd0), .bist_bm (16'd0), .bist_rdata (bist_gain_rdata)
  );

  tx_port tx (
    .clk (clk), .rst_n (rst_n),
    .out_valid (out_valid), .out_bin (out_bin), .out_left (out_left), .out_right (out_right),
    .tx_clk (tx_clk), .tx_frame (tx_frame), .tx_valid (tx_valid), .tx_data (tx_data)
  );

  // CASE FILES
  reg  [63:0] weight_left_words [0:511];
  reg  [63:0] weight_right_words [0:511];
  reg  [15:0] gain_words [0:255];
  integer     rx_gap [0:8191];
  reg  [16:0] rx_word [0:8191];
  reg  [15:0] expect_tx [0:4*512-1];
  reg         expect_gate [0:511];
  integer     rx_count;
  integer     bin_count;
  integer     errors = 0;
  reg [1023:0] folder;
  reg [1023:0] expected;

  task fail;
    input [8*96-1:0] message;
    begin
      errors = errors + 1;
      if (errors <= 20)
        $display("ERROR at %0t ns: %0s", $time, message);
    end
  endtask

  task load_cases;
    integer file;
    integer fields;
    integer i;
    integer gap;
    integer frame_bit;
    integer value;
    integer bin;
    integer gate;
    reg [63:0] left;
    reg [63:0] right;
    reg [15:0] z0;
    reg [15:0] z1;
    reg [15:0] z2;
    reg [15:0] z3;
    begin
      if (!$value$plusargs("cases=%s", folder) || !$value$plusargs("expected=%s", expected)) begin
        $display("BENCH FAIL missing +cases or +expected");
        $finish;
      end
      file = $fopen({folder, "/path.mem"}, "r");
      if (file == 0) begin
        $display("BENCH FAIL cannot open path.mem");
        $finish;
      end
      for (i = 0; i < 512; i = i + 1) begin
        fields = $fscanf(file, "%h %h", left, right);
        weight_left_words[i] = left;
        weight_right_words[i] = right;
      end
      for (i = 0; i < 256; i = i + 1) begin
        fields = $fscanf(file, "%h", value);
        gain_words[i] = value[15:0];
      end
      $fclose(file);

      file = $fopen({folder, "/path.rx"}, "r");
      if (file == 0) begin
        $display("BENCH FAIL cannot open path.rx");
        $finish;
      end
      rx_count = 0;
      while ($fscanf(file, "%d %d %h", gap, frame_bit, value) == 3) begin
        rx_gap[rx_count] = gap;
        rx_word[rx_count] = {frame_bit[0], value[15:0]};
        rx_count = rx_count + 1;
      end
      $fclose(file);

      file = $fopen({expected, "/path.expect"}, "r");
      if (file == 0) begin
        $display("BENCH FAIL cannot open path.expect");
        $finish;
      end
      bin_count = 0;
      while ($fscanf(file, "%d %d %h %h %h %h", bin, gate, z0, z1, z2, z3) == 6) begin
        expect_gate[bin_count] = gate[0];
        expect_tx[4*bin_count] = z0;
        expect_tx[4*bin_count+1] = z1;
        expect_tx[4*bin_count+2] = z2;
        expect_tx[4*bin_count+3] = z3;
        bin_count = bin_count + 1;
      end
      $fclose(file);
    end
  endtask

  // MEMORY LOAD THROUGH THE INIT PORTS
  task load_memories;
    integer i;
    begin
      for (i = 0; i < 512; i = i + 1) begin
        @(negedge clk);
        winit_req = 1'b1;
        winit_addr = i[8:0];
        winit_left = weight_left_words[i];
        winit_right = weight_right_words[i];
        @(posedge clk);
        while (!winit_gnt)
          @(posedge clk);
      end
      @(negedge clk);
      winit_req = 1'b0;
      for (i = 0; i < 256; i = i + 1) begin
        @(negedge clk);
        ginit_req = 1'b1;
        ginit_addr = i[7:0];
        ginit_wdata = gain_words[i];
        @(posedge clk);
        while (!ginit_gnt)
          @(posedge clk);
      end
      @(negedge clk);
      ginit_req = 1'b0;
    end
  endtask

  // RX SENDER
  // Words are driven at the falling edge of rx_clk and sampled by the next rising edge.
  real    sample_time [0:8191];
  integer sent = 0;
  reg     sending = 1'b0;

  task send_words;
    integer i;
    integer idle;
    begin
      for (i = 0; i < rx_count; i = i + 1) begin
        for (idle = 0; idle < rx_gap[i]; idle = idle + 1) begin
          @(negedge clk_rx);
          rx_valid = 1'b0;
        end
        @(negedge clk_rx);
        rx_valid = 1'b1;
        rx_frame = rx_word[i][16];
        rx_data = rx_word[i][15:0];
        @(posedge clk_rx);
        sample_time[i] = $realtime;
        sent = i + 1;
      end
      @(negedge clk_rx);
      rx_valid = 1'b0;
      rx_frame = 1'b0;
    end
  endtask

  // SOLVER AND COHERENCE REWRITES
  // They write the contents already loaded, so the output is unchanged while
  // apply reads meet a busy weight slot at every offset.
  integer rewrites = 0;
  integer apply_waits = 0;

  always @(negedge clk) begin
    if (sending && !w_req && ($urandom % 5 == 0)) begin
      w_req = 1'b1;
      w_bin = $urandom % 256;
      w_left = {weight_left_words[2*w_bin+1], weight_left_words[2*w_bin]};
      w_right = {weight_right_words[2*w_bin+1], weight_right_words[2*w_bin]};
    end
    if (sending && !g_req && ($urandom % 7 == 0)) begin
      g_req = 1'b1;
      g_bin = $urandom % 256;
      g_wdata = gain_words[g_bin];
    end
  end

  always @(posedge clk) begin
    if (w_gnt) begin
      w_req <= 1'b0;
      rewrites <= rewrites + 1;
    end
    if (g_gnt)
      g_req <= 1'b0;
    if (ap_req && !ap_gnt)
      apply_waits <= apply_waits + 1;
  end

  // APPLY LATENCY IN CYCLES
  integer cycle = 0;
  integer last_word_cycle [0:511];
  integer words_seen = 0;
  integer bins_out = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (word_valid && word_index == 3'd7) begin
      last_word_cycle[words_seen] <= cycle;
      words_seen <= words_seen + 1;
    end
    if (out_valid) begin
      if (cycle - last_word_cycle[bins_out] != APPLY_CYCLES)
        fail("apply latency in cycles differs");
      bins_out <= bins_out + 1;
    end
  end

  // GATE EVENTS
  integer gates = 0;

  always @(posedge clk) begin
    if (gate_valid) begin
      if (gate_bin != gates[7:0] || gate_open != expect_gate[gates])
        fail("gate event differs");
      gates <= gates + 1;
    end
  end

  // ERROR FLAGS
  always @(posedge clk) begin
    if (rst_n && (overflow | err_early | err_cut | err_long | err_late | err_lost | frame_cut))
      begin
        fail("an error flag was raised on clean traffic");
        $display("flags overflow %b early %b cut %b long %b late %b lost %b frame_cut %b", overflow, err_early, err_cut, err_long, err_late, err_lost, frame_cut);
      end
  end

  // TX PHASE
  // The tx outputs may change only at a rising edge where tx_clk is high.
  reg        launch_edge = 1'b0;
  reg [17:0] tx_last = 18'd0;

  always @(posedge clk)
    launch_edge <= tx_clk;

  always @(negedge clk) begin
    if ({tx_frame, tx_valid, tx_data} != tx_last && !launch_edge)
      fail("tx outputs changed away from the launch phase");
    tx_last = {tx_frame, tx_valid, tx_data};
  end

  // TX CAPTURE ON TX_CLK
  // Latency runs from the rx_clk edge that samples a bin's last word to the
  // core edge that launches the bin's first tx word.
  integer tx_words = 0;
  integer launches = 0;
  real    worst_ns = 0.0;
  real    best_ns = 1.0e9;
  real    latency_ns;

  always @(negedge clk) begin
    if (launch_edge && tx_valid) begin
      if (launches % 4 == 0) begin
        latency_ns = $realtime - CORE_NS / 2 - sample_time[8 * (launches / 4) + 7];
        if (latency_ns > worst_ns)
          worst_ns = latency_ns;
        if (latency_ns < best_ns)
          best_ns = latency_ns;
      end
      launches = launches + 1;
    end
  end

  always @(posedge tx_clk) begin
    if (tx_valid) begin
      if (tx_words >= 4 * bin_count)
        fail("more tx words than expected");
      else begin
        if (tx_data != expect_tx[tx_words])
          fail("tx word differs from the model");
        if (tx_frame != ((tx_words % 1024) == 0))
          fail("tx_frame differs");
      end
      tx_words = tx_words + 1;
    end
  end

  // RUN
  initial begin
    load_cases;
    #100;
    rst_rx_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    load_memories;
    repeat (20) @(negedge clk);
    sending = 1'b1;
    send_words;
    sending = 1'b0;
    repeat (200) @(negedge clk);

    if (tx_words != 4 * bin_count)
      fail("tx word count differs");
    if (gates != bin_count)
      fail("gate event count differs");
    if (worst_ns > LATENCY_BOUND_NS)
      fail("latency over the bound");
    if (rewrites < 100 || apply_waits < 20)
      fail("too few weight slot collisions");
    $display("FIGURE rtl_latency_worst_ns %0.2f", worst_ns);
    $display("FIGURE rtl_latency_best_ns %0.2f", best_ns);
    $display("bins %0d, solver rewrites %0d, apply reads that waited %0d", bin_count, rewrites, apply_waits);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #20000000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
