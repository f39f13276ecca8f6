create_clock -name clk_core -period 8.51 [get_ports clk_core]
