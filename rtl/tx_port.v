// Sends each output bin on the tx pads, with tx_clk forwarded at half the core rate.
module tx_port (
  input             clk,
  input             rst_n,

  input             out_valid,
  input      [7:0]  out_bin,
  input      [31:0] out_left,            // {im, re}
  input      [31:0] out_right,

  output reg        tx_clk,
  output reg        tx_frame,
  output reg        tx_valid,
  output reg [15:0] tx_data
);

  // CLOCK DIVIDER
  // tx_clk copies the phase register on the falling edge, so it rises half a
  // core period before each launch edge. The board samples a word on the rise
  // 1.5 core periods after its launch, which leaves about 4 ns each side.
  reg phase;                             // high in the cycle that ends with a launch edge

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      phase <= 1'b0;
    else
      phase <= ~phase;
  end

  // The falling-edge flop has no reset, because a release on the rising edge
  // would leave it half a period of recovery. It follows phase, so it is low
  // from the first falling edge in reset.
  always @(negedge clk) begin
    tx_clk <= phase;
  end

  // BIN BUFFER
  reg        sending;
  reg [1:0]  word;
  reg        held_frame;
  reg [31:0] held_left;
  reg [31:0] held_right;

  wire launch = phase;
  wire first_frame = (out_bin == 8'd0);

  // out_right arrives one cycle after out_valid. It is first sent two launches
  // after word 0.
  reg right_due;

  always @(posedge clk) begin
    right_due <= out_valid;

    if (out_valid) begin
      held_frame <= first_frame;
      held_left <= out_left;
    end

    if (right_due)
      held_right <= out_right;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sending <= 1'b0;
      word <= 2'd0;
    end else if (out_valid) begin
      sending <= 1'b1;
      word <= launch ? 2'd1 : 2'd0;
    end else if (launch & sending) begin
      sending <= (word != 2'd3);
      word <= word + 2'd1;
    end
  end

  // OUTPUT REGISTERS
  // An idle launch edge can send word 0 straight from apply_path to save a cycle.
  reg [15:0] held_word;

  always @(*) begin
    case (word)
      2'd0: held_word = held_left[15:0];
      2'd1: held_word = held_left[31:16];
      2'd2: held_word = held_right[15:0];
      default: held_word = held_right[31:16];
    endcase
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_valid <= 1'b0;
      tx_frame <= 1'b0;
      tx_data <= 16'd0;
    end else if (launch) begin
      tx_valid <= out_valid | sending;
      tx_frame <= out_valid ? first_frame : (sending & (word == 2'd0) & held_frame);
      if (out_valid)
        tx_data <= out_left[15:0];
      else if (sending)
        tx_data <= held_word;
    end
  end

endmodule
