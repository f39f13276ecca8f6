`timescale 1ns/1ps

// The SDF timing checks of one scan flop. A limit of -1 switches its check off, and so does any limit of zero
// or less, which no event order can break. Checks count only while netlist_tb.timing_checks is set.
module flop_checks #(
    parameter real SETUP_D_RISE = -1.0,
    parameter real SETUP_D_FALL = -1.0,
    parameter real HOLD_D_RISE = -1.0,
    parameter real HOLD_D_FALL = -1.0,
    parameter real SETUP_SCD_RISE = -1.0,
    parameter real SETUP_SCD_FALL = -1.0,
    parameter real HOLD_SCD_RISE = -1.0,
    parameter real HOLD_SCD_FALL = -1.0,
    parameter real SETUP_SCE_RISE = -1.0,
    parameter real SETUP_SCE_FALL = -1.0,
    parameter real HOLD_SCE_RISE = -1.0,
    parameter real HOLD_SCE_FALL = -1.0,
    parameter real RECOVERY = -1.0,
    parameter real REMOVAL = -1.0,
    parameter real WIDTH_HIGH = -1.0,
    parameter real WIDTH_LOW = -1.0,
    parameter real WIDTH_RESET = -1.0
) (
    input CLK,
    input D,
    input SCD,
    input SCE,
    input RESET_B
);

    realtime clock_rise = -1.0e9;
    realtime clock_fall = -1.0e9;
    realtime d_rise = -1.0e9;
    realtime d_fall = -1.0e9;
    realtime scd_rise = -1.0e9;
    realtime scd_fall = -1.0e9;
    realtime sce_rise = -1.0e9;
    realtime sce_fall = -1.0e9;
    realtime reset_rise = -1.0e9;
    realtime reset_fall = -1.0e9;

    realtime now;

    // A task call costs Icarus a thread, so every comparison is made in line and only a violation calls this.
    task report(input [8*24:1] what, input real seen, input real limit);
        if (netlist_tb.timing_checks) begin
            netlist_tb.timing_violations = netlist_tb.timing_violations + 1;
            if (netlist_tb.timing_violations <= 20)
                $display("TIMING VIOLATION %0s in %m at %0.3f ns: %0.3f ns against %0.3f ns", what, now, seen, limit);
        end
    endtask

    // CLOCK EDGES
    always @(posedge CLK) begin
        now = $realtime;
        if (RESET_B === 1'b1) begin
            if (now - d_rise < SETUP_D_RISE) report("setup D rise", now - d_rise, SETUP_D_RISE);
            if (now - d_fall < SETUP_D_FALL) report("setup D fall", now - d_fall, SETUP_D_FALL);
            if (now - scd_rise < SETUP_SCD_RISE) report("setup SCD rise", now - scd_rise, SETUP_SCD_RISE);
            if (now - scd_fall < SETUP_SCD_FALL) report("setup SCD fall", now - scd_fall, SETUP_SCD_FALL);
            if (now - sce_rise < SETUP_SCE_RISE) report("setup SCE rise", now - sce_rise, SETUP_SCE_RISE);
            if (now - sce_fall < SETUP_SCE_FALL) report("setup SCE fall", now - sce_fall, SETUP_SCE_FALL);
            if (now - reset_rise < RECOVERY) report("recovery RESET_B", now - reset_rise, RECOVERY);
        end
        if (now - clock_fall < WIDTH_LOW) report("width CLK low", now - clock_fall, WIDTH_LOW);
        clock_rise = now;
    end

    always @(negedge CLK) begin
        now = $realtime;
        if (now - clock_rise < WIDTH_HIGH) report("width CLK high", now - clock_rise, WIDTH_HIGH);
        clock_fall = now;
    end

    // DATA EDGES
    always @(D) begin
        now = $realtime;
        if (D === 1'b1) begin
            if (now - clock_rise < HOLD_D_RISE) report("hold D rise", now - clock_rise, HOLD_D_RISE);
            d_rise = now;
        end else if (D === 1'b0) begin
            if (now - clock_rise < HOLD_D_FALL) report("hold D fall", now - clock_rise, HOLD_D_FALL);
            d_fall = now;
        end
    end

    always @(SCD) begin
        now = $realtime;
        if (SCD === 1'b1) begin
            if (now - clock_rise < HOLD_SCD_RISE) report("hold SCD rise", now - clock_rise, HOLD_SCD_RISE);
            scd_rise = now;
        end else if (SCD === 1'b0) begin
            if (now - clock_rise < HOLD_SCD_FALL) report("hold SCD fall", now - clock_rise, HOLD_SCD_FALL);
            scd_fall = now;
        end
    end

    always @(SCE) begin
        now = $realtime;
        if (SCE === 1'b1) begin
            if (now - clock_rise < HOLD_SCE_RISE) report("hold SCE rise", now - clock_rise, HOLD_SCE_RISE);
            sce_rise = now;
        end else if (SCE === 1'b0) begin
            if (now - clock_rise < HOLD_SCE_FALL) report("hold SCE fall", now - clock_rise, HOLD_SCE_FALL);
            sce_fall = now;
        end
    end

    always @(RESET_B) begin
        now = $realtime;
        if (RESET_B === 1'b1) begin
            if (now - clock_rise < REMOVAL) report("removal RESET_B", now - clock_rise, REMOVAL);
            if (now - reset_fall < WIDTH_RESET) report("width RESET_B low", now - reset_fall, WIDTH_RESET);
            reset_rise = now;
        end else if (RESET_B === 1'b0) begin
            reset_fall = now;
        end
    end

endmodule

// Setup and hold of one pin against a rising clock, while ENABLE is high at the clock edge.
module pin_checks #(
    parameter real SETUP_RISE = -1.0,
    parameter real SETUP_FALL = -1.0,
    parameter real HOLD_RISE = -1.0,
    parameter real HOLD_FALL = -1.0
) (
    input CLOCK,
    input DATA,
    input ENABLE
);

    realtime clock_rise = -1.0e9;
    realtime data_rise = -1.0e9;
    realtime data_fall = -1.0e9;
    reg      enabled = 1'b0;

    realtime now;

    task report(input [8*16:1] what, input real seen, input real limit);
        if (netlist_tb.timing_checks) begin
            netlist_tb.timing_violations = netlist_tb.timing_violations + 1;
            if (netlist_tb.timing_violations <= 20)
                $display("TIMING VIOLATION %0s in %m at %0.3f ns: %0.3f ns against %0.3f ns", what, now, seen, limit);
        end
    endtask

    // Most pins are idle in most cycles, so the time is read only for an enabled edge.
    always @(posedge CLOCK) begin
        enabled = (ENABLE === 1'b1);
        if (enabled) begin
            now = $realtime;
            if (now - data_rise < SETUP_RISE) report("setup rise", now - data_rise, SETUP_RISE);
            if (now - data_fall < SETUP_FALL) report("setup fall", now - data_fall, SETUP_FALL);
            clock_rise = now;
        end
    end

    always @(DATA) begin
        now = $realtime;
        if (DATA === 1'b1) begin
            if (enabled)
                if (now - clock_rise < HOLD_RISE) report("hold rise", now - clock_rise, HOLD_RISE);
            data_rise = now;
        end else if (DATA === 1'b0) begin
            if (enabled)
                if (now - clock_rise < HOLD_FALL) report("hold fall", now - clock_rise, HOLD_FALL);
            data_fall = now;
        end
    end

endmodule

// Minimum high and low time of a clock pin.
module width_checks #(
    parameter real HIGH = -1.0,
    parameter real LOW = -1.0
) (
    input CLOCK
);

    realtime rise = -1.0e9;
    realtime fall = -1.0e9;

    realtime now;

    task report(input [8*16:1] what, input real seen, input real limit);
        if (netlist_tb.timing_checks) begin
            netlist_tb.timing_violations = netlist_tb.timing_violations + 1;
            if (netlist_tb.timing_violations <= 20)
                $display("TIMING VIOLATION %0s in %m at %0.3f ns: %0.3f ns against %0.3f ns", what, now, seen, limit);
        end
    endtask

    always @(posedge CLOCK) begin
        now = $realtime;
        if (now - fall < LOW) report("width low", now - fall, LOW);
        rise = now;
    end

    always @(negedge CLOCK) begin
        now = $realtime;
        if (now - rise < HIGH) report("width high", now - rise, HIGH);
        fall = now;
    end

endmodule
