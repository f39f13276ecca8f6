`timescale 1ns/1ps

module ring_host (
    input      ring_clk,
    output reg ring_sel,
    output reg ring_di,
    input      ring_do
);

    initial begin
        ring_sel = 1'b0;
        ring_di = 1'b0;
    end

    int transactions = 0;

    // The host drives ring_di on the falling edge before the rising edge
    // that ends the slot, and reads ring_do on the falling edge inside the
    // slot, where it has been stable since the chip launched it.
    task automatic transfer(input bit write, input logic [6:0] address, input logic [15:0] data_in,
                            input int cut_after, output logic [15:0] data_out);
        logic [26:0] frame;
        frame = {write, address, 3'b000, data_in};
        data_out = 16'h0000;
        for (int slot = 0; slot < 27 && slot <= cut_after; slot++) begin
            @(negedge ring_clk);
            ring_sel = 1'b1;
            ring_di = frame[26 - slot];
            if (slot >= 11)
                data_out[26 - slot] = ring_do;
            @(posedge ring_clk);
        end
        @(negedge ring_clk);
        ring_sel = 1'b0;
        ring_di = 1'b0;
        @(posedge ring_clk);
        transactions++;
    endtask

    task automatic write(input logic [6:0] address, input logic [15:0] value);
        logic [15:0] unused;
        transfer(1'b1, address, value, 26, unused);
    endtask

    task automatic read(input logic [6:0] address, output logic [15:0] value);
        transfer(1'b0, address, 16'h0000, 26, value);
    endtask

    // A transaction that ring_sel ends after the given slot.
    task automatic cut_write(input logic [6:0] address, input logic [15:0] value, input int last_slot);
        logic [15:0] unused;
        transfer(1'b1, address, value, last_slot, unused);
    endtask

    // A transaction with chosen bits in slots 8 to 10 and ring_sel held high
    // for extra edges after slot 26. ring_do is kept for every slot, bit n
    // for slot n.
    task automatic transfer_held(input bit write, input logic [6:0] address, input logic [2:0] spare,
                                 input logic [15:0] data_in, input int extra, output logic [63:0] seen);
        logic [26:0] frame;
        frame = {write, address, spare, data_in};
        seen = '0;
        for (int slot = 0; slot < 27 + extra; slot++) begin
            @(negedge ring_clk);
            ring_sel = 1'b1;
            ring_di = slot < 27 ? frame[26 - slot] : 1'b0;
            seen[slot] = ring_do;
            @(posedge ring_clk);
        end
        @(negedge ring_clk);
        ring_sel = 1'b0;
        ring_di = 1'b0;
        @(posedge ring_clk);
        transactions++;
    endtask

endmodule
