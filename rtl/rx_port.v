// Carries rx words from the rx_clk domain into the core domain through an 8-word FIFO.
module rx_port (
  // RX DOMAIN
  input         clk_rx,
  input         rst_rx_n,
  input         rx_frame,
  input         rx_valid,
  input  [15:0] rx_data,

  // CORE DOMAIN
  input         clk,
  input         rst_n,
  input         rx_soft_reset_core,
  output        fifo_valid,
  output [17:0] fifo_word,               // {lost, frame, data}
  input         fifo_read,
  output reg    overflow
);

  // RX SIDE
  reg  [3:0]  write_binary;
  reg  [3:0]  write_gray;
  reg         rx_request;                // rx reset not yet acknowledged by the core side
  reg         rx_held;                   // write pointer is held at zero
  reg         lost_pending;
  reg  [17:0] storage [0:7];

  wire [3:0]  read_gray_rx;
  wire        core_request_rx;
  wire        core_held_rx;

  wire rx_hold = rx_request | core_request_rx;
  wire full = (write_gray == {~read_gray_rx[3:2], read_gray_rx[1:0]});
  wire write = rx_valid & ~rx_hold & ~full;
  wire drop = rx_valid & (rx_hold | full);

  wire [3:0] write_binary_next = write_binary + 4'd1;

  always @(posedge clk_rx or negedge rst_rx_n) begin
    if (!rst_rx_n) begin
      write_binary <= 4'd0;
      write_gray <= 4'd0;
      rx_request <= 1'b1;
      rx_held <= 1'b1;
      lost_pending <= 1'b0;
    end else begin
      if (core_held_rx & (read_gray_rx == 4'd0))
        rx_request <= 1'b0;

      rx_held <= rx_hold;

      if (rx_hold) begin
        write_binary <= 4'd0;
        write_gray <= 4'd0;
      end else if (write) begin
        write_binary <= write_binary_next;
        write_gray <= write_binary_next ^ (write_binary_next >> 1);
      end

      if (drop)
        lost_pending <= 1'b1;
      else if (write)
        lost_pending <= 1'b0;
    end
  end

  always @(posedge clk_rx) begin
    if (write)
      storage[write_binary[2:0]] <= {lost_pending, rx_frame, rx_data};
  end

  // CORE SIDE
  reg  [3:0]  read_binary;
  reg  [3:0]  read_gray;
  reg         core_request;              // core reset not yet acknowledged by the rx side
  reg         core_held;                 // read pointer is held at zero
  reg         core_lost_pending;         // a hold may have skipped words
  reg         recent_read;               // the read pointer moved or was held in the last cycle
  reg  [17:0] head;

  wire [3:0]  write_gray_core;
  wire        rx_request_core;
  wire        rx_held_core;

  wire core_hold = core_request | rx_request_core;
  wire read = fifo_read & fifo_valid;

  wire [3:0] read_binary_next = read_binary + 4'd1;

  // The head word is registered before it is shown, to keep the read
  // multiplexer out of frame_input's paths. The register lags a pointer move
  // by one cycle, so no word is shown in the cycle after a read or a hold.
  assign fifo_valid = ~core_hold & ~recent_read & (read_gray != write_gray_core);
  assign fifo_word = {head[17] | core_lost_pending, head[16:0]};

  always @(posedge clk) begin
    head <= storage[read_binary[2:0]];
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_binary <= 4'd0;
      read_gray <= 4'd0;
      core_request <= 1'b1;
      core_held <= 1'b1;
      core_lost_pending <= 1'b1;
      recent_read <= 1'b1;
      overflow <= 1'b0;
    end else begin
      if (rx_soft_reset_core)
        core_request <= 1'b1;
      else if (rx_held_core & (write_gray_core == 4'd0))
        core_request <= 1'b0;

      core_held <= core_hold;
      recent_read <= read | core_hold;

      if (core_hold) begin
        read_binary <= 4'd0;
        read_gray <= 4'd0;
      end else if (read) begin
        read_binary <= read_binary_next;
        read_gray <= read_binary_next ^ (read_binary_next >> 1);
      end

      if (core_hold)
        core_lost_pending <= 1'b1;
      else if (read)
        core_lost_pending <= 1'b0;

      overflow <= read & head[17];
    end
  end

  // CROSSINGS
  genvar bit_index;
  generate
    for (bit_index = 0; bit_index < 4; bit_index = bit_index + 1) begin : pointer_sync
      sync_cell write_pointer_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (write_gray[bit_index]),
        .q     (write_gray_core[bit_index])
      );

      sync_cell read_pointer_sync (
        .clk   (clk_rx),
        .rst_n (rst_rx_n),
        .d     (read_gray[bit_index]),
        .q     (read_gray_rx[bit_index])
      );
    end
  endgenerate

  sync_cell rx_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (rx_request),
    .q     (rx_request_core)
  );

  sync_cell rx_held_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (rx_held),
    .q     (rx_held_core)
  );

  sync_cell core_request_sync (
    .clk   (clk_rx),
    .rst_n (rst_rx_n),
    .d     (core_request),
    .q     (core_request_rx)
  );

  sync_cell core_held_sync (
    .clk   (clk_rx),
    .rst_n (rst_rx_n),
    .d     (core_held),
    .q     (core_held_rx)
  );

endmodule
