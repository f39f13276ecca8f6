`timescale 1ns/1ps

module tx_sink (
    input        clk_core,
    input        rst_n,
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

    // LAUNCH PHASE
    // The timing constraints give clk_core to tx_clk a two-cycle setup path,
    // which holds only if the port launches on the clk_core rise that follows
    // a tx_clk rise and tx_clk moves only on clk_core falls. Both are checked
    // at the pads in every run. A netlist with delays moves the pins a little
    // after their edge, so a change counts for the edge up to 4 ns before it.
    localparam realtime EDGE_WINDOW_NS = 4.0;
    realtime core_rise_ns = -1.0;
    realtime core_fall_ns = -1.0;
    realtime tx_clk_rise_ns = -1.0;
    bit      launch_phase = 1'b0;       // tx_clk rose at the fall just before this rise
    bit      phase_armed = 1'b0;
    bit      core_reset_write = 1'b0;   // a ring write that sets core_soft_reset is under way
    reg [17:0] last_word = 18'd0;       // tx_frame, tx_valid, tx_data
    int      launches_checked = 0;
    int      tx_clk_edges_checked = 0;
    int      reset_clears = 0;
    int      phase_violations = 0;

    // Checks start at the first clk_core rise with rst_n released and every
    // east pin at 0 or 1. Before that the pins hold whatever the flops powered
    // up with, and rst_n clears them at its own edge, not at a clock edge.
    always @(posedge clk_core) begin
        core_rise_ns = $realtime;
        launch_phase = tx_clk === 1'b1 && tx_clk_rise_ns >= core_fall_ns;
        if (!phase_armed && rst_n === 1'b1 && ^{tx_clk, tx_frame, tx_valid, tx_data} !== 1'bx) begin
            phase_armed = 1'b1;
            last_word = {tx_frame, tx_valid, tx_data};
        end
    end

    always @(negedge clk_core)
        core_fall_ns = $realtime;

    always @(tx_clk) begin
        if (tx_clk === 1'b1)
            tx_clk_rise_ns = $realtime;
        if (phase_armed) begin
            if ($realtime - core_fall_ns < EDGE_WINDOW_NS)
                tx_clk_edges_checked++;
            else
                phase_failure($sformatf("tx_clk changed to %b away from a clk_core fall", tx_clk));
        end
    end

    // rst_n and the core soft reset clear the port asynchronously, at their
    // own edge. While either is being asserted, a change away from the launch
    // edge is taken as the reset if it leaves tx_valid and tx_frame low.
    always @(tx_frame or tx_valid or tx_data) begin
        if (phase_armed) begin
            if ($realtime - core_rise_ns < EDGE_WINDOW_NS && launch_phase)
                launches_checked++;
            else if ((rst_n !== 1'b1 || core_reset_write) && tx_valid === 1'b0 && tx_frame === 1'b0)
                reset_clears++;
            else if ($realtime - core_rise_ns >= EDGE_WINDOW_NS)
                phase_failure({changed_pins(), " changed away from a clk_core rise"});
            else
                phase_failure({changed_pins(), " changed at a clk_core rise with no tx_clk rise half a period before"});
        end
        last_word = {tx_frame, tx_valid, tx_data};
    end

    function automatic string changed_pins();
        string names;
        names = "";
        if (tx_frame !== last_word[17])
            names = "tx_frame";
        if (tx_valid !== last_word[16])
            names = {names, names == "" ? "" : ", ", "tx_valid"};
        if (tx_data !== last_word[15:0])
            names = {names, names == "" ? "" : ", ", "tx_data"};
        return names;
    endfunction

    task automatic phase_failure(input string what);
        if (phase_violations < 8)
            $display("BENCH FAIL %s at %0.3f ns", what, $realtime);
        phase_violations++;
    endtask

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
