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
  reg               operand_valid;
  reg               operand_right;
  reg               operand_imag;
  reg               operand_first;
  reg               operand_last;
  reg  [1:0]        operand_mic;
  reg  signed [15:0] operand_x;
  reg  signed [15:0] operand_w_re;
  reg  signed [15:0] operand_w_im;

  wire [1:0]  mic = operand_valid & ~operand_right ? operand_mic : late_index[2:1];
  wire [63:0] left_pair = mic[1] ? left_odd : left_even;
  wire [63:0] right_pair = mic[1] ? right_odd : right_even;
  wire [31:0] left_weight = mic[0] ? left_pair[63:32] : left_pair[31:0];
  wire [31:0] right_weight = mic[0] ? right_pair[63:32] : right_pair[31:0];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      operand_right <= 1'b0;
    end else if (late_valid) begin
      operand_valid <= 1'b1;
      operand_right <= 1'b0;
    end else if (operand_valid & ~operand_right) begin
      operand_right <= 1'b1;
    end else begin
      operand_valid <= 1'b0;
      operand_right <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (late_valid) begin
      operand_x <= late_data;
      operand_mic <= late_index[2:1];
      operand_imag <= late_index[0];
      operand_first <= (late_index == 3'd0);
      operand_last <= (late_index == 3'd7);
      operand_w_re <= left_weight[15:0];
      operand_w_im <= left_weight[31:16];
    end else if (operand_valid & ~operand_right) begin
      operand_w_re <= right_weight[15:0];
      operand_w_im <= right_weight[31:16];
    end
  end

  // WEIGHT MULTIPLY
  reg               product_valid;
  reg               product_right;
  reg               product_imag;
  reg               product_first;
  reg               product_last;
  reg  signed [31:0] product_w_re;       // x * w_re, Q4.28
  reg  signed [31:0] product_w_im;       // x * w_im, Q4.28

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      product_valid <= 1'b0;
    else
      product_valid <= operand_valid;
  end

  always @(posedge clk) begin
    product_right <= operand_right;
    product_imag <= operand_imag;
    product_first <= operand_first;
    product_last <= operand_last;
    product_w_re <= operand_x * operand_w_re;
    product_w_im <= operand_x * operand_w_im;
  end

  // ACCUMULATE
  // A new bin starts from half an LSB of y, so that y needs no rounding adder.
  localparam signed [34:0] Y_ROUND = 35'sd4096;

  reg  signed [34:0] left_re;            // Q7.28
  reg  signed [34:0] left_im;
  reg  signed [34:0] right_re;
  reg  signed [34:0] right_im;

  wire signed [34:0] base_re = product_first ? Y_ROUND : product_right ? right_re : left_re;
  wire signed [34:0] base_im = product_first ? Y_ROUND : product_right ? right_im : left_im;
  wire signed [34:0] term_w_re = {{3{product_w_re[31]}}, product_w_re};
  wire signed [34:0] term_w_im = {{3{product_w_im[31]}}, product_w_im};

  wire signed [34:0] sum_re = base_re + (product_imag ? term_w_im : term_w_re);
  wire signed [34:0] sum_im_add = base_im + term_w_re;
  wire signed [34:0] sum_im_sub = base_im - term_w_im;
  wire signed [34:0] sum_im = product_imag ? sum_im_add : sum_im_sub;

  always @(posedge clk) begin
    if (product_valid & ~product_right) begin
      left_re <= sum_re;
      left_im <= sum_im;
    end

    if (product_valid & product_right) begin
      right_re <= sum_re;
      right_im <= sum_im;
    end
  end

  // Y SATURATE
  reg               y_valid;
  reg               y_right;
  reg  signed [17:0] y_re;               // Q3.15
  reg  signed [17:0] y_im;

  wire re_fits = (sum_re[34:30] == {5{sum_re[30]}});
  wire im_fits = (sum_im[34:30] == {5{sum_im[30]}});
  wire [17:0] re_limit = sum_re[34] ? 18'h20000 : 18'h1ffff;
  wire [17:0] im_limit = sum_im[34] ? 18'h20000 : 18'h1ffff;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      y_valid <= 1'b0;
    else
      y_valid <= product_valid & product_last;
  end

  always @(posedge clk) begin
    if (product_valid & product_last) begin
      y_right <= product_right;
      y_re <= re_fits ? sum_re[30:13] : re_limit;
      y_im <= im_fits ? sum_im[30:13] : im_limit;
    end
  end

  // GAIN MULTIPLY
  reg               scaled_valid;
  reg               scaled_right;
  reg  signed [19:0] scaled_re;          // g * y truncated to Q4.16
  reg  signed [19:0] scaled_im;

  wire signed [15:0] gain_operand = {1'b0, gain};
  /* verilator lint_off UNUSEDSIGNAL */
  wire signed [32:0] scaled_re_full = y_re * gain_operand;
  wire signed [32:0] scaled_im_full = y_im * gain_operand;
  /* verilator lint_on UNUSEDSIGNAL */

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      scaled_valid <= 1'b0;
    else
      scaled_valid <= y_valid;
  end

  always @(posedge clk) begin
    scaled_right <= y_right;
    scaled_re <= scaled_re_full[32:13];
    scaled_im <= scaled_im_full[32:13];
  end

  // Z ROUND AND SATURATE
  // Halving with the dropped bit added back is the half-up rounding of g * y to Q1.15.
  wire signed [18:0] rounded_re = scaled_re[19:1] + {18'd0, scaled_re[0]};
  wire signed [18:0] rounded_im = scaled_im[19:1] + {18'd0, scaled_im[0]};
  wire z_re_fits = (rounded_re[18:15] == {4{rounded_re[15]}});
  wire z_im_fits = (rounded_im[18:15] == {4{rounded_im[15]}});
  wire [15:0] z_re = z_re_fits ? rounded_re[15:0] : (rounded_re[18] ? 16'h8000 : 16'h7fff);
  wire [15:0] z_im = z_im_fits ? rounded_im[15:0] : (rounded_im[18] ? 16'h8000 : 16'h7fff);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      out_valid <= 1'b0;
    else
      out_valid <= scaled_valid & scaled_right;
  end

  always @(posedge clk) begin
    if (scaled_valid & ~scaled_right)
      out_left <= {z_im, z_re};

    if (scaled_valid & scaled_right) begin
      out_right <= {z_im, z_re};
      out_bin <= bin_last;
    end
  end

endmodule
