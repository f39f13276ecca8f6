// Four-state stand-ins for the kit cells that the RTL instantiates.
module sg13g2_tielo (output L_LO);
    assign L_LO = 1'b0;
endmodule

module sg13g2_mux2_1 (output X, input A0, input A1, input S);
    assign X = S ? A1 : A0;
endmodule

module sg13g2_mux2_2 (output X, input A0, input A1, input S);
    assign X = S ? A1 : A0;
endmodule

module sg13g2_slgcp_1 (output GCLK, input GATE, input CLK, input SCE);
    reg enable;

    always @(CLK or GATE or SCE) begin
        if (!CLK) begin
            enable = GATE | SCE;
        end
    end

    assign GCLK = CLK & enable;
endmodule

module sg13g2_IOPadIn (input pad, output p2c);
    assign p2c = pad;
endmodule

module sg13g2_IOPadOut16mA (output pad, input c2p);
    assign pad = c2p;
endmodule

module sg13g2_IOPadTriOut16mA (output pad, input c2p, input c2p_en);
    assign pad = c2p_en ? c2p : 1'bz;
endmodule

module sg13g2_IOPadVdd;
endmodule

module sg13g2_IOPadVss;
endmodule

module sg13g2_IOPadIOVdd;
endmodule

module sg13g2_IOPadIOVss;
endmodule
