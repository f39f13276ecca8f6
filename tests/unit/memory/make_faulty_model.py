#!/usr/bin/env python3
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# The stuck bit is off until a testbench sets fault_on in one instance.
anchor = "reg [P_DATA_WIDTH-1:0]    dr_r;"
fault = """reg [P_DATA_WIDTH-1:0]    dr_r;

reg     fault_on = 1'b0;
integer fault_addr = 0;
integer fault_bit = 0;
integer fault_value = 0;

initial begin
    if (!$value$plusargs("fault_addr=%d", fault_addr)) fault_addr = 0;
    if (!$value$plusargs("fault_bit=%d", fault_bit)) fault_bit = 0;
    if (!$value$plusargs("fault_value=%d", fault_value)) fault_value = 0;
end

function [P_DATA_WIDTH-1:0] stuck;
    input [P_DATA_WIDTH-1:0] value;
    input [P_ADDR_WIDTH-1:0] address;
    begin
        stuck = value;
        if (fault_on && address == fault_addr) stuck[fault_bit] = fault_value[0];
    end
endfunction
"""
edits = [
    (anchor, fault),
    ("memory[ADDR_MUX] <= (memory[ADDR_MUX] & ~BM_MUX) | (DIN_MUX & BM_MUX);",
     "memory[ADDR_MUX] <= stuck((memory[ADDR_MUX] & ~BM_MUX) | (DIN_MUX & BM_MUX), ADDR_MUX);"),
    ("dr_r<=memory[ADDR_MUX];", "dr_r<=stuck(memory[ADDR_MUX], ADDR_MUX);"),
]
for old, new in edits:
    if text.count(old) != 1:
        sys.exit(f"make_faulty_model: expected one '{old}' in {source}")
    text = text.replace(old, new)
open(target, "w").write(text)
