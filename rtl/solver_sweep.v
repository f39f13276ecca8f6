// Frame tracking of the weight solver, which hands out bins once their update is done.
module solver_sweep (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       frame_start,
    input  wire       frame_end,
    input  wire       frame_cut,
    input  wire       upd_done,
    input  wire [7:0] upd_bin,
    input  wire       upd_frame,
    input  wire       bin_finish,
    output reg        sweep_start,
    output wire       bin_go,
    output wire [7:0] bin_number,
    output wire       busy
);

    localparam [7:0] CUT_GRACE = 8'd255;

    // FRAME TAGS
    // The tag flips at every frame start, in step with the copy in covariance_update that
    // marks each update. A late update of the last frame is thus still counted for it.
    reg       frame_tag;                 // tag of the frame started last
    reg       current_tag;

    // SWEPT FRAME
    reg       active;
    reg       bin_running;
    reg [8:0] sweep_bin;
    reg [8:0] current_count;
    reg       current_cut;
    reg [7:0] current_grace;

    // QUEUED FRAME
    reg       queued;
    reg [8:0] next_count;
    reg       next_cut;
    reg [7:0] next_grace;

    wire [8:0] update_count = {1'b0, upd_bin} + 9'd1;
    wire       update_next = upd_done && queued && (upd_frame == frame_tag);
    wire       update_current = upd_done && active && (upd_frame == current_tag) && !update_next;
    wire       end_current = frame_end && active && !queued;
    wire       end_next = frame_end && queued;

    // A cut frame gets no more updates once the grace time after its frame_end has run out.
    wire cut_over = current_cut && (sweep_bin >= current_count) && (current_grace == CUT_GRACE);
    wire sweep_done = active && !bin_running && ((sweep_bin == 9'd256) || cut_over);

    assign bin_go = active && !bin_running && !sweep_done && (sweep_bin < current_count);
    assign bin_number = sweep_bin[7:0];
    assign busy = active || queued;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_tag <= 1'b0;
            current_tag <= 1'b0;
            active <= 1'b0;
            bin_running <= 1'b0;
            sweep_bin <= 9'd0;
            current_count <= 9'd0;
            current_cut <= 1'b0;
            current_grace <= 8'd0;
            queued <= 1'b0;
            next_count <= 9'd0;
            next_cut <= 1'b0;
            next_grace <= 8'd0;
            sweep_start <= 1'b0;
        end else begin
            sweep_start <= 1'b0;

            if (bin_go)
                bin_running <= 1'b1;
            if (bin_finish) begin
                bin_running <= 1'b0;
                sweep_bin <= sweep_bin + 9'd1;
            end

            if (update_current)
                current_count <= update_count;
            if (end_current)
                current_cut <= frame_cut;
            if (current_cut && current_grace != CUT_GRACE)
                current_grace <= current_grace + 8'd1;

            if (update_next)
                next_count <= update_count;
            if (end_next)
                next_cut <= frame_cut;
            if (next_cut && next_grace != CUT_GRACE)
                next_grace <= next_grace + 8'd1;

            if (sweep_done) begin
                sweep_bin <= 9'd0;
                if (queued) begin
                    queued <= 1'b0;
                    sweep_start <= 1'b1;
                    current_tag <= frame_tag;
                    current_count <= update_next ? update_count : next_count;
                    current_cut <= end_next ? frame_cut : next_cut;
                    current_grace <= next_grace;
                end else begin
                    active <= 1'b0;
                end
            end

            if (frame_start) begin
                frame_tag <= !frame_tag;
                if (active && !sweep_done) begin
                    queued <= 1'b1;
                    next_count <= 9'd0;
                    next_cut <= 1'b0;
                    next_grace <= 8'd0;
                end else if (!(sweep_done && queued)) begin
                    active <= 1'b1;
                    sweep_start <= 1'b1;
                    current_tag <= !frame_tag;
                    sweep_bin <= 9'd0;
                    current_count <= 9'd0;
                    current_cut <= 1'b0;
                    current_grace <= 8'd0;
                end else begin
                    queued <= 1'b1;
                    next_count <= 9'd0;
                    next_cut <= 1'b0;
                    next_grace <= 8'd0;
                end
            end
        end
    end

endmodule
