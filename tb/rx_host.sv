`timescale 1ns/1ps

module rx_host (
    input             rx_clk,
    output reg        rx_frame,
    output reg        rx_valid,
    output reg [15:0] rx_data
);

    import palmchat_tb_pkg::*;

    localparam int DEPTH = 65536;

    // Stimulus entry: idle rx_clk cycles before the word [31:18], start
    // without waiting for the hop [17], rx_frame [16], data [15:0].
    reg [31:0] stimulus [0:DEPTH-1];

    real    launch_ns = 5.0;            // inside the 2 to 9 ns input window
    int     hop_cycles = 25000;         // 0.5 ms of host time
    int     start_delay = 0;            // idle rx_clk cycles before each frame start
    longint cycle = 0;
    longint last_frame_cycle = -1000000;
    int     word_in_frame = 0;

    initial begin
        rx_frame = 1'b0;
        rx_valid = 1'b0;
        rx_data = 16'h0000;
    end

    always @(posedge rx_clk)
        cycle <= cycle + 1;

    task automatic load(input string file);
        $readmemh(file, stimulus);
    endtask

    task automatic idle_pads();
        rx_frame = 1'b0;
        rx_valid = 1'b0;
    endtask

    // SAMPLE TIMES
    // A word is presented after one edge and taken by the core at the next,
    // so the bin's time is recorded at that next edge.
    int pending_bin = -1;

    always @(posedge rx_clk) begin
        if (pending_bin >= 0) begin
            bin_sampled_ns[pending_bin] <= $realtime;
            rx_frame_last_ns <= $realtime;
        end
        pending_bin = -1;
    end

    // PLAY
    task automatic play(input int first, input int count);
        reg [31:0] entry;
        int gap;
        int word;
        for (int i = first; i < first + count; i++) begin
            entry = stimulus[i];
            gap = int'(entry[31:18]);

            @(posedge rx_clk);
            #(launch_ns);
            if (gap > 0) begin
                idle_pads();
                repeat (gap) @(posedge rx_clk);
                #(launch_ns);
            end

            // frame start waits for the hop unless marked early
            if (entry[16] && !entry[17] && cycle < last_frame_cycle + hop_cycles) begin
                idle_pads();
                while (cycle < last_frame_cycle + hop_cycles)
                    @(posedge rx_clk);
                #(launch_ns);
            end
            if (entry[16] && start_delay > 0) begin
                idle_pads();
                repeat (start_delay) @(posedge rx_clk);
                #(launch_ns);
            end
            if (entry[16]) begin
                last_frame_cycle = cycle;
                word_in_frame = 0;
                reference_energy_left[rx_frame_count % 64] = 0;
                reference_energy_right[rx_frame_count % 64] = 0;
                rx_frame_count++;
                rx_frame_first_ns = $realtime;
            end

            rx_frame = entry[16];
            rx_valid = 1'b1;
            rx_data = entry[15:0];

            // levels and latency bookkeeping
            if (rx_frame_count > 0) begin
                word = word_in_frame % 8;
                if (word == 0 || word == 1)
                    reference_energy_left[(rx_frame_count - 1) % 64] += longint'($signed(entry[15:0])) ** 2;
                if (word == 4 || word == 5)
                    reference_energy_right[(rx_frame_count - 1) % 64] += longint'($signed(entry[15:0])) ** 2;
                if (word == 7 && word_in_frame < 2048)
                    pending_bin = word_in_frame / 8;
                word_in_frame++;
            end
        end
        @(posedge rx_clk);
        #(launch_ns);
        idle_pads();
    endtask

endmodule
