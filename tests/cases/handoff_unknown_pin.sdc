create_clock -name core_clk -period 909 [get_ports core_clk]
set_input_delay 410 -clock core_clk -reference_pin [get_pins {u_missing/CLK}] [get_ports fab_rdata_ready]
