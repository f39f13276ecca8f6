// Random traffic, stalls and resets of either side of rx_port, checked for replayed, created and unflagged lost words.
`timescale 1ns/1ps
module tb_rx_port;

  localparam real CORE_NS = 8.510;
  localparam real RX_NS = 20.013;

  reg clk = 1'b0;
  reg clk_rx = 1'b0;

  always #(CORE_NS / 2) clk = ~clk;
  always #(RX_NS / 2) clk_rx = ~clk_rx;

  reg         rst_n = 1'b0;
  reg         rst_rx_n = 1'b0;
  reg         rx_soft_reset_core = 1'b0;
  reg         rx_frame = 1'b0;
  reg         rx_valid = 1'b0;
  reg  [15:0] rx_data = 16'd0;
  reg         fifo_read = 1'b0;
  wire        fifo_valid;
  wire [17:0] fifo_word;
  wire        overflow;

  rx_port dut (
    .clk_rx (clk_rx), .rst_rx_n (rst_rx_n), .rx_frame (rx_frame), .rx_valid (rx_valid), .rx_data (rx_data),
    .clk (clk), .rst_n (rst_n), .rx_soft_reset_core (rx_soft_reset_core),
    .fifo_valid (fifo_valid), .fifo_word (fifo_word), .fifo_read (fifo_read), .overflow (overflow)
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

  // RX TRAFFIC
  // rx_data carries a sequence number and rx_frame its parity, so every
  // delivered word can be traced to the one word offered with it.
  reg         traffic = 1'b0;
  reg  [15:0] sequence_number = 16'd0;
  integer     offered = 0;
  realtime    last_write_at = 0.0;

  always @(negedge clk_rx) begin
    rx_valid = traffic && ($urandom % 8 != 0);
    rx_data = sequence_number;
    rx_frame = ^sequence_number;
  end

  always @(posedge clk_rx) begin
    if (rx_valid) begin
      sequence_number <= sequence_number + 16'd1;
      offered <= offered + 1;
    end
    if (dut.write)
      last_write_at = $realtime;
  end

  // CORE READER
  // Reads every other cycle, as frame_input does, with random stalls that fill the FIFO.
  integer stall = 0;
  reg     phase = 1'b0;
  reg     stalls_on = 1'b1;

  always @(negedge clk) begin
    phase = ~phase;
    if (stall > 0)
      stall = stall - 1;
    else if (stalls_on && $urandom % 400 == 0)
      stall = 10 + $urandom % 40;
    fifo_read = phase && (stall == 0);
  end

  // SCOREBOARD
  integer     delivered = 0;
  integer     gaps = 0;
  integer     overflows = 0;
  reg  [15:0] last_number = 16'hffff;
  reg         have_last = 1'b0;
  reg         reset_since_read = 1'b1;
  reg         expect_overflow = 1'b0;
  reg         lost_before = 1'b0;

  reg checking = 1'b0;
  reg core_reset_seen = 1'b0;           // overflow is cleared by a core reset before it is seen

  always @(negedge rst_n)
    core_reset_seen = 1'b1;

  always @(posedge clk)
    if (rst_n)
      core_reset_seen <= 1'b0;

  always @(posedge clk) begin
    if (checking && overflow) begin
      overflows <= overflows + 1;
      if (!lost_before)
        fail("overflow without a lost word");
    end
    if (expect_overflow && !overflow && !core_reset_seen) begin
      fail("a full-FIFO drop was not flagged by overflow");
    end
    expect_overflow <= 1'b0;
    lost_before <= 1'b0;

    if (fifo_read && fifo_valid) begin
      delivered <= delivered + 1;
      lost_before <= fifo_word[17];
      if (fifo_word[16] != ^fifo_word[15:0])
        fail("word not as offered");
      if (have_last && (fifo_word[15:0] - last_number == 16'd0 || fifo_word[15:0] - last_number > 16'd32768))
        fail("word replayed or out of order");
      if (have_last && fifo_word[15:0] != last_number + 16'd1) begin
        gaps <= gaps + 1;
        if (!fifo_word[17])
          fail("words skipped without the lost mark");
        if (!reset_since_read)
          expect_overflow <= 1'b1;
      end
      last_number <= fifo_word[15:0];
      have_last <= 1'b1;
      reset_since_read <= 1'b0;
    end
    if (!rst_n || !rst_rx_n || rx_soft_reset_core || dut.core_hold)
      reset_since_read <= 1'b1;
  end

  // NO ACCEPTANCE IN RESET
  // A reset seen at a rising edge must have closed the FIFO by the falling edge after it.
  reg soft_before = 1'b0;
  reg core_reset_before = 1'b0;

  always @(posedge clk) begin
    soft_before <= rx_soft_reset_core;
    core_reset_before <= !rst_n;
  end

  always @(negedge clk) begin
    if ((core_reset_before || (rx_soft_reset_core && soft_before)) && fifo_valid)
      fail("fifo_valid while the core side is in reset");
  end

  always @(posedge clk_rx) begin
    if (!rst_rx_n && dut.write)
      fail("write while the rx side is in reset");
  end

  // RESET EPISODES
  // Kinds: 0 rx alone, 1 core alone, 2 core-side soft reset alone, 3 rx soft
  // reset on both sides with a random skew, 4 chip reset.
  integer hits [0:4][0:2];
  integer kind;
  integer length;
  integer offset;
  integer episode;
  integer i;
  integer j;

  task reset_episode;
    begin
      kind = $urandom % 5;
      length = ($urandom % 4 == 0) ? 1 : 1 + $urandom % 40;
      #($urandom % 997 * 0.1);
      offset = ($realtime - last_write_at) / CORE_NS;
      if (offset > 2)
        offset = 2;
      hits[kind][offset] = hits[kind][offset] + 1;
      case (kind)
        0: begin
          rst_rx_n = 1'b0;
          repeat (length) @(posedge clk_rx);
          #1.3 rst_rx_n = 1'b1;
        end
        1: begin
          rst_n = 1'b0;
          repeat (length) @(posedge clk);
          #1.1 rst_n = 1'b1;
        end
        2: begin
          @(negedge clk) rx_soft_reset_core = 1'b1;
          repeat (length) @(negedge clk);
          rx_soft_reset_core = 1'b0;
        end
        3: begin
          rst_rx_n = 1'b0;
          repeat ($urandom % 4) @(negedge clk);
          @(negedge clk) rx_soft_reset_core = 1'b1;
          repeat (length) @(negedge clk);
          rx_soft_reset_core = 1'b0;
          repeat ($urandom % 4) @(posedge clk_rx);
          #1.3 rst_rx_n = 1'b1;
        end
        default: begin
          rst_n = 1'b0;
          rst_rx_n = 1'b0;
          repeat (length) @(posedge clk_rx);
          #0.7 rst_rx_n = 1'b1;
          repeat ($urandom % 3) @(posedge clk);
          #0.9 rst_n = 1'b1;
        end
      endcase
    end
  endtask

  // RUN
  integer gaps_settled;

  initial begin
    for (i = 0; i < 5; i = i + 1)
      for (j = 0; j < 3; j = j + 1)
        hits[i][j] = 0;
    #53;
    rst_rx_n = 1'b1;
    #17;
    rst_n = 1'b1;
    checking = 1'b1;
    traffic = 1'b1;
    for (episode = 0; episode < 600; episode = episode + 1) begin
      #(200 + $urandom % 3000);
      reset_episode;
    end

    // Words sent after the handshakes settle arrive whole.
    stalls_on = 1'b0;
    #2000;
    gaps_settled = gaps;
    #20000;
    traffic = 1'b0;
    #3000;
    if (gaps != gaps_settled)
      fail("words lost without a reset or a stall");
    if (last_number != sequence_number - 16'd1)
      fail("the last words offered were not delivered");
    if (fifo_valid)
      fail("FIFO did not drain");

    for (i = 0; i < 5; i = i + 1)
      for (j = 0; j < 3; j = j + 1)
        if (hits[i][j] == 0)
          fail("a reset kind missed a write phase");
    $display("offered %0d, delivered %0d, gaps %0d, overflow pulses %0d", offered, delivered, gaps, overflows);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #50000000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
