`timescale 1ns/1ps

module tap_host (
    input      tck,
    output reg tms,
    output reg tdi,
    input      tdo
);

    initial begin
        tms = 1'b1;
        tdi = 1'b0;
    end

    // TMS and TDI change on the falling edge, TDO is taken on the rising edge.
    task automatic step(input bit tms_value, input bit tdi_value);
        @(negedge tck);
        tms = tms_value;
        tdi = tdi_value;
        @(posedge tck);
    endtask

    // TEST-LOGIC-RESET THEN RUN-TEST/IDLE
    task automatic reset(input int tms_ones);
        repeat (tms_ones)
            step(1'b1, 1'b0);
        step(1'b0, 1'b0);
    endtask

    task automatic idle(input int cycles);
        repeat (cycles)
            step(1'b0, 1'b0);
    endtask

    // SCAN FROM AND BACK TO RUN-TEST/IDLE
    task automatic scan(input bit instruction, input logic [63:0] data_in, input int length,
                        output logic [63:0] data_out);
        data_out = 64'h0;
        step(1'b0, 1'b0);                   // Run-Test/Idle, also from Test-Logic-Reset
        step(1'b1, 1'b0);                   // Select-DR-Scan
        if (instruction)
            step(1'b1, 1'b0);               // Select-IR-Scan
        step(1'b0, 1'b0);                   // Capture
        step(1'b0, 1'b0);                   // Shift
        for (int i = 0; i < length; i++) begin
            @(negedge tck);
            tms = (i == length - 1);        // Exit1 on the last bit
            tdi = data_in[i];
            @(posedge tck);
            data_out[i] = tdo;
        end
        step(1'b1, 1'b0);                   // Update
        step(1'b0, 1'b0);                   // Run-Test/Idle
    endtask

    task automatic shift_ir(input logic [63:0] value, input int length, output logic [63:0] captured);
        scan(1'b1, value, length, captured);
    endtask

    task automatic shift_dr(input logic [63:0] value, input int length, output logic [63:0] captured);
        scan(1'b0, value, length, captured);
    endtask

endmodule
