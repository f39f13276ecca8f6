// Two-stage synchronizer model in which an input that changed less than 1 ns before the edge may be taken one cycle late.
`timescale 1ns/1ps
module sync_cell #(parameter STAGES = 2) (
  input  clk,
  input  rst_n,
  input  d,
  output q
);

  localparam real WINDOW_NS = 1.0;

  reg [STAGES-1:0] stage;
  realtime         changed_at;

  always @(d)
    changed_at = $realtime;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      stage <= {STAGES{1'b0}};
    else if ((d != stage[0]) && ($realtime - changed_at < WINDOW_NS) && ($urandom % 2 == 0))
      stage <= {stage[STAGES-2:0], stage[0]};
    else
      stage <= {stage[STAGES-2:0], d};
  end

  assign q = stage[STAGES-1];

endmodule
