// Records a window of the first passing MBIST march of the bench's mbist run as a VCD.
module mbist_window;

    palmchat_bf_tb bench ();

    string file;

    // The window opens 2 us into the march, inside group 0, where three 512x64 macros run together.
    initial begin
        if (!$value$plusargs("vcd=%s", file)) begin
            file = "mbist_window.vcd";
        end
        @(posedge bench.dut.u_core.u_mbist_controller.busy);
        #2000;
        $dumpfile(file);
        $dumpvars(0, bench.dut);
        #20000;
        $dumpflush;
        $display("MBIST WINDOW %0t", $time);
        $finish;
    end

endmodule
