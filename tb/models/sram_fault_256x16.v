`timescale 1ns/1ps

module RM_IHPSG13_1P_256x16_c2_bm_bist (
    input         A_CLK,
    input         A_MEN,
    input         A_WEN,
    input         A_REN,
    input  [7:0]  A_ADDR,
    input  [15:0] A_DIN,
    input         A_DLY,
    output [15:0] A_DOUT,
    input  [15:0] A_BM,
    input         A_BIST_CLK,
    input         A_BIST_EN,
    input         A_BIST_MEN,
    input         A_BIST_WEN,
    input         A_BIST_REN,
    input  [7:0]  A_BIST_ADDR,
    input  [15:0] A_BIST_DIN,
    input  [15:0] A_BIST_BM
);

    import palmchat_tb_pkg::*;

    reg  [15:0] cells [0:255];
    reg  [15:0] read_data;
    reg  [15:0] merged;

    // PORT SELECT
    wire        clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
    wire        enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
    wire        write = A_BIST_EN ? A_BIST_WEN : A_WEN;
    wire        read = A_BIST_EN ? A_BIST_REN : A_REN;
    wire [7:0]  address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
    wire [15:0] data_in = A_BIST_EN ? A_BIST_DIN : A_DIN;
    wire [15:0] bit_mask = A_BIST_EN ? A_BIST_BM : A_BM;

    // The faulty cell reads as 1 whatever was written, so a March element
    // that writes and reads back 0 finds it.
    function [15:0] faulted(input [7:0] cell_address, input [15:0] value);
        begin
            faulted = value;
            if (gain_macro_fault && cell_address == gain_fault_address[7:0])
                faulted[gain_fault_bit] = 1'b1;
        end
    endfunction

    // ACCESS
    always @(posedge clock) begin
        if (enable && write) begin
            merged = (cells[address] & ~bit_mask) | (data_in & bit_mask);
            cells[address] <= merged;
            if (read)
                read_data <= faulted(address, merged);
        end else if (enable && read) begin
            read_data <= faulted(address, cells[address]);
        end
    end

    assign A_DOUT = read_data;

endmodule
