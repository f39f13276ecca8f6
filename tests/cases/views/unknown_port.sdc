# rx_datum is no port of palmchat_bf, so the load check of scripts/load_views.tcl must fail on this file.
create_clock -name clk_core -period 8.51 [get_ports clk_core]
set_input_delay -clock clk_core 1.0 [get_ports rx_datum]
