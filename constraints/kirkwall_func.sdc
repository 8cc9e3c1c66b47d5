# CLOCKS
create_clock -name core_clk -period 909 [get_ports core_clk]
create_clock -name rx_clk_a -period 909 [get_ports rx_clk_a]
create_clock -name rx_clk_b -period 909 [get_ports rx_clk_b]
create_clock -name cfg_clk -period 5000 [get_ports cfg_clk]

# MODE
# Scan shift is off in functional mode, so the scan flops take their D inputs
# and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# SHARED BY BOTH MODES
source constraints/kirkwall_common.sdc

# RX LANES
# Read data is valid from 260 ps before to 260 ps after each rising edge of
# its lane clock, counted at the pins.
set_input_delay -clock rx_clk_a -max 649 [get_ports rx_a_*]
set_input_delay -clock rx_clk_a -min 260 [get_ports rx_a_*]
set_input_delay -clock rx_clk_b -max 649 [get_ports rx_b_*]
set_input_delay -clock rx_clk_b -min 260 [get_ports rx_b_*]

# TX LANES
# The lane outputs must switch within 90 ps of the falling edge of their
# forwarded clock, counted at the pins.
set_output_delay -clock tx_clk_a -clock_fall -max -90 [get_ports tx_a_*]
set_output_delay -clock tx_clk_a -clock_fall -min 90 [get_ports tx_a_*]
set_output_delay -clock tx_clk_b -clock_fall -max -90 [get_ports tx_b_*]
set_output_delay -clock tx_clk_b -clock_fall -min 90 [get_ports tx_b_*]

# A lane word and the falling edge of its forwarded clock both come from one
# rising edge of the lane branch (through the launch flops and through the
# forwarding cells), so that same falling edge is the reference for setup and
# for hold. The default single-cycle check would compare the word with the
# next falling edge, one period later, and pass any offset. The testbench's
# TX lane check holds this pairing: it reads every word at the rising edge of
# tx_clk_x half a cycle after the falling edge that launched it, and expects
# it exactly 6 cycles after its grant.
set_multicycle_path 0 -setup -to [get_ports {tx_a_* tx_b_*}]
set_multicycle_path -1 -hold -to [get_ports {tx_a_* tx_b_*}]

# SCAN
# Nothing samples the chains in functional mode, so the scan ports take the
# fabric ports' budget, each against the clock of its own chain.
source constraints/scan_chains.tcl
dict for {clock range} $scan_chain_clocks {
  set outside [at_mean_arrival $clock]
  for {set chain [lindex $range 0]} {$chain <= [lindex $range 1]} {incr chain} {
    set_input_delay {*}$outside -max 410 [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$outside -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$outside -max 410 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$chain\]"]
  }
}
