// Counts rx words into frames and bins and enforces the frame timing rules.
module frame_input (
  input              clk,
  input              rst_n,
  input              accept_enable,

  input              fifo_valid,
  input      [17:0]  fifo_word,          // {lost, frame, data}
  output             fifo_read,

  output reg         word_valid,
  output reg [15:0]  word_data,
  output reg [2:0]   word_index,
  output reg [7:0]   word_bin,
  output reg         x_valid,
  output reg [7:0]   x_bin,
  output reg [127:0] x_vector,
  output reg         frame_start,
  output reg         frame_end,
  output reg         frame_cut,

  output reg         err_early,
  output reg         err_cut,
  output reg         err_long,
  output reg         err_late,
  output reg         err_lost,
  output reg         locked
);

  localparam [16:0] EARLY_LIMIT    = 17'd58000;
  localparam [16:0] LOCK_LIMIT     = 17'd117500;
  localparam [16:0] DEADLINE_FIRST = 17'd2230;
  localparam [16:0] DEADLINE_STEP  = 17'd230;
  localparam [16:0] ELAPSED_MAX    = 17'h1ffff;

  localparam [1:0] MODE_DISCARD = 2'd0;
  localparam [1:0] MODE_IDLE    = 2'd1;
  localparam [1:0] MODE_FRAME   = 2'd2;

  reg  [1:0]  mode;
  reg         pending_start;             // start word held back one cycle behind a cut
  reg  [1:0]  read_block;
  reg  [16:0] elapsed;                   // cycles since the last accepted frame start
  reg  [16:0] margin;                    // deadline less elapsed, negative when the bin is late
  reg  [7:0]  bin;
  reg  [2:0]  index;

  // WORD DECODE
  wire        word_lost  = fifo_word[17];
  wire        word_frame = fifo_word[16];
  wire [15:0] word_in    = fifo_word[15:0];

  wire in_frame = (mode == MODE_FRAME);
  wire overdue  = in_frame & margin[16];
  wire take     = fifo_valid & (read_block == 2'd0) & ~overdue & ~pending_start;
  wire judge    = take & accept_enable;

  assign fifo_read = take;

  // EVENTS
  wire start_seen  = judge & word_frame;
  wire early       = (elapsed < EARLY_LIMIT);
  wire start_ok    = start_seen & ~early;
  wire cut_frame   = start_seen & in_frame;
  wire cut_lost    = judge & word_lost & in_frame;
  wire data_word   = judge & ~word_frame & ~word_lost & in_frame;
  wire long_word   = judge & ~word_frame & (mode == MODE_IDLE);
  wire bin_done    = data_word & (index == 3'd7);
  wire frame_done  = bin_done & (bin == 8'd255);
  wire cut_enable  = ~accept_enable & in_frame & ~pending_start;
  wire cut_late    = accept_enable & overdue;
  wire cut         = cut_frame | cut_lost | cut_enable | cut_late;
  wire deferred    = start_ok & in_frame;
  wire start_emit  = (start_ok & ~in_frame) | (pending_start & accept_enable);
  wire early_error = start_seen & early;
  wire any_error   = early_error | cut_frame | cut_lost | cut_late | long_word;

  wire [16:0] elapsed_next = start_ok ? 17'd1 : (elapsed == ELAPSED_MAX) ? ELAPSED_MAX : elapsed + 17'd1;
  wire        lock_alive = start_ok | (elapsed < LOCK_LIMIT - 17'd1);

  // The deadline is kept as a margin that counts down, so that the late check
  // is one register bit. Elapsed cannot saturate within a frame, because the
  // frame is cut once the margin goes negative.
  wire [16:0] margin_count = margin - 17'd1;
  wire [16:0] margin_step  = margin + DEADLINE_STEP - 17'd1;

  // FRAME STATE
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode <= MODE_DISCARD;
      pending_start <= 1'b0;
      read_block <= 2'd1;
      elapsed <= ELAPSED_MAX;
      margin <= 17'd0;
      bin <= 8'd0;
      index <= 3'd0;
      locked <= 1'b0;
    end else begin
      if (!accept_enable)
        mode <= MODE_DISCARD;
      else if (start_ok)
        mode <= MODE_FRAME;
      else if (cut | start_seen)
        mode <= MODE_DISCARD;
      else if (frame_done)
        mode <= MODE_IDLE;

      pending_start <= deferred;

      if (take)
        read_block <= deferred ? 2'd2 : 2'd1;
      else if (read_block != 2'd0)
        read_block <= read_block - 2'd1;

      elapsed <= elapsed_next;
      locked <= (locked | frame_done) & ~any_error & accept_enable & lock_alive;

      if (start_ok)
        margin <= DEADLINE_FIRST - 17'd1;
      else if (bin_done)
        margin <= margin_step;
      else
        margin <= margin_count;

      if (start_ok) begin
        bin <= 8'd0;
        index <= 3'd1;
      end else if (data_word) begin
        index <= index + 3'd1;
        if (bin_done)
          bin <= bin + 8'd1;
      end
    end
  end

  // EVENT PULSES
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      x_valid <= 1'b0;
      frame_start <= 1'b0;
      frame_end <= 1'b0;
      frame_cut <= 1'b0;
      err_early <= 1'b0;
      err_cut <= 1'b0;
      err_long <= 1'b0;
      err_late <= 1'b0;
      err_lost <= 1'b0;
    end else begin
      word_valid <= data_word | start_emit;
      x_valid <= bin_done;
      frame_start <= start_emit;
      frame_end <= frame_done | cut;
      frame_cut <= cut;
      err_early <= early_error;
      err_cut <= cut_frame;
      err_long <= long_word;
      err_late <= cut_late;
      err_lost <= cut_lost;
    end
  end

  // WORD AND BIN DATA
  always @(posedge clk) begin
    if (data_word | start_ok) begin
      word_data <= word_in;
      word_index <= start_ok ? 3'd0 : index;
      word_bin <= start_ok ? 8'd0 : bin;
    end

    if (bin_done)
      x_bin <= bin;
  end

  genvar slot;
  generate
    for (slot = 0; slot < 8; slot = slot + 1) begin : vector_slot
      always @(posedge clk) begin
        if ((data_word & (index == slot)) | (start_ok & (slot == 0)))
          x_vector[16*slot +: 16] <= word_in;
      end
    end
  endgenerate

endmodule
