// Drives frame_input from a timed word list and writes its output trace for comparison with the model.
`timescale 1ns/1ps
module tb_frame_input;

  reg         clk = 1'b0;
  reg         rst_n = 1'b0;
  reg         accept_enable = 1'b1;
  reg         fifo_valid = 1'b0;
  reg  [17:0] fifo_word = 18'd0;
  wire        fifo_read;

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

  frame_input dut (
    .clk (clk), .rst_n (rst_n), .accept_enable (accept_enable),
    .fifo_valid (fifo_valid), .fifo_word (fifo_word), .fifo_read (fifo_read),
    .word_valid (word_valid), .word_data (word_data), .word_index (word_index), .word_bin (word_bin),
    .x_valid (x_valid), .x_bin (x_bin), .x_vector (x_vector),
    .frame_start (frame_start), .frame_end (frame_end), .frame_cut (frame_cut),
    .err_early (err_early), .err_cut (err_cut), .err_long (err_long), .err_late (err_late),
    .err_lost (err_lost), .locked (locked)
  );

  always #4.255 clk = ~clk;

  // STIMULUS
  localparam MAX_WORDS = 65536;
  integer     arrival [0:MAX_WORDS-1];
  reg  [17:0] payload [0:MAX_WORDS-1];
  integer     enable_start [0:15];
  integer     enable_end [0:15];
  integer     reset_start [0:15];
  integer     reset_end [0:15];
  integer     cycles;
  integer     word_count;
  integer     enable_count;
  integer     reset_count;
  integer     head;
  integer     cycle;
  integer     trace;
  integer     stim;
  integer     i;
  integer     lost_bit;
  integer     frame_bit;
  integer     data_value;
  integer     fields;
  reg         locked_seen;
  reg  [1023:0] stim_path;
  reg  [1023:0] trace_path;

  function in_range;
    input integer now;
    input integer count;
    input integer which;
    integer j;
    begin
      in_range = 1'b0;
      for (j = 0; j < count; j = j + 1) begin
        if (which == 0 && now >= enable_start[j] && now < enable_end[j])
          in_range = 1'b1;
        if (which == 1 && now >= reset_start[j] && now < reset_end[j])
          in_range = 1'b1;
      end
    end
  endfunction

  initial begin
    if (!$value$plusargs("stim=%s", stim_path) || !$value$plusargs("trace=%s", trace_path)) begin
      $display("BENCH FAIL missing +stim or +trace");
      $finish;
    end
    stim = $fopen(stim_path, "r");
    if (stim == 0) begin
      $display("BENCH FAIL cannot open the stimulus");
      $finish;
    end
    fields = $fscanf(stim, "%d %d %d %d", cycles, word_count, enable_count, reset_count);
    for (i = 0; i < enable_count; i = i + 1)
      fields = $fscanf(stim, "%d %d", enable_start[i], enable_end[i]);
    for (i = 0; i < reset_count; i = i + 1)
      fields = $fscanf(stim, "%d %d", reset_start[i], reset_end[i]);
    for (i = 0; i < word_count; i = i + 1) begin
      fields = $fscanf(stim, "%d %d %d %h", arrival[i], lost_bit, frame_bit, data_value);
      payload[i] = {lost_bit[0], frame_bit[0], data_value[15:0]};
    end
    $fclose(stim);
    trace = $fopen(trace_path, "w");
    head = 0;
    cycle = -3;
    locked_seen = 1'b0;
  end

  // Cycle n runs from rising edge n to n + 1. Outputs are recorded and inputs
  // applied at the falling edge inside it.
  always @(negedge clk) begin
    if (cycle >= 0) begin
      if (word_valid | x_valid | frame_start | frame_end | frame_cut | err_early | err_cut
          | err_long | err_late | err_lost | (locked != locked_seen))
        $fdisplay(trace, "%0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %h %0d %h",
                  cycle, word_valid, x_valid, frame_start, frame_end, frame_cut, err_early, err_cut,
                  err_long, err_late, err_lost, locked,
                  word_valid ? word_bin : 8'd0, word_valid ? word_index : 3'd0,
                  word_valid ? word_data : 16'd0, x_valid ? x_bin : 8'd0,
                  x_valid ? x_vector : 128'd0);
      locked_seen = locked;
      rst_n = !in_range(cycle, reset_count, 1);
      accept_enable = !in_range(cycle, enable_count, 0);
    end
    if (cycle == 0)
      rst_n = 1'b1;
    if (cycle == cycles) begin
      $fclose(trace);
      $display("BENCH DONE %0d cycles, %0d of %0d words read", cycles, head, word_count);
      $finish;
    end
    fifo_valid = (head < word_count) && (arrival[head] <= cycle);
    fifo_word = payload[head];
  end

  always @(posedge clk) begin
    if (fifo_read)
      head <= head + 1;
    cycle <= cycle + 1;
  end

endmodule
