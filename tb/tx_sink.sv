`timescale 1ns/1ps

module tx_sink (
    input        tx_clk,
    input        tx_frame,
    input        tx_valid,
    input [15:0] tx_data
);

    import palmchat_tb_pkg::*;

    localparam int DEPTH = 32768;

    // Expected entry: tx_frame [16], data [15:0]. An alternative list can be
    // loaded where the specification allows either of two outcomes.
    reg [16:0] expected [0:DEPTH-1];
    reg [16:0] alternative [0:DEPTH-1];

    bit     checking = 1'b0;
    bit     use_alternative = 1'b0;
    bit     level_check = 1'b0;
    bit     allow_extra = 1'b0;         // words after the checked ones are ignored
    int     expected_first_index = 0;
    int     next_index = 0;
    int     last_index = 0;
    int     mismatches = 0;
    int     alternative_mismatches = 0;
    int     unexpected = 0;
    int     reported = 0;

    // word timing
    real    changed_ns = 0.0;
    real    worst_latency_ns = 0.0;
    int     worst_latency_bin = -1;
    bit     measure_latency = 1'b0;

    // position in the output frame
    int     out_frame = -1;
    int     out_word = 0;
    longint output_energy_left = 0;
    longint output_energy_right = 0;
    int     level_failures = 0;

    // PAD CHANGE TIME
    // The word appears at the pads when the data changes, half a clk_core
    // period after the tx_clk edge, and is taken at the next tx_clk edge.
    initial
        forever begin
            @(tx_frame or tx_valid or tx_data);
            changed_ns = $realtime;
        end

    task automatic load(input string file, input string alternative_file);
        $readmemh(file, expected);
        use_alternative = alternative_file != "";
        if (use_alternative)
            $readmemh(alternative_file, alternative);
    endtask

    // Compare the next count words against entries first onwards.
    task automatic expect_words(input int first, input int count);
        expected_first_index = first;
        next_index = first;
        last_index = first + count;
        mismatches = 0;
        alternative_mismatches = 0;
        unexpected = 0;
        allow_extra = 1'b0;
        checking = 1'b1;
    endtask

    task automatic stop_checking();
        checking = 1'b0;
    endtask

    function automatic int remaining();
        return checking ? last_index - next_index : 0;
    endfunction

    function automatic bit passed();
        if (!use_alternative)
            return mismatches == 0 && next_index == last_index;
        return (mismatches == 0 || alternative_mismatches == 0) && next_index == last_index;
    endfunction

    // CAPTURE
    always @(posedge tx_clk) begin
        if (tx_valid === 1'b1) begin
            track_position();
            check_word();
        end else if (tx_valid !== 1'b0 && checking) begin
            $display("BENCH FAIL tx_valid is %b at %0.1f ns", tx_valid, $realtime);
            unexpected++;
        end
    end

    task automatic track_position();
        int bin;
        real latency;
        if (tx_frame === 1'b1) begin
            if (level_check && out_frame >= 0)
                judge_level();
            out_frame++;
            out_word = 0;
            output_energy_left = 0;
            output_energy_right = 0;
        end
        bin = out_word / 4;
        if (out_word % 4 == 0 && measure_latency && bin < 256) begin
            latency = changed_ns - bin_sampled_ns[bin];
            if (latency > worst_latency_ns) begin
                worst_latency_ns = latency;
                worst_latency_bin = bin;
            end
        end
        if (out_word % 4 < 2)
            output_energy_left += longint'($signed(tx_data)) ** 2;
        else
            output_energy_right += longint'($signed(tx_data)) ** 2;
        out_word++;
    endtask

    task automatic check_word();
        if (!checking) begin
            return;
        end
        if (next_index >= last_index) begin
            if (allow_extra)
                return;
            unexpected++;
            if (reported < 8)
                $display("BENCH FAIL unexpected tx word %h at %0.1f ns", tx_data, $realtime);
            reported++;
            return;
        end
        if ({tx_frame, tx_data} !== expected[next_index]) begin
            mismatches++;
            if (reported < 8 && !use_alternative)
                $display("mismatch at word %0d: got %b %h, expected %b %h (%0.1f ns)",
                         next_index, tx_frame, tx_data, expected[next_index][16],
                         expected[next_index][15:0], $realtime);
            reported += use_alternative ? 0 : 1;
        end
        if (use_alternative && {tx_frame, tx_data} !== alternative[next_index])
            alternative_mismatches++;
        next_index++;
    endtask

    // LEVEL
    // No ear may carry more than twice the pass-through energy of its frame,
    // plus the rounding of 256 bins.
    task automatic judge_level();
        longint limit_left;
        longint limit_right;
        limit_left = 2 * reference_energy_left[out_frame % 64] + 512;
        limit_right = 2 * reference_energy_right[out_frame % 64] + 512;
        if (output_energy_left > limit_left || output_energy_right > limit_right) begin
            level_failures++;
            $display("level above pass-through in output frame %0d: left %0d (limit %0d), right %0d (limit %0d)",
                     out_frame, output_energy_left, limit_left, output_energy_right, limit_right);
        end
    endtask

    task automatic finish_level();
        if (level_check && out_frame >= 0)
            judge_level();
    endtask

endmodule
