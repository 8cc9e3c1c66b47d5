# SCAN CHAINS BY CLOCK
# Chain index ranges of each clock domain, shared out by flop count with at
# least one chain a domain. The stitching script and the shift-mode SDC both
# read this table, so every scan_in and scan_out is timed against the clock
# of its own chain.
set scan_chain_clocks {
  core_clk {0 16}
  rx_clk_a {17 19}
  rx_clk_b {20 22}
  cfg_clk  {23 23}
}
