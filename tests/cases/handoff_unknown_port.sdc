create_clock -name core_clk -period 909 [get_ports core_clk]
set_load 4 [get_ports fab_missing_port]
