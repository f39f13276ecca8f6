// Writes the reset contents of the covariance, weight and gain memories.
module memory_init (
    input          clk,
    input          rst_n,
    input          start,
    output         busy,
    output         done,

    output         ry_init_req,
    output [8:0]   ry_init_addr,
    output [255:0] ry_init_wdata,
    input          ry_init_gnt,

    output         rn_init_req,
    output [8:0]   rn_init_addr,
    output [255:0] rn_init_wdata,
    input          rn_init_gnt,

    output         weight_init_req,
    output [8:0]   weight_init_addr,
    output [63:0]  weight_init_wdata_left,
    output [63:0]  weight_init_wdata_right,
    input          weight_init_gnt,

    output         gain_init_req,
    output [7:0]   gain_init_addr,
    output [15:0]  gain_init_wdata,
    input          gain_init_gnt
);

    localparam [63:0] WEIGHT_ONE = 64'h0000_0000_0000_2000;  // re 1.0 in Q3.13 at the low element
    localparam [15:0] GAIN_OPEN_UNITY = 16'hC000;

    // START
    // The first cycle after reset starts a pass by itself. Requests stay low
    // while in reset, so no arbiter can take one early.
    reg kick;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            kick <= 1'b1;
        end else begin
            kick <= 1'b0;
        end
    end

    wire restart = kick | (start & ~busy);

    // R_Y CHANNEL
    reg       ry_active;
    reg [8:0] ry_addr;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ry_active <= 1'b0;
            ry_addr   <= 9'd0;
        end else if (restart) begin
            ry_active <= 1'b1;
            ry_addr   <= 9'd0;
        end else if (ry_init_gnt) begin
            ry_active <= ~&ry_addr;
            ry_addr   <= ry_addr + 9'd1;
        end
    end

    // R_N CHANNEL
    reg       rn_active;
    reg [8:0] rn_addr;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rn_active <= 1'b0;
            rn_addr   <= 9'd0;
        end else if (restart) begin
            rn_active <= 1'b1;
            rn_addr   <= 9'd0;
        end else if (rn_init_gnt) begin
            rn_active <= ~&rn_addr;
            rn_addr   <= rn_addr + 9'd1;
        end
    end

    // WEIGHT CHANNEL
    reg       weight_active;
    reg [8:0] weight_addr;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            weight_active <= 1'b0;
            weight_addr   <= 9'd0;
        end else if (restart) begin
            weight_active <= 1'b1;
            weight_addr   <= 9'd0;
        end else if (weight_init_gnt) begin
            weight_active <= ~&weight_addr;
            weight_addr   <= weight_addr + 9'd1;
        end
    end

    // GAIN CHANNEL
    reg       gain_active;
    reg [7:0] gain_addr;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            gain_active <= 1'b0;
            gain_addr   <= 8'd0;
        end else if (restart) begin
            gain_active <= 1'b1;
            gain_addr   <= 8'd0;
        end else if (gain_init_gnt) begin
            gain_active <= ~&gain_addr;
            gain_addr   <= gain_addr + 8'd1;
        end
    end

    // REQUESTS AND DATA
    assign ry_init_req   = ry_active;
    assign ry_init_addr  = ry_addr;
    assign ry_init_wdata = 256'd0;

    assign rn_init_req   = rn_active;
    assign rn_init_addr  = rn_addr;
    assign rn_init_wdata = 256'd0;

    // Even words hold {w1, w0} and odd words {w3, w2}, so w_L = e0 sits in the
    // even word and w_R = e2 in the odd word.
    assign weight_init_req         = weight_active;
    assign weight_init_addr        = weight_addr;
    assign weight_init_wdata_left  = weight_addr[0] ? 64'd0 : WEIGHT_ONE;
    assign weight_init_wdata_right = weight_addr[0] ? WEIGHT_ONE : 64'd0;

    assign gain_init_req   = gain_active;
    assign gain_init_addr  = gain_addr;
    assign gain_init_wdata = GAIN_OPEN_UNITY;

    // STATUS
    assign busy = kick | ry_active | rn_active | weight_active | gain_active;
    assign done = ~busy;

endmodule
