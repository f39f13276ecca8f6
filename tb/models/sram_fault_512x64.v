`timescale 1ns/1ps

module RM_IHPSG13_1P_512x64_c2_bm_bist (
    input         A_CLK,
    input         A_MEN,
    input         A_WEN,
    input         A_REN,
    input  [8:0]  A_ADDR,
    input  [63:0] A_DIN,
    input         A_DLY,
    output [63:0] A_DOUT,
    input  [63:0] A_BM,
    input         A_BIST_CLK,
    input         A_BIST_EN,
    input         A_BIST_MEN,
    input         A_BIST_WEN,
    input         A_BIST_REN,
    input  [8:0]  A_BIST_ADDR,
    input  [63:0] A_BIST_DIN,
    input  [63:0] A_BIST_BM
);

    import palmchat_tb_pkg::*;

    reg  [63:0] cells [0:511];
    reg  [63:0] read_data;
    reg  [63:0] merged;

    // PORT SELECT
    wire        clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
    wire        enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
    wire        write = A_BIST_EN ? A_BIST_WEN : A_WEN;
    wire        read = A_BIST_EN ? A_BIST_REN : A_REN;
    wire [8:0]  address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
    wire [63:0] data_in = A_BIST_EN ? A_BIST_DIN : A_DIN;
    wire [63:0] bit_mask = A_BIST_EN ? A_BIST_BM : A_BM;

    // The faulty cell reads as 1 whatever was written. A write with A_REN
    // returns the word as written, as the kit's model does, so only a plain
    // read shows the fault.
    function [63:0] faulted(input [8:0] cell_address, input [63:0] value);
        begin
            faulted = value;
            if (fault_512x64 && cell_address == fault_512x64_address[8:0])
                faulted[fault_512x64_bit] = 1'b1;
        end
    endfunction

    // ACCESS
    always @(posedge clock) begin
        if (enable && write) begin
            merged = (cells[address] & ~bit_mask) | (data_in & bit_mask);
            cells[address] <= merged;
            if (read)
                read_data <= merged;
        end else if (enable && read) begin
            read_data <= faulted(address, cells[address]);
        end
    end

    assign A_DOUT = read_data;

endmodule
