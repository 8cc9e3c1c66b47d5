kind = "block"
kit = "asap7"
cells = 170000                     # ceiling: twice the 85,000-cell plan

[limits]
ir_drop_pct = 2                    # static drop on each rail

[routing]
top_layer = "M7"                   # signal and clock nets on M1 to M7

[power]
macro_mw.fakeregfile_64x64 = 1.5   # each SRAM, added to its Liberty power

# CLOCKS
[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"                         # core_clk, rx_clk_a, rx_clk_b, tx_clk_a, tx_clk_b
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# FABRIC PORTS (WEST), CORE_CLK
[[timing.port]]
name = "fab_*"
modes = ["func"]
input_ns = [0.0, 0.41]
output_ns = [0.0, 0.41]

# PHY COMMAND PORTS (EAST), CORE_CLK
[[timing.port]]
name = "cmd_*"
modes = ["func"]
output_ns = [0.0, 0.36]

# REGISTER PORT (NORTH), CFG_CLK
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# RX LANES: data valid from 260 ps before to 260 ps after each rx_clk rising edge, at the pins
[[timing.port]]
name = "rx_a_*"
modes = ["func"]
input_ns = [0.26, 0.649]
against = "pin"

[[timing.port]]
name = "rx_b_*"
modes = ["func"]
input_ns = [0.26, 0.649]
against = "pin"

# TX LANES: every output switches within 90 ps of its forwarded clock's falling edge, at the pins
[[timing.port]]
name = "tx_a_*"
modes = ["func"]
output_ns = [0.09, -0.09]
against = "pin"

[[timing.port]]
name = "tx_b_*"
modes = ["func"]
output_ns = [0.09, -0.09]
against = "pin"

# THROUGHPUT AND LATENCY, FROM THE TESTBENCH
[[goal]]
figure = "bench_read_lines_per_cycle"     # FIGURE read_lines_per_cycle, workload run
min = 0.9

[[goal]]
figure = "bench_write_latency_cycles"     # FIGURE write_latency_cycles, grant to TX pins
min = 6
max = 6

[[goal]]
figure = "bench_read_latency_max_cycles"  # FIGURE read_latency_max_cycles, second sector at RX pins to west port
max = 9

# OUTLINE, FROM THE FROZEN RTL
# 20,426 um2 of routed cells and macros at 62 % utilization (60 to 64 %) in a 1.4:1 core with a 2.16 um ring
[[goal]]
figure = "die_area_um2"
min = 33500
max = 35700
