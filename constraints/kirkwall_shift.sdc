# CLOCKS
# The tester runs every clock pin at 100 MHz while the chains shift.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name rx_clk_a -period 10000 [get_ports rx_clk_a]
create_clock -name rx_clk_b -period 10000 [get_ports rx_clk_b]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]

# MODE
# scan_en is left free here, so both of its values are timed at the shift
# clock. Its tree to every scan flop and to the clock gates' test enables is
# timed below as an input against each chain clock.

# SHARED BY BOTH MODES
source constraints/kirkwall_common.sdc

# RX AND TX LANES
# The pin windows hold for functional transfers only. While the chains shift
# the scan flops take their scan inputs, so the lane inputs are held by the
# tester and keep their functional window, counted from the clock's mean
# arrival. The TX outputs are budgeted like the command port beside them.
set rx_a_outside [at_mean_arrival rx_clk_a]
set rx_b_outside [at_mean_arrival rx_clk_b]
set_input_delay {*}$rx_a_outside -max 649 [get_ports rx_a_*]
set_input_delay {*}$rx_a_outside -min 260 [get_ports rx_a_*]
set_input_delay {*}$rx_b_outside -max 649 [get_ports rx_b_*]
set_input_delay {*}$rx_b_outside -min 260 [get_ports rx_b_*]
set_output_delay {*}$core_outside -max 360 [get_ports {tx_a_* tx_b_*}]
set_output_delay {*}$core_outside -min 0 [get_ports {tx_a_* tx_b_*}]

# SCAN
# The tester drives and samples each chain on the clock of its own domain,
# with half of the shift cycle on each side of the block. scan_en reaches
# the flops of every domain, so it takes the same budget against each chain
# clock.
source constraints/scan_chains.tcl
dict for {clock range} $scan_chain_clocks {
  set outside [at_mean_arrival $clock]
  set_input_delay {*}$outside -max 5000 -add_delay [get_ports scan_en]
  set_input_delay {*}$outside -min 0 -add_delay [get_ports scan_en]
}
dict for {clock range} $scan_chain_clocks {
  set outside [at_mean_arrival $clock]
  for {set chain [lindex $range 0]} {$chain <= [lindex $range 1]} {incr chain} {
    set_input_delay {*}$outside -max 5000 [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$outside -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$outside -max 5000 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$chain\]"]
  }
}
