// Applies both ears' beamformer weights and the postfilter gain to each input bin.
module apply_path (
  input              clk,
  input              rst_n,

  input              word_valid,
  input      [15:0]  word_data,
  input      [2:0]   word_index,
  input      [7:0]   word_bin,

  output             ap_req,
  output     [7:0]   ap_bin,
  input              ap_gnt,
  input              ap_rvalid,
  input      [63:0]  ap_rdata_left,
  input      [63:0]  ap_rdata_right,

  output             gr_req,
  output     [7:0]   gr_bin,
  input              gr_gnt,
  input              gr_rvalid,
  input      [15:0]  gr_rdata,

  output reg         gate_valid,
  output reg [7:0]   gate_bin,
  output reg         gate_open,

  output reg         out_valid,
  output reg [7:0]   out_bin,
  output reg [31:0]  out_left,           // {im, re}
  output reg [31:0]  out_right
);

  localparam DELAY = 5;                  // first word to the arrival of weight word 2k, worst case

  // MEMORY REQUESTS
  wire first_word = word_valid & (word_index == 3'd0);
  wire last_word = word_valid & (word_index == 3'd7);

  reg       weight_pending;
  reg       gain_pending;
  reg [7:0] request_bin;

  assign ap_req = first_word | weight_pending;
  assign ap_bin = weight_pending ? request_bin : word_bin;
  assign gr_req = first_word | gain_pending;
  assign gr_bin = gain_pending ? request_bin : word_bin;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weight_pending <= 1'b0;
      gain_pending <= 1'b0;
    end else begin
      weight_pending <= ap_req & ~ap_gnt;
      gain_pending <= gr_req & ~gr_gnt;
    end
  end

  always @(posedge clk) begin
    if (first_word)
      request_bin <= word_bin;
  end

  // WEIGHT AND GAIN CAPTURE
  reg        odd_word;                   // next weight word is 2k+1
  reg [63:0] left_even;
  reg [63:0] left_odd;
  reg [63:0] right_even;
  reg [63:0] right_odd;
  reg [14:0] gain_read;
  reg [14:0] gain;
  reg [7:0]  bin_last;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      odd_word <= 1'b0;
      gate_valid <= 1'b0;
    end else begin
      if (ap_rvalid)
        odd_word <= ~odd_word;
      gate_valid <= gr_rvalid;
    end
  end

  // Word 2k+1 of the next bin can be written in the same edge that loads the
  // last right-ear operand of this bin, which still reads the old value.
  always @(posedge clk) begin
    if (ap_rvalid & ~odd_word) begin
      left_even <= ap_rdata_left;
      right_even <= ap_rdata_right;
    end

    if (ap_rvalid & odd_word) begin
      left_odd <= ap_rdata_left;
      right_odd <= ap_rdata_right;
    end

    if (gr_rvalid) begin
      gain_read <= gr_rdata[14:0];
      gate_open <= gr_rdata[15];
      gate_bin <= request_bin;
    end

    if (last_word) begin
      gain <= gain_read;
      bin_last <= word_bin;
    end
  end

  // INPUT DELAY
  reg [DELAY-1:0]    delay_valid;
  reg [19*DELAY-1:0] delay_word;         // {index, data} per stage

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      delay_valid <= {DELAY{1'b0}};
    else
      delay_valid <= {delay_valid[DELAY-2:0], word_valid};
  end

  always @(posedge clk) begin
    delay_word <= {delay_word[19*DELAY-20:0], word_index, word_data};
  end

  wire        late_valid = delay_valid[DELAY-1];
  wire [2:0]  late_index = delay_word[19*DELAY-1 -: 3];
  wire [15:0] late_data = delay_word[19*DELAY-4 -: 16];

  // OPERAND SELECT
  // Operands are swapped for an imaginary word, so that multiplier a always
  // feeds Re y and multiplier b always feeds Im y.
  reg               operand_valid;
  reg               operand_right;
  reg               operand_imag;
  reg               operand_first;
  reg               operand_last;
  reg  [1:0]        operand_mic;
  reg  signed [15:0] operand_x_a;
  reg  signed [15:0] operand_x_b;        // copy of x for multiplier b
  reg  signed [15:0] operand_w_a;
  reg  signed [15:0] operand_w_b;

  wire        hold_word = operand_valid & ~operand_right;
  wire [1:0]  mic = hold_word ? operand_mic : late_index[2:1];
  wire        imag = hold_word ? operand_imag : late_index[0];
  wire [63:0] left_pair = mic[1] ? left_odd : left_even;
  wire [63:0] right_pair = mic[1] ? right_odd : right_even;
  wire [31:0] left_weight = mic[0] ? left_pair[63:32] : left_pair[31:0];
  wire [31:0] right_weight = mic[0] ? right_pair[63:32] : right_pair[31:0];
  wire [31:0] weight = hold_word ? right_weight : left_weight;
  wire [15:0] weight_a = imag ? weight[31:16] : weight[15:0];
  wire [15:0] weight_b = imag ? weight[15:0] : weight[31:16];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      operand_right <= 1'b0;
    end else if (late_valid) begin
      operand_valid <= 1'b1;
      operand_right <= 1'b0;
    end else if (hold_word) begin
      operand_right <= 1'b1;
    end else begin
      operand_valid <= 1'b0;
      operand_right <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (late_valid) begin
      operand_x_a <= late_data;
      operand_mic <= late_index[2:1];
      operand_imag <= late_index[0];
      operand_first <= (late_index == 3'd0);
      operand_last <= (late_index == 3'd7);
    end

    if (late_valid | hold_word) begin
      operand_w_a <= weight_a;
      operand_w_b <= weight_b;
    end

    // Loading the copy in idle cycles as well keeps synthesis from merging it
    // with operand_x_a, which would double the load on every bit of x.
    if (~hold_word)
      operand_x_b <= late_data;
  end

  // WEIGHT MULTIPLY
  // Each 16x16 product is formed in one cycle as four byte by byte partial
  // products and summed in the next.
  reg               partial_valid;
  reg               partial_right;
  reg               partial_imag;
  reg               partial_first;
  reg               partial_last;
  reg  signed [16:0] a_low_low;          // x[7:0] * w_a[7:0]
  reg  signed [15:0] a_low_high;         // x[7:0] * w_a[15:8]
  reg  signed [15:0] a_high_low;         // x[15:8] * w_a[7:0]
  reg  signed [15:0] a_high_high;        // x[15:8] * w_a[15:8]
  reg  signed [16:0] b_low_low;
  reg  signed [15:0] b_low_high;
  reg  signed [15:0] b_high_low;
  reg  signed [15:0] b_high_high;

  wire signed [8:0] x_a_low = {1'b0, operand_x_a[7:0]};
  wire signed [7:0] x_a_high = operand_x_a[15:8];
  wire signed [8:0] x_b_low = {1'b0, operand_x_b[7:0]};
  wire signed [7:0] x_b_high = operand_x_b[15:8];
  wire signed [8:0] w_a_low = {1'b0, operand_w_a[7:0]};
  wire signed [7:0] w_a_high = operand_w_a[15:8];
  wire signed [8:0] w_b_low = {1'b0, operand_w_b[7:0]};
  wire signed [7:0] w_b_high = operand_w_b[15:8];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      partial_valid <= 1'b0;
    else
      partial_valid <= operand_valid;
  end

  always @(posedge clk) begin
    partial_right <= operand_right;
    partial_imag <= operand_imag;
    partial_first <= operand_first;
    partial_last <= operand_last;
    a_low_low <= x_a_low * w_a_low;
    a_low_high <= x_a_low * w_a_high;
    a_high_low <= x_a_high * w_a_low;
    a_high_high <= x_a_high * w_a_high;
    b_low_low <= x_b_low * w_b_low;
    b_low_high <= x_b_low * w_b_high;
    b_high_low <= x_b_high * w_b_low;
    b_high_high <= x_b_high * w_b_high;
  end

  // PRODUCT SUM
  reg               product_valid;
  reg               product_right;
  reg               product_first;
  reg               product_last;
  reg  signed [31:0] product_a;          // term of Re y, Q4.28
  reg  signed [31:0] product_b;          // term of Im y, inverted for a real word

  // Signed partials are extended to the width of the sum.
  /* verilator lint_off WIDTHEXPAND */
  wire signed [31:0] sum_a = a_low_low + (a_low_high <<< 8) + (a_high_low <<< 8) + (a_high_high <<< 16);
  wire signed [31:0] sum_b = b_low_low + (b_low_high <<< 8) + (b_high_low <<< 8) + (b_high_high <<< 16);
  /* verilator lint_on WIDTHEXPAND */

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      product_valid <= 1'b0;
    else
      product_valid <= partial_valid;
  end

  always @(posedge clk) begin
    product_right <= partial_right;
    product_first <= partial_first;
    product_last <= partial_last;
    product_a <= sum_a;
    product_b <= partial_imag ? sum_b : ~sum_b;
  end

  // ACCUMULATE
  // The two ears alternate in a two-register rotation, so the adder always
  // takes the head and never needs a select. The head is loaded with the
  // start value one cycle ahead of a bin's first word, and again as that word
  // is added, ready for the right ear.
  //
  // A real word subtracts its Im term as the ones' complement, which is one
  // LSB short, so Im y starts four LSBs higher for the four real words.
  //
  // The 35-bit sum is split at bit 18. The carry out of the low half is kept
  // beside the sum and added into the high half at the ear's next word, so an
  // accumulator holds {carry, high, low} with value (high + carry) * 2^18 + low.
  localparam [35:0] RE_START = 36'd4096;  // half an LSB of y
  localparam [35:0] IM_START = 36'd4100;

  reg  [35:0] head_re;                   // Q7.28 split, ear of the next product
  reg  [35:0] head_im;
  reg  [35:0] tail_re;                   // ear of the last product
  reg  [35:0] tail_im;
  reg         tail_last;
  reg         tail_right;

  wire [18:0] re_low_sum = {1'b0, head_re[17:0]} + {1'b0, product_a[17:0]};
  wire [16:0] re_high_sum = head_re[34:18] + {{3{product_a[31]}}, product_a[31:18]} + {16'd0, head_re[35]};
  wire [18:0] im_low_sum = {1'b0, head_im[17:0]} + {1'b0, product_b[17:0]};
  wire [16:0] im_high_sum = head_im[34:18] + {{3{product_b[31]}}, product_b[31:18]} + {16'd0, head_im[35]};

  wire restart = (partial_valid & ~partial_right & partial_first) |
                 (product_valid & ~product_right & product_first);

  always @(posedge clk) begin
    if (restart) begin
      head_re <= RE_START;
      head_im <= IM_START;
    end else if (product_valid) begin
      head_re <= tail_re;
      head_im <= tail_im;
    end

    if (product_valid) begin
      tail_re <= {re_low_sum[18], re_high_sum, re_low_sum[17:0]};
      tail_im <= {im_low_sum[18], im_high_sum, im_low_sum[17:0]};
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      tail_last <= 1'b0;
    else
      tail_last <= product_valid & product_last;
  end

  always @(posedge clk) begin
    tail_right <= product_right;
  end

  // GAIN MULTIPLY
  // The carry left in the accumulator is added to y as 2^5 in the low part of
  // the multiplier operand. y is not saturated before the multiply. Its range
  // check runs beside it, and a saturated y takes z from the limits below.
  reg               partial_g_valid;
  reg               partial_g_right;
  reg               partial_re_fits;
  reg               partial_im_fits;
  reg               partial_re_negative;
  reg               partial_im_negative;
  reg  signed [18:0] re_low_low;         // y[8:0] * g[7:0]
  reg  signed [17:0] re_low_high;        // y[8:0] * g[14:8]
  reg  signed [17:0] re_high_low;        // y[18:9] * g[7:0]
  reg  signed [15:0] re_high_high;       // y[18:9] * g[14:8], upper bits fall outside the sum
  reg  signed [18:0] im_low_low;
  reg  signed [17:0] im_low_high;
  reg  signed [17:0] im_high_low;
  reg  signed [15:0] im_high_high;
  reg  [14:0]        gain_re;            // copies of g, one per multiplier
  reg  [14:0]        gain_im;

  // y as the multiplier sees it is {high[13:0], low[17:13]} plus 2^5 times the carry
  wire [9:0]         re_y_low_sum = {1'b0, tail_re[21:13]} + {4'd0, tail_re[35], 5'd0};
  wire [9:0]         im_y_low_sum = {1'b0, tail_im[21:13]} + {4'd0, tail_im[35], 5'd0};
  wire signed [10:0] y_re_low = {1'b0, re_y_low_sum};
  wire signed [9:0]  y_re_high = tail_re[31:22];
  wire signed [10:0] y_im_low = {1'b0, im_y_low_sum};
  wire signed [9:0]  y_im_high = tail_im[31:22];
  wire signed [8:0]  re_gain_low = {1'b0, gain_re[7:0]};
  wire signed [7:0]  re_gain_high = {1'b0, gain_re[14:8]};
  wire signed [8:0]  im_gain_low = {1'b0, gain_im[7:0]};
  wire signed [7:0]  im_gain_high = {1'b0, gain_im[14:8]};

  // RANGE OF Y
  // Bits 34:30 of the accumulator value decide saturation. The carry reaches
  // them only when bits 29:18 are all ones.
  wire       re_carry_up = tail_re[35] & (&tail_re[29:18]);
  wire       im_carry_up = tail_im[35] & (&tail_im[29:18]);
  wire [4:0] re_top = tail_re[34:30] + {4'd0, re_carry_up};
  wire [4:0] im_top = tail_im[34:30] + {4'd0, im_carry_up};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      partial_g_valid <= 1'b0;
    else
      partial_g_valid <= tail_last;
  end

  always @(posedge clk) begin
    gain_re <= gain;
    gain_im <= gain_re;
    partial_g_right <= tail_right;
    re_low_low <= y_re_low * re_gain_low;
    re_low_high <= y_re_low * re_gain_high;
    re_high_low <= y_re_high * re_gain_low;
    re_high_high <= y_re_high * re_gain_high;
    im_low_low <= y_im_low * im_gain_low;
    im_low_high <= y_im_low * im_gain_high;
    im_high_low <= y_im_high * im_gain_low;
    im_high_high <= y_im_high * im_gain_high;
    partial_re_fits <= (re_top == 5'd0) | (re_top == 5'h1f);
    partial_im_fits <= (im_top == 5'd0) | (im_top == 5'h1f);
    partial_re_negative <= re_top[4];
    partial_im_negative <= im_top[4];
  end

  // GAIN PRODUCT SUM
  reg               scaled_valid;
  reg               scaled_right;
  reg               re_fits;
  reg               im_fits;
  reg               re_negative;
  reg               im_negative;
  reg  signed [19:0] scaled_re;          // g * y truncated to Q4.16
  reg  signed [19:0] scaled_im;

  /* verilator lint_off UNUSEDSIGNAL */
  /* verilator lint_off WIDTHEXPAND */
  wire signed [32:0] scaled_re_full = re_low_low + (re_low_high <<< 8) + (re_high_low <<< 9) + (re_high_high <<< 17);
  wire signed [32:0] scaled_im_full = im_low_low + (im_low_high <<< 8) + (im_high_low <<< 9) + (im_high_high <<< 17);
  /* verilator lint_on WIDTHEXPAND */
  /* verilator lint_on UNUSEDSIGNAL */

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      scaled_valid <= 1'b0;
    else
      scaled_valid <= partial_g_valid;
  end

  always @(posedge clk) begin
    scaled_right <= partial_g_right;
    scaled_re <= scaled_re_full[32:13];
    scaled_im <= scaled_im_full[32:13];
    re_fits <= partial_re_fits;
    im_fits <= partial_im_fits;
    re_negative <= partial_re_negative;
    im_negative <= partial_im_negative;
  end

  // Z FOR A SATURATED Y
  // These follow the latched gain two edges later, well before the bin's z.
  reg  signed [19:0] limit_high;         // g * (2^17 - 1), truncated
  reg  signed [19:0] limit_low;          // g * -2^17, truncated
  reg  [15:0]        z_high;
  reg  [15:0]        z_low;

  /* verilator lint_off UNUSEDSIGNAL */
  wire [32:0] limit_high_full = {1'b0, gain, 17'd0} - {18'd0, gain};
  wire [32:0] limit_low_full = 33'd0 - {1'b0, gain, 17'd0};
  /* verilator lint_on UNUSEDSIGNAL */

  // Halving with the dropped bit added back is the half-up rounding of g * y to Q1.15.
  function [15:0] round_saturate;
    input [19:0] value;
    reg   [18:0] rounded;
    begin
      rounded = value[19:1] + {18'd0, value[0]};
      if (rounded[18:15] == {4{rounded[15]}})
        round_saturate = rounded[15:0];
      else
        round_saturate = rounded[18] ? 16'h8000 : 16'h7fff;
    end
  endfunction

  always @(posedge clk) begin
    limit_high <= limit_high_full[32:13];
    limit_low <= limit_low_full[32:13];
    z_high <= round_saturate(limit_high);
    z_low <= round_saturate(limit_low);
  end

  // Z ROUND AND SATURATE
  wire [15:0] z_re = re_fits ? round_saturate(scaled_re) : re_negative ? z_low : z_high;
  wire [15:0] z_im = im_fits ? round_saturate(scaled_im) : im_negative ? z_low : z_high;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      out_valid <= 1'b0;
    else
      out_valid <= scaled_valid & ~scaled_right;
  end

  // The left result leaves with out_valid and the right one a cycle later.
  always @(posedge clk) begin
    if (scaled_valid & ~scaled_right) begin
      out_left <= {z_im, z_re};
      out_bin <= bin_last;
    end

    if (scaled_valid & scaled_right)
      out_right <= {z_im, z_re};
  end

endmodule
